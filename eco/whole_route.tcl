# Whole route of an ECO's database at rev B's routing floor, where an incremental route of the
# touched nets left 116 to 1,778 violations at the table column's mouths, the held wires
# leaving too few tracks there (runs 151 to 167). Every wire is taken off and the design is
# routed again as the release's route stage does it (flow/route.tcl), with its global-route
# adjustments and antenna repair; the detailed route follows in the caller.

proc eco_whole_route {name} {
    set whole 0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr whole
    }
    puts "eco: the wires of all $whole nets taken off for a whole route"
    foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/${name}_congestion.rpt
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
}
