# ECO rounds on the routed database, on sign-off's parasitics (flow/eco.tcl). Kept apart from
# flow/place.mk so that a change here reruns the ECO rounds and nothing before them.

# hold repaired to a margin above the sign-off's
ECO_HOLD_MARGIN = 0.02

# The first round repairs setup to the layout stages' margin. The second reads the first
# round's routed wires; its margin covers the largest shift seen between the first round's
# repair and sign-off on one path (0.38 ns, rev B, run 81: +0.17 ns in the repair, -0.21 ns
# at sign-off). The third reads the second round's wires, so that the nets which the second
# round made and the router then led round a bank are repaired on their real length; its
# margin covers only the nets that it makes itself.
ECO1_SETUP_MARGIN = $(SETUP_MARGIN)
ECO2_SETUP_MARGIN = 0.4
ECO3_SETUP_MARGIN = 0.2

# The ECO's incremental global route keeps less capacity in hand than the first route. With
# the first route's adjustments it led new nets round the crowded passage of rev B (4.8 mm of
# wire for a span of 0.37 mm, run 91), and the repairs had timed them short.
ECO_ROUTE_ADJUSTMENT = 0.2 0.15 0 0

# Register clock-pin slew at the slow corner above which each round splits a clock leaf
# (flow/eco_clock_leaves.tcl). Empty: no leaf is split, as in release 1.2's layouts.
ECO_CLOCK_SLEW =

ECO_SETTINGS = ECO_HOLD_MARGIN ECO_ROUTE_ADJUSTMENT
export $(ECO_SETTINGS)
