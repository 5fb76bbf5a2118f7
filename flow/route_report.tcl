# antennas, area and timing of the final routed design

source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_design_area
check_antennas

# sign-off's parasitics of the final wires, since the flow's own extraction reads more slack
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF_DIR)/$::env([string toupper $corner]_CORNER).spef
}
# The port budgets count from the mean clock arrival, whose reference pins the SDC picks from
# the parasitics loaded when it is read, so it is read again on sign-off's: read before them,
# it put the head clock gate's enable 0.13 ns under sign-off's slack (run 188).
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
