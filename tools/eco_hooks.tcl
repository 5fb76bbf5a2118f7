# settings of laypnr's own for the output FIFO ECO's repair rounds (eco/), sourced by
# eco/repair.tcl before a round's first setup repair
#
# The second round of run 162 stopped at -0.335 ns with RSZ-9933: the core has room (155% of
# the cells' area free), and further steps gained less than laypnr's default price of 1.2% of
# area for 1% of period. The ECO adds a few hundred cells to 47,500, so its rounds take speed
# at a price of 20. The edit keeps the default: on placement estimates that price strung
# buffers along the head's data selects that read 5.5 ns short on sign-off's parasitics
# (run 165).
set_opt_config -area_per_period 20
