# global route of the placed design, for overflow and congestion

source flow/setup.tcl

foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end
