# The hand-off SDC of one mode at one corner, written by the timer from the final layout once
# the mode's constraints are read, and the worst setup and hold of that session. The port
# budgets of constraints/*.sdc come from a helper of the sign-off command, which picks as each
# budget's reference the register clock pin nearest to the mean clock arrival at the corner
# loaded, as sign-off does in its session of each corner. Written out, each budget names that
# pin and its time, and the SDC needs no helper.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(VIEW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(VIEW_SDC_OUT)
puts [format "views_sdc: %s %s setup %.4f hold %.4f" $::env(VIEW_MODE) $::env(VIEW_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
