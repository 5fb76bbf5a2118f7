# Antenna repair of the ECO's routed database, up to three rounds, then fill

source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

set report $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt
remove_fillers
for {set round 1} {$round <= 3} {incr round} {
    set nets [check_antennas]
    puts "eco: antenna round $round, $nets nets over the ratios"
    if {$nets == 0} break
    global_route -start_incremental
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# no antenna round ran: the route's report is the repair round's
if {![file exists $report]} {
    file copy -force $::env(STAGE_DIR)/$::env(ECO_FROM)_drc.rpt $report
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(STAGE_DIR)/$::env(ECO_OUT).odb
write_def $::env(STAGE_DIR)/$::env(ECO_OUT).def
