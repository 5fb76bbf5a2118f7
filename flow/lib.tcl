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
    if {[regexp {\[(\d+)\]} $name -> index]} {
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

proc is_turned {orient} {
    return [expr {$orient in {R90 R270 MXR90 MYR90}}]
}

proc macro_size {inst orient} {
    set master [$inst getMaster]
    if {[is_turned $orient]} {
        return [list [um [$master getHeight]] [um [$master getWidth]]]
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc is_signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# a master rectangle {x1 y1 x2 y2} in placed coordinates relative to the instance's lower left corner
proc placed_rect {rect width height orient} {
    lassign $rect x1 y1 x2 y2
    set points {}
    foreach {x y} [list $x1 $y1 $x2 $y2] {
        switch $orient {
            R0    { lappend points $x $y }
            R180  { lappend points [expr {$width - $x}] [expr {$height - $y}] }
            MY    { lappend points [expr {$width - $x}] $y }
            MX    { lappend points $x [expr {$height - $y}] }
            R90   { lappend points [expr {$height - $y}] $x }
            R270  { lappend points $y [expr {$width - $x}] }
            MXR90 { lappend points $y $x }
            MYR90 { lappend points [expr {$height - $y}] [expr {$width - $x}] }
        }
    }
    lassign $points ax ay bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# rectangles of one master pin on one layer, placed, in die microns
proc pin_rects {inst pin_name layer_name} {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    lassign [$inst getLocation] x0 y0
    set rects {}
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            set rect [placed_rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
                $width $height [$inst getOrient]]
            lassign $rect x1 y1 x2 y2
            lappend rects [list [expr {$x1 + [um $x0]}] [expr {$y1 + [um $y0]}] [expr {$x2 + [um $x0]}] [expr {$y2 + [um $y0]}]]
        }
    }
    return $rects
}

# halo boxes of a placed macro: the pin halo along each stretch of connected pins, the plain halo elsewhere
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

# rows lose every stretch under the boxes; pieces narrower than min_width go too
proc cut_rows_by_boxes {boxes min_width} {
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

# macro placement
proc place_at {inst x y orient} {
    set x [expr {round($x / 0.005) * 0.005}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    lassign [macro_size $inst $orient] width height
    return [list $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# top edge of an R0 or MX macro on the routing grid rule, in die coordinates
proc grid_top {top direction} {
    set step $::env(MACRO_GRID)
    set offset $::env(MACRO_GRID_OFFSET)
    set count [expr {($top - $offset) / $step}]
    set count [expr {$direction eq "up" ? ceil($count - 1e-6) : ($direction eq "down" ? floor($count + 1e-6) : round($count))}]
    return [expr {$count * $step + $offset}]
}

# Turned SRAMs must stand a whole number of met5 strap periods apart, so that one strap
# pattern lies over the supply bars of every one of them.
proc strap_lattice {y anchor direction} {
    set period $::env(STRAP5_PERIOD)
    set count [expr {($y - $anchor) / $period}]
    set count [expr {$direction eq "up" ? ceil($count - 1e-6) : ($direction eq "down" ? floor($count + 1e-6) : round($count))}]
    return [expr {$anchor + $count * $period}]
}

# two turned banks in a column, the lower one at low_y, the upper one as high as high_limit allows
proc place_column {lower upper x orient_lower orient_upper low_y high_limit} {
    set height [lindex [macro_size $lower $orient_lower] 1]
    set high_y [strap_lattice [expr {$high_limit - $height}] $low_y down]
    return [list [place_at $lower $x $low_y $orient_lower] [place_at $upper $x $high_y $orient_upper]]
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

# positions on a layer's track grid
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

# a placement region that holds the given cells
proc add_region {name box cells} {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    return [llength $cells]
}

# a placement region of several boxes
proc add_region_boxes {name boxes cells} {
    set region [odb::dbRegion_create [block] $name]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    return [llength $cells]
}

# The legalizer keeps every cell that is no member of a region's group out of the region, and
# the cells that repair, the clock tree and an ECO add join no group. REGION_JOIN names regions:
# a cell of no group that lies in one of them when it is legalized joins its group, so that it
# stays where it was put. A buffer that repair put under an SRAM pin facing the sequencer's
# region was otherwise legalized out of it, up to 330 um from the pin.
proc join_regions {names} {
    set boxes {}
    foreach region [[block] getRegions] {
        if {[$region getName] ni $names} continue
        set group [lindex [$region getGroups] 0]
        if {$group eq "" || $group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

if {[info exists ::env(REGION_JOIN)] && $::env(REGION_JOIN) ne "" && [info commands detailed_placement_unjoined] eq ""} {
    rename detailed_placement detailed_placement_unjoined
    proc detailed_placement {args} {
        puts "regions: [join_regions $::env(REGION_JOIN)] cells that lie in $::env(REGION_JOIN) join its group before legalization"
        detailed_placement_unjoined {*}$args
    }
}
