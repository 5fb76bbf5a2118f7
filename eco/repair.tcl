# ECO round on the patched layout: the release flow's round (flow/eco.tcl), with setup repair
# allowed to rebuild cones of logic. The copied cones carry synthesis's structure, in which
# bin_ready enters early, and sizing alone left the clock-gate enables about 1.4 ns short.
# The ECO's own repair settings (ECO_HOOKS) are read before the first setup repair, once the
# database is loaded. Where ECO_WHOLE_ROUTE is set (rev B), the round's route of its changed
# nets becomes a whole route of the design (eco/whole_route.tcl): rev B's rounds with the
# incremental route left 25 and 22 violations beside the cells that they added (run 170).

source eco/whole_route.tcl

rename repair_timing repair_timing_as_released
set ::eco_hooks_read 0
proc repair_timing {args} {
    if {[eco_electrical_only]} {
        puts "eco: repair_timing $args left out, the round repairs slew and load alone"
        return
    }
    if {!$::eco_hooks_read} {
        source $::env(ECO_HOOKS)
        set ::eco_hooks_read 1
    }
    if {"-setup" in $args} {
        lappend args -remap
    }
    repair_timing_as_released {*}$args
}

# Where ECO_PLACE_PADDING is set (rev B), the cells that a round adds or resizes get that
# many sites of room on each side when they are legalized, as the edit's new cells do: rev
# B's first round with a whole route left 27 violations beside the 582 cells it had added or
# resized (run 171). The round's own table of the cells as routed (before) tells them apart.
rename detailed_placement detailed_placement_as_released
proc detailed_placement {args} {
    if {$::env(ECO_PLACE_PADDING) > 0 && [info exists ::before]} {
        set changed {}
        foreach inst [[block] getInsts] {
            set name [$inst getName]
            if {![dict exists $::before $name] || [dict get $::before $name] ne [[$inst getMaster] getName]} {
                lappend changed $inst
            }
        }
        if {[llength $changed]} {
            set_placement_padding -instances $changed -left $::env(ECO_PLACE_PADDING) -right $::env(ECO_PLACE_PADDING)
        }
    }
    detailed_placement_as_released {*}$args
}

# A round with ECO_ELECTRICAL_ONLY set (the last) repairs slew and load alone: after run 169's
# second round, sign-off's extraction of its reroute put one net 3.8% over its load limit and
# two of its pins 5.7% over the slew limit. A third round that also repaired setup and hold,
# and slew and load with 10% in hand, added 80 buffers, and its reroute broke setup on a
# lane's path and four other pins (run 174).
proc eco_electrical_only {} {
    return [expr {[info exists ::env(ECO_ELECTRICAL_ONLY)] && $::env(ECO_ELECTRICAL_ONLY)}]
}

rename global_route global_route_as_released
set ::eco_whole_routed 0
proc global_route {args} {
    global_route_as_released {*}$args
    if {$::env(ECO_WHOLE_ROUTE) && "-end_incremental" in $args && !$::eco_whole_routed} {
        set ::eco_whole_routed 1
        eco_whole_route $::env(ECO_OUT)
    }
}
source flow/eco.tcl
