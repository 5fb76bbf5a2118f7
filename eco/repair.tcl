# ECO round on the patched layout: the release flow's round (flow/eco.tcl), with setup repair
# allowed to rebuild cones of logic. The copied cones carry synthesis's structure, in which
# bin_ready enters early, and sizing alone left the clock-gate enables about 1.4 ns short.
# The ECO's own repair settings (ECO_HOOKS) are read before the first setup repair, once the
# database is loaded. Where ECO_HOLD_WIRES is set, the round's routes hold the wires of the
# nets it does not change where the router allows (ECO_WIRE_HOOKS, tools/eco_hold_wires.tcl).

source $::env(ECO_WIRE_HOOKS)

rename repair_timing repair_timing_as_released
set ::eco_hooks_read 0
proc repair_timing {args} {
    if {[eco_electrical_only]} {
        if {"-setup" in $args} {
            lappend args -few_cells
        }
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

# A round with ECO_ELECTRICAL_ONLY set (the last) repairs slew and load, setup only on the
# paths that fail, by changing a few of their cells (-few_cells), and hold, with tt timed as
# well (eco/eco.mk): release 1.4's rev A missed hold at tt alone, by 0.031 ns at the new
# entry 15's scan inputs, which the rounds, timing ss and ff, did not see (run 230). After
# release 1.4's second round one end missed by 0.274 ns on sign-off's parasitics, an a22oi_1 of
# the output FIFO's read mux on 35 fF, and one cell resized closed it (runs 218 and 222).
# Before that, such a round repaired slew and load alone: after run 169's
# second round, sign-off's extraction of its reroute put one net 3.8% over its load limit and
# two of its pins 5.7% over the slew limit. A third round that also repaired setup and hold,
# and slew and load with 10% in hand, added 80 buffers, and its reroute broke setup on a
# lane's path and four other pins (run 174).
proc eco_electrical_only {} {
    return [expr {[info exists ::env(ECO_ELECTRICAL_ONLY)] && $::env(ECO_ELECTRICAL_ONLY)}]
}

source flow/eco.tcl
