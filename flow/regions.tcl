# placement regions

proc cells_of {pattern} {
    return [lmap inst [[block] getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
}

proc pin_span {names} {
    set ys [lmap name $names { um [lindex [[[block] findBTerm $name] getFirstPinLocation] 2] }]
    return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set reach $::env(FEEDTHROUGH_REGION_WIDTH)
lassign [pin_span $raw_in] low high
set count [add_region feed_west [list $cx0 [expr {$low - 10}] [expr {$cx0 + $reach}] [expr {$high + 10}]] [cells_of u_raw_first.*]]
puts "regions: feed_west holds $count cells"
set count [add_region feed_east [list [expr {$cx1 - $reach}] [expr {$low - 10}] $cx1 [expr {$high + 10}]] [cells_of u_raw_second.*]]
puts "regions: feed_east holds $count cells"

lassign $::env(CSR_REGION) csr_width csr_height
set box [list [expr {$clock_x - $csr_width / 2}] $cy0 [expr {$clock_x + $csr_width / 2}] [expr {$cy0 + $csr_height}]]
set count [add_region csr $box [cells_of u_csr.*]]
puts "regions: csr holds $count cells"

if {!$::env(GUIDES) || ![info exists guide_seeds]} {
    return
}

# Guides: the lanes, sequencer, accumulator and output FIFO are each held in a compact
# region grown from a seed over the free tiles, so that a unit does not spread over every
# channel. Synthesis keeps names only on registers, so each gate takes the unit that most
# of its neighbours have. The guides hold global placement only and are removed before
# repair (flow/place.tcl).
proc unit_of {name} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} { return lane$lane }
    if {[regexp {^u_(seq|accum|out)\.} $name -> unit]} {
        return [dict get {seq sequencer accum accumulator out output} $unit]
    }
    if {[regexp {^(g_bank|g_twiddle|u_)} $name]} { return other }
    return ""
}

proc label_units {} {
    set label {}
    set free {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} {
            dict set label $inst $unit
        } elseif {![string match *tap* [[$inst getMaster] getName]]} {
            lappend free $inst
        }
    }
    set neighbours {}
    foreach inst $free {
        set list {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![is_signal_net $net] || [llength [$net getITerms]] > $::env(GUIDE_FANOUT_MAX)} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { lappend list [$other getInst] }
            }
        }
        dict set neighbours $inst $list
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set changed 0
        foreach inst $free {
            set votes {}
            foreach other [dict get $neighbours $inst] {
                if {[dict exists $label $other]} { dict incr votes [dict get $label $other] }
            }
            if {![dict size $votes]} continue
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            if {![dict exists $label $inst] || [dict get $label $inst] ne $best} {
                dict set label $inst $best
                incr changed
            }
        }
        if {!$changed} break
    }
    return $label
}

set label [label_units]
set members {}
set unit_area {}
dict for {inst unit} $label {
    if {$unit eq "other" || [$inst getGroup] ne "NULL"} continue
    dict lappend members $unit $inst
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + [master_area $inst]}]
}

# seeds: lanes and sequencer from the macros, accumulator and output FIFO at their pins
proc pin_centre {pattern} {
    set ys [lmap name [bus_bits $pattern] { um [lindex [[[block] findBTerm $name] getFirstPinLocation] 2] }]
    return [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set seeds $guide_seeds
lappend seeds accumulator [expr {$cx0 + $::env(GUIDE_TILE) / 2}] [pin_centre cnt_*]
lappend seeds output [expr {$cx1 - $::env(GUIDE_TILE) / 2}] [pin_centre bin_*]

# tiles: row area in each, macros impassable, the fences above already taken
set tile $::env(GUIDE_TILE)
set columns [expr {int(ceil(($cx1 - $cx0) / $tile))}]
set rows_count [expr {int(ceil(($cy1 - $cy0) / $tile))}]
set tile_area {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set height [um [$box dy]]
    set j [expr {int(($y - $cy0) / $tile)}]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    for {set i [expr {int(($x1 - $cx0) / $tile)}]} {$i < $columns && $cx0 + $i * $tile < $x2} {incr i} {
        set left [expr {max($x1, $cx0 + $i * $tile)}]
        set right [expr {min($x2, $cx0 + ($i + 1) * $tile)}]
        if {$right <= $left} continue
        set area [expr {($right - $left) * $height}]
        if {[dict exists $tile_area "$i $j"]} { set area [expr {$area + [dict get $tile_area "$i $j"]}] }
        dict set tile_area "$i $j" $area
    }
}
# tiles whose centre lies in a box
proc tiles_in {box} {
    global cx0 cy0 tile columns rows_count
    set first_i [expr {max(0, int(ceil(([um [$box xMin]] - $cx0) / $tile - 0.5)))}]
    set last_i [expr {min($columns - 1, int(ceil(([um [$box xMax]] - $cx0) / $tile - 0.5)) - 1)}]
    set first_j [expr {max(0, int(ceil(([um [$box yMin]] - $cy0) / $tile - 0.5)))}]
    set last_j [expr {min($rows_count - 1, int(ceil(([um [$box yMax]] - $cy0) / $tile - 0.5)) - 1)}]
    set tiles {}
    for {set i $first_i} {$i <= $last_i} {incr i} {
        for {set j $first_j} {$j <= $last_j} {incr j} {
            lappend tiles "$i $j"
        }
    }
    return $tiles
}

set taken {}
foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
        foreach cell [tiles_in $box] { dict set taken $cell fence }
    }
}
set blocked {}
foreach inst [all_macros] {
    foreach cell [tiles_in [$inst getBBox]] { dict set blocked $cell 1 }
}
proc passable {i j} {
    global columns rows_count blocked
    return [expr {$i >= 0 && $j >= 0 && $i < $columns && $j < $rows_count && ![dict exists $blocked "$i $j"]}]
}

# growth: every unit claims one ring of tiles a round until its rows hold its cells at GUIDE_FILL
set frontier {}
set quota {}
set claimed {}
set visited {}
foreach {unit x y} $seeds {
    if {![dict exists $unit_area $unit]} continue
    dict set frontier $unit [list [list [expr {int(($x - $cx0) / $tile)}] [expr {int(($y - $cy0) / $tile)}]]]
    dict set quota $unit [expr {[dict get $unit_area $unit] / $::env(GUIDE_FILL)}]
    dict set claimed $unit 0.0
}
while {[llength [dict keys $frontier]]} {
    foreach unit [dict keys $frontier] {
        set next {}
        foreach cell [dict get $frontier $unit] {
            lassign $cell i j
            if {[dict exists $visited $unit "$i $j"] || ![passable $i $j]} continue
            dict set visited $unit "$i $j" 1
            if {![dict exists $taken "$i $j"] && [dict exists $tile_area "$i $j"]} {
                if {[dict get $claimed $unit] >= [dict get $quota $unit]} continue
                dict set taken "$i $j" $unit
                dict set claimed $unit [expr {[dict get $claimed $unit] + [dict get $tile_area "$i $j"]}]
            }
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                lappend next [list [expr {$i + $di}] [expr {$j + $dj}]]
            }
        }
        if {[dict get $claimed $unit] >= [dict get $quota $unit] || ![llength $next]} {
            dict unset frontier $unit
        } else {
            dict set frontier $unit $next
        }
    }
}

# one region a unit, its tiles joined along each tile row
dict for {unit insts} $members {
    if {![dict exists $quota $unit]} continue
    set region [odb::dbRegion_create [block] guide_$unit]
    for {set j 0} {$j < $rows_count} {incr j} {
        set start -1
        for {set i 0} {$i <= $columns} {incr i} {
            set mine [expr {[dict exists $taken "$i $j"] && [dict get $taken "$i $j"] eq $unit}]
            if {$mine && $start < 0} { set start $i }
            if {!$mine && $start >= 0} {
                odb::dbBox_create $region [to_dbu [expr {$cx0 + $start * $tile}]] [to_dbu [expr {$cy0 + $j * $tile}]] \
                    [to_dbu [expr {min($cx1, $cx0 + $i * $tile)}]] [to_dbu [expr {min($cy1, $cy0 + ($j + 1) * $tile)}]]
                set start -1
            }
        }
    }
    set group [odb::dbGroup_create $region guide_$unit]
    foreach inst $insts { $group addInst $inst }
    puts [format "regions: guide_%-12s %5d cells %8.0f um2 in %8.0f um2 of rows" $unit [llength $insts] \
        [dict get $unit_area $unit] [dict get $claimed $unit]]
}
