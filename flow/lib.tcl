# procs shared by the floorplan, scan and placement scripts

proc block {} {
    return [ord::get_db_block]
}

proc dbu {} {
    return [[block] getDbUnitsPerMicron]
}

proc um {value} {
    return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
    return [expr {int(round($value * [dbu]))}]
}

# macros by master, in the order of the index in their names
proc macro_index {name} {
    if {[regexp {(?:bank|twiddle|table|rescale)\D*?(\d+)} $name -> index]} {
        return $index
    }
    if {[regexp {(\d+)} $name -> index]} {
        return $index
    }
    return 0
}

proc find_macros {master_name {name_pattern *}} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] ne $master_name} continue
        if {![string match $name_pattern [$inst getName]]} continue
        lappend found [list [macro_index [$inst getName]] [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
}

proc all_macros {} {
    return [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
}

# sides of a master edge after placement in an orientation
proc placed_side {side orient} {
    set map {
        R0    {N N S S W W E E}
        MX    {N S S N W W E E}
        MY    {N N S S W E E W}
        R180  {N S S N W E E W}
        R90   {N W S E W S E N}
        R270  {N E S W W N E S}
        MXR90 {N E S W W S E N}
        MYR90 {N W S E W N E S}
    }
    return [dict get [dict get $map $orient] $side]
}

proc is_signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# master edge of each connected signal pin of an instance: {pin side low high} in master microns along the edge
proc master_pin_edges {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {![is_signal_net [$iterm getNet]]} continue
        set mterm [$iterm getMTerm]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                set gaps [list S $y1 N [expr {$height - $y2}] W $x1 E [expr {$width - $x2}]]
                set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
                if {$side in {S N}} {
                    lappend edges [list [$mterm getName] $side [um $x1] [um $x2]]
                } else {
                    lappend edges [list [$mterm getName] $side [um $y1] [um $y2]]
                }
            }
        }
    }
    return $edges
}

# placed sides that carry connected signal pins
proc pin_sides {inst orient} {
    set sides {}
    foreach edge [master_pin_edges $inst] {
        set side [placed_side [lindex $edge 1] $orient]
        if {$side ni $sides} { lappend sides $side }
    }
    return $sides
}

# halo boxes of a placed macro: the pin halo along each stretch of pins, the plain halo elsewhere
proc halo_boxes {inst pin_halo plain_halo {merge 10.0}} {
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    set boxes [list [list [expr {$x1 - $plain_halo}] [expr {$y1 - $plain_halo}] [expr {$x2 + $plain_halo}] [expr {$y2 + $plain_halo}]]]
    set spans {}
    foreach iterm [$inst getITerms] {
        if {![is_signal_net [$iterm getNet]]} continue
        set pin [$iterm getBBox]
        set px1 [um [$pin xMin]]
        set py1 [um [$pin yMin]]
        set px2 [um [$pin xMax]]
        set py2 [um [$pin yMax]]
        set gaps [list S [expr {$py1 - $y1}] N [expr {$y2 - $py2}] W [expr {$px1 - $x1}] E [expr {$x2 - $px2}]]
        set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        if {$side in {S N}} {
            dict lappend spans $side [list $px1 $px2]
        } else {
            dict lappend spans $side [list $py1 $py2]
        }
    }
    dict for {side list} $spans {
        foreach span [merge_spans $list $merge] {
            lassign $span low high
            set low [expr {$low - $merge}]
            set high [expr {$high + $merge}]
            switch $side {
                S { lappend boxes [list $low [expr {$y1 - $pin_halo}] $high $y1] }
                N { lappend boxes [list $low $y2 $high [expr {$y2 + $pin_halo}]] }
                W { lappend boxes [list [expr {$x1 - $pin_halo}] $low $x1 $high] }
                E { lappend boxes [list $x2 $low [expr {$x2 + $pin_halo}] $high] }
            }
        }
    }
    return $boxes
}

proc merge_spans {spans gap} {
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1] + 2 * $gap} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc add_blockage {x1 y1 x2 y2 {soft 0}} {
    set core [[block] getCoreArea]
    set x1 [expr {max([to_dbu $x1], [$core xMin])}]
    set y1 [expr {max([to_dbu $y1], [$core yMin])}]
    set x2 [expr {min([to_dbu $x2], [$core xMax])}]
    set y2 [expr {min([to_dbu $y2], [$core yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} return
    set blockage [odb::dbBlockage_create [block] $x1 $y1 $x2 $y2]
    if {$soft} { $blockage setSoft }
    return $blockage
}

# sequential cells and their scan twins
proc scan_twin {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+|edf[a-z]+)(_\d+)$} $master_name -> prefix kind size]} {
        set twin "${prefix}s$kind$size"
        if {[[ord::get_db] findMaster $twin] ne "NULL"} { return $twin }
        set twin "${prefix}s${kind}_1"
        if {[[ord::get_db] findMaster $twin] ne "NULL"} { return $twin }
    }
    return ""
}

proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]
}

# standard-cell area as it stands once every flop is a scan flop
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [$db findMaster $twin] }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc master_area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_tap {inst} {
    return [string match *tapvpwrvgnd* [[$inst getMaster] getName]]
}

# nets from some cells (names in a dict) to cells outside a set and outside the macros
proc crossing_nets {cells inside} {
    set count 0
    set seen {}
    dict for {name value} $cells {
        set inst [[block] findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![is_signal_net $net]} continue
            set key [$net getName]
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[dict exists $inside [$cell getName]] || [[$cell getMaster] isBlock]} continue
                incr count
                break
            }
        }
    }
    return $count
}

# cells wired straight to the given pins of a macro
proc pin_neighbours {inst pin_regexp} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![regexp $pin_regexp [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {![is_signal_net $net]} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock]} continue
            dict set found [$cell getName] 1
        }
    }
    return $found
}

# x positions on a layer's track grid
proc track_x {layer_name x} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [um [$layer getPitchX]]
    set offset [um [$layer getOffsetX]]
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc track_y {layer_name y} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set pitch [um [$layer getPitchY]]
    set offset [um [$layer getOffsetY]]
    return [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
}

proc bus_bits {pattern} {
    set bits {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc place_pin_row {names layer side fixed start step} {
    set position $start
    foreach name $names {
        if {$side in {W E}} {
            place_pin -pin_name $name -layer $layer -location [list $fixed [track_y $layer $position]] -pin_size {1.2 0.3}
        } else {
            place_pin -pin_name $name -layer $layer -location [list [track_x $layer $position] $fixed] -pin_size {0.3 1.2}
        }
        set position [expr {$position + $step}]
    }
}

# sum of cell and tap area inside a box, over the row area inside it
proc region_density {x1 y1 x2 y2} {
    set row_area 0.0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set w [expr {min($x2, [um [$box xMax]]) - max($x1, [um [$box xMin]])}]
        set h [expr {min($y2, [um [$box yMax]]) - max($y1, [um [$box yMin]])}]
        if {$w > 0 && $h > 0} { set row_area [expr {$row_area + $w * $h}] }
    }
    set cell_area 0.0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
        set cell_area [expr {$cell_area + [master_area $inst]}]
    }
    if {$row_area <= 0} { return [list 0.0 0.0 0.0] }
    return [list $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
}

# Logic gates lose their module names in the flat netlist: a gate joins a cluster when most
# of its neighbours on small nets are already in it.
proc grow_cluster {cells {passes 8} {max_pins 16}} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        set votes {}
        dict for {name value} $cells {
            foreach iterm [[[block] findInst $name] getITerms] {
                set net [$iterm getNet]
                if {![is_signal_net $net] || [llength [$net getITerms]] > $max_pins} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    set other_name [$cell getName]
                    if {[dict exists $cells $other_name] || [[$cell getMaster] isBlock]} continue
                    if {[[$cell getMaster] isSequential]} continue
                    dict set votes $other_name 1
                }
            }
        }
        set added 0
        dict for {name value} $votes {
            set inside 0
            set outside 0
            foreach iterm [[[block] findInst $name] getITerms] {
                set net [$iterm getNet]
                if {![is_signal_net $net] || [llength [$net getITerms]] > $max_pins} continue
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$other_name eq $name} continue
                    if {[dict exists $cells $other_name]} { incr inside } else { incr outside }
                }
            }
            if {$inside >= $outside} {
                dict set cells $name 1
                incr added
            }
        }
        if {!$added} break
    }
    return $cells
}

# regions for density: macro bands (macros whose heights overlap), the channels between
# neighbours in a band, and the full-width strips between bands
proc density_regions {} {
    set core [[block] getCoreArea]
    set cx0 [um [$core xMin]]
    set cy0 [um [$core yMin]]
    set cx1 [um [$core xMax]]
    set cy1 [um [$core yMax]]
    set boxes [lsort -real -index 1 [lmap inst [all_macros] {
        set box [$inst getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }]]
    set bands {}
    foreach box $boxes {
        if {[llength $bands] && [lindex $box 1] < [lindex $bands end 1]} {
            lset bands end 1 [expr {max([lindex $bands end 1], [lindex $box 3])}]
            lset bands end 2 [concat [lindex $bands end 2] [list $box]]
        } else {
            lappend bands [list [lindex $box 1] [lindex $box 3] [list $box]]
        }
    }
    set regions {}
    set below $cy0
    set number 0
    foreach band $bands {
        lassign $band low high members
        lappend regions [list "strip $number" $cx0 $below $cx1 $low]
        set left $cx0
        set channel 0
        foreach box [lsort -real -index 0 $members] {
            if {[lindex $box 0] > $left} {
                lappend regions [list "band $number channel $channel" $left $low [lindex $box 0] $high]
            }
            incr channel
            set left [lindex $box 2]
        }
        if {$left < $cx1} { lappend regions [list "band $number channel $channel" $left $low $cx1 $high] }
        set below $high
        incr number
    }
    lappend regions [list "strip $number" $cx0 $below $cx1 $cy1]
    return $regions
}

# cell and tap area over row area in each region, in one pass over the cells
proc report_region_density {regions limit} {
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set row_area {}
    set cell_area {}
    foreach region $regions {
        lassign $region name x1 y1 x2 y2
        set area 0.0
        foreach row $rows {
            lassign $row rx1 ry1 rx2 ry2
            set w [expr {min($x2, $rx2) - max($x1, $rx1)}]
            set h [expr {min($y2, $ry2) - max($y1, $ry1)}]
            if {$w > 0 && $h > 0} { set area [expr {$area + $w * $h}] }
        }
        dict set row_area $name $area
        dict set cell_area $name 0.0
    }
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach region $regions {
            lassign $region name x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                dict set cell_area $name [expr {[dict get $cell_area $name] + [master_area $inst]}]
                break
            }
        }
    }
    set worst 0.0
    foreach region $regions {
        lassign $region name x1 y1 x2 y2
        set area [dict get $row_area $name]
        if {$area <= 0} continue
        set density [expr {100.0 * [dict get $cell_area $name] / $area}]
        set worst [expr {max($worst, $density)}]
        puts [format "density: %-22s %7.1f %7.1f %7.1f %7.1f  %6.1f%%%s" $name $x1 $y1 $x2 $y2 $density \
            [expr {$density > $limit ? "  over $limit%" : ""}]]
    }
    return $worst
}

# rows lose every stretch under the boxes; pieces narrower than min_width go too
proc cut_rows_by_boxes {boxes min_width} {
    set dbu [dbu]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set rx1 [um [$box xMin]]
        set ry1 [um [$box yMin]]
        set rx2 [um [$box xMax]]
        set ry2 [um [$box yMax]]
        set cuts {}
        foreach cut $boxes {
            lassign $cut x1 y1 x2 y2
            if {$y2 <= $ry1 || $y1 >= $ry2 || $x2 <= $rx1 || $x1 >= $rx2} continue
            lappend cuts [list $x1 $x2]
        }
        if {![llength $cuts]} continue
        set site [$row getSite]
        set site_width [um [$site getWidth]]
        set pieces {}
        set left $rx1
        foreach cut [merge_spans $cuts 0] {
            lassign $cut x1 x2
            if {$x1 > $left} { lappend pieces [list $left $x1] }
            set left [expr {max($left, $x2)}]
        }
        if {$left < $rx2} { lappend pieces [list $left $rx2] }
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set number 0
        foreach piece $pieces {
            lassign $piece x1 x2
            set first [expr {int(ceil(($x1 - $rx1) / $site_width - 1e-6))}]
            set last [expr {int(floor(($x2 - $rx1) / $site_width + 1e-6))}]
            set sites [expr {$last - $first}]
            if {$sites * $site_width < $min_width} continue
            set x [expr {[$box xMin] + $first * [$site getWidth]}]
            odb::dbRow_create [block] ${name}_$number $site $x $y $orient HORIZONTAL $sites [$site getWidth]
            incr number
        }
    }
}
