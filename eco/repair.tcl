# ECO round on the patched layout: the release flow's round (flow/eco.tcl), with setup repair
# allowed to rebuild cones of logic. The copied cones carry synthesis's structure, in which
# bin_ready enters early, and sizing alone left the clock-gate enables about 1.4 ns short.

rename repair_timing repair_timing_as_released
proc repair_timing {args} {
    if {"-setup" in $args} {
        lappend args -remap
    }
    repair_timing_as_released {*}$args
}
source flow/eco.tcl
