# ECO round on a routed database: slew, capacitance, setup and hold repaired on sign-off's parasitics of the routed wires. Each round starts from the one
# before and reads its parasitics, so that the nets and buffers that a round made are
# repaired on their routed wires in the next. ECO_OUT names the database that a round writes.

source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Timing before, on sign-off's parasitics of the routed wires: the flow's own extraction
# reads up to 1.2 ns more setup slack on the lanes than sign-off does.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$::env([string toupper $corner]_CORNER).spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the cells as routed
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach layer {met1 met2 met3 met4} adjustment $::env(ECO_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# A clock net that the first global route led far round a macro is routed again from its
# pins with the ECO's capacity: repair leaves clock nets alone, and one such net on rev B
# came to 6.5 mm for a span of 0.8 mm, over its slew and load limits.
set rerouted_clocks 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[um [[$net getWire] getLength]] > 3 * $span + 200} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted_clocks
    }
}
puts "eco: $rerouted_clocks clock nets routed again"

# Clock leaves over ECO_CLOCK_SLEW at the slow corner are split in two
# (flow/eco_clock_leaves.tcl); none where it is empty.
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
    source flow/eco_clock_leaves.tcl
}

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold buffers can land far from their loads, so slews and loads are repaired once more.
repair_design

# Only new and resized cells move; every other cell stays where its wires reach it.
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] new or resized cells"

# The wires of nets on new or resized cells are routed again.
set rewired 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![is_signal_net $net] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: $rewired nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# A route that ends with violations left goes on in a second call, which starts from them.
proc violations_left {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
if {[violations_left $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt]} {
    detailed_route -output_drc $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# Shorts that outlast both calls sit where a few nets fight for one pin's access. Their
# wires are taken off and the nets routed again from their guides.
proc violation_nets {report} {
    set file [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    return [lmap name $names { string range $name 4 end }]
}
set names [violation_nets $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt]
if {[llength $names]} {
    global_route -start_incremental
    foreach name $names {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [is_signal_net $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco: [llength $names] nets in violation routed again"
    detailed_route -output_drc $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(STAGE_DIR)/$::env(ECO_OUT).odb
write_def $::env(STAGE_DIR)/$::env(ECO_OUT).def
