# Antenna repair of the ECO's routed database, up to three rounds, then fill. Its routes hold
# the wires of the nets they do not change where the router allows (ECO_WIRE_HOOKS, tools/eco_hold_wires.tcl).

source flow/setup.tcl
source $::env(ECO_WIRE_HOOKS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# A report left by an earlier finish in the same folder would stand for this one's route when
# no antenna round routes: it goes first.
set report $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt
file delete -force $report
remove_fillers

# A net that a round's route led far round the macros is routed again from its pins, as the
# rounds do with clock nets: rev B's third round of release 1.4 routed a buffer's net of a
# 200 um span on 2,306 um of wire, 409 fF against the buffer's 353 fF (run 224).
set detours 0
global_route -start_incremental
foreach net [[block] getNets] {
    if {![is_signal_net $net] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[um [[$net getWire] getLength]] > 3 * $span + 200} {
        odb::dbWire_destroy [$net getWire]
        incr detours
    }
}
global_route -end_incremental
puts "eco: $detours nets led far round the macros routed again"
if {$detours} {
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}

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

# Violations that the rounds left stand where a few nets fight for the tracks (rev B's last
# round left 22 at three places, run 170). The wires of every net that a violation names or
# that has a pin on a cell within ECO_FINISH_REACH um of one are taken off, and those nets are
# routed again, the rest as they are, up to ECO_FINISH_CALLS times.
proc violations_left {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
proc violation_places {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
    return [list $boxes [lmap name $names { string range $name 4 end }]]
}
set left [violations_left $report]
for {set call 1} {$left > 0 && $call <= $::env(ECO_FINISH_CALLS)} {incr call} {
    lassign [violation_places $report] boxes names
    set reach [expr {$::env(ECO_FINISH_REACH) * [[block] getDbUnitsPerMicron]}]
    set dbu [[block] getDbUnitsPerMicron]
    set windows {}
    foreach {all x0 y0 x1 y1} $boxes {
        lappend windows [list [expr {$x0 * $dbu - $reach}] [expr {$y0 * $dbu - $reach}] [expr {$x1 * $dbu + $reach}] [expr {$y1 * $dbu + $reach}]]
    }
    set nets [dict create]
    foreach name $names {
        set net [[block] findNet $name]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[is_signal_net $net]} { dict set nets [$net getName] $net }
            }
            break
        }
    }
    global_route -start_incremental
    set taken 0
    dict for {name net} $nets {
        if {[is_signal_net $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    global_route -end_incremental
    puts "eco: finish call $call, $left violations, the wires of $taken nets around them routed again"
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set left [violations_left $report]
}
puts "eco: $left violations left"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(STAGE_DIR)/$::env(ECO_OUT).odb
write_def $::env(STAGE_DIR)/$::env(ECO_OUT).def
