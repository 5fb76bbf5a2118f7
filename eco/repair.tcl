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
    if {!$::eco_hooks_read} {
        source $::env(ECO_HOOKS)
        set ::eco_hooks_read 1
    }
    if {"-setup" in $args} {
        lappend args -remap
    }
    repair_timing_as_released {*}$args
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
