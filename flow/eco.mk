# ECO rounds on the routed database, on sign-off's parasitics (flow/eco.tcl). Kept apart from
# flow/place.mk so that a change here reruns the ECO rounds and nothing before them.

# hold repaired to a margin above the sign-off's
ECO_HOLD_MARGIN = 0.02

# The first round repairs setup to the layout stages' margin. The second reads the first
# round's routed wires; its margin covers the largest shift seen between the first round's
# repair and sign-off on one path (0.38 ns, rev B, run 81: +0.17 ns in the repair, -0.21 ns
# at sign-off).
ECO1_SETUP_MARGIN = $(SETUP_MARGIN)
ECO2_SETUP_MARGIN = 0.4

ECO_SETTINGS = ECO_HOLD_MARGIN
export $(ECO_SETTINGS)
