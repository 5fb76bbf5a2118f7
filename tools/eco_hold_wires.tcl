# laypnr's hold on the wires of the nets that an output FIFO ECO step does not change, where the
# router allows; eco/functional.tcl, eco/repair.tcl and eco/finish.tcl source it (ECO_WIRE_HOOKS).
#
# Rev A's ECO rerouted 10,650 nets against the bound of 6,000 (run 175), and about 5,600 of
# them were neighbours whose wires the router moved to make way for the changed nets, nearly
# all within 30 um of a new, resized or moved cell (runs/eco_fifo.rst). Where ECO_HOLD_WIRES
# is set, the detailed route takes every net that still has its wires as one that gives way
# last. On the first round after the edit of run 175's layout, with hold repaired just under 0,
# that moved the wires of 1,073 neighbours where 2,148 moved without it, and the route closed
# in its first two calls, where without it 47 nets were left for a third (runs 180 and 181).

proc eco_holds_wires {} {
    return [expr {[info exists ::env(ECO_HOLD_WIRES)] && $::env(ECO_HOLD_WIRES)}]
}

# signal and clock nets that keep wires from before the step
proc eco_wired_nets {} {
    set names {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        lappend names [$net getName]
    }
    return $names
}

if {[eco_holds_wires]} {
    rename detailed_route detailed_route_unheld
    proc detailed_route {args} {
        set held [eco_wired_nets]
        puts "eco: [llength $held] nets with wires give way last"
        detailed_route_unheld {*}$args -first_nets $held
    }
}
