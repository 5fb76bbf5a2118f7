# Clock leaves whose register clock pins are over ECO_CLOCK_SLEW at the slow corner, on
# sign-off's parasitics of the wires that the round starts from, are split in two on the routed
# database. Sourced by flow/eco.tcl after the incremental global route has started and before
# the repairs; no leaf is split where ECO_CLOCK_SLEW is empty.
#
# A split leaf keeps its driver for the sinks on one side and gets a copy of it, on the same
# input net, for the sinks on the other, so that both halves stay at the leaf's level of the
# tree. Each of the two goes to the middle of its own sinks. The sinks are parted along the
# x or the y axis where the larger of the two halves' spans is least, with a third of the
# sinks at least on each side.
# Both drivers are then taken as changed cells, so that flow/eco.tcl legalizes them and routes
# their input net, the leaf's net and the new net again.

set clock_slew_limit $::env(ECO_CLOCK_SLEW)

# {driver {pins over the limit}} of the leaves with a register clock pin over the limit
set over_leaves {}
set worst_clock_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    if {$slew <= $clock_slew_limit} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq ""} {
        error "eco: clock net [$net getName] of [get_full_name $pin] has no driver"
    }
    dict lappend over_leaves $driver [format "%s %.1f ps" [get_full_name $pin] [expr {$slew * 1e3}]]
}
puts [format "eco: worst register clock slew %.1f ps at the slow corner, %d leaves over %.1f ps" \
    [expr {$worst_clock_slew * 1e3}] [dict size $over_leaves] [expr {$clock_slew_limit * 1e3}]]

# the span, in microns, of a list of {x y} points: width plus height
proc clock_span {points} {
    if {[llength $points] < 2} {
        return 0.0
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_middle {points} {
    set xs [lsort -real [lmap point $points { lindex $point 0 }]]
    set ys [lsort -real [lmap point $points { lindex $point 1 }]]
    set middle [expr {[llength $points] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

set split_index 0
dict for {driver pins} $over_leaves {
    set name [$driver getName]
    # only the tree's own buffers and inverters are copied; a clock gate or a port is not
    if {![string match clkbuf_* $name] && ![string match clkbuf_split_* $name]} {
        puts "eco: leaf of $name not split: its driver is no clock tree cell"
        continue
    }
    set in_net ""
    set out_net ""
    foreach iterm [$driver getITerms] {
        if {![is_signal_net [$iterm getNet]]} continue
        if {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
            set out_pin [[$iterm getMTerm] getName]
        } elseif {[$iterm isInputSignal]} {
            set in_net [$iterm getNet]
            set in_pin [[$iterm getMTerm] getName]
        }
    }
    set sinks {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [um $x] [um $y] $iterm]
    }
    if {[llength $sinks] < 2} {
        puts "eco: leaf [$out_net getName] not split: one sink"
        continue
    }
    set points [lmap sink $sinks { lrange $sink 0 1 }]
    set least [expr {max(1, [llength $sinks] / 3)}]
    set best ""
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $sinks]
        for {set cut $least} {$cut <= [llength $sorted] - $least} {incr cut} {
            set one [lmap sink [lrange $sorted 0 [expr {$cut - 1}]] { lrange $sink 0 1 }]
            set two [lmap sink [lrange $sorted $cut end] { lrange $sink 0 1 }]
            set cost [expr {max([clock_span $one], [clock_span $two])}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $cut $sorted]
            }
        }
    }
    lassign $best cost cut sinks
    set first [lrange $sinks 0 [expr {$cut - 1}]]
    set second [lrange $sinks $cut end]

    # the driver keeps the half nearer to it
    lassign [$driver getLocation] dx dy
    set dx [um $dx]
    set dy [um $dy]
    lassign [clock_middle [lmap sink $first { lrange $sink 0 1 }]] x1 y1
    lassign [clock_middle [lmap sink $second { lrange $sink 0 1 }]] x2 y2
    if {abs($x2 - $dx) + abs($y2 - $dy) < abs($x1 - $dx) + abs($y1 - $dy)} {
        lassign [list $first $second $x1 $y1 $x2 $y2] second first x2 y2 x1 y1
    }

    set copy_name clkbuf_split_$::env(ECO_OUT)_$split_index
    set copy [odb::dbInst_create [block] [$driver getMaster] $copy_name]
    set copy_net [odb::dbNet_create [block] clknet_split_$::env(ECO_OUT)_$split_index]
    $copy_net setSigType CLOCK
    [$copy findITerm $in_pin] connect $in_net
    [$copy findITerm $out_pin] connect $copy_net
    foreach sink $second {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $driver setLocation [to_dbu $x1] [to_dbu $y1]
    $driver setPlacementStatus PLACED
    $copy setLocation [to_dbu $x2] [to_dbu $y2]
    $copy setPlacementStatus PLACED
    # the driver counts as changed, so that its nets are routed again
    dict unset before $name

    puts [format "eco: leaf %s of %s split: %d sinks kept over %.0f um, %d moved to %s over %.0f um (span %.0f um before); %s" \
        [$out_net getName] [[$driver getMaster] getName] [llength $first] [clock_span [lmap sink $first { lrange $sink 0 1 }]] \
        [llength $second] $copy_name [clock_span [lmap sink $second { lrange $sink 0 1 }]] [clock_span $points] [lindex $pins 0]]
    incr split_index
}
puts "eco: $split_index clock leaves split"
