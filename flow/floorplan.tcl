# floorplan of ftdmx

source flow/setup.tcl
source flow/macros_$::env(CANDIDATE).tcl

# outline from utilization
set cell_area [scan_cell_area]
set macro_area [tcl::mathop::+ {*}[lmap inst [all_macros] { master_area $inst }]]
set core_area_a [expr {$macro_area + $cell_area * 100.0 / $::env(UTIL_A)}]
set width [expr {floor(sqrt($core_area_a * $::env(ASPECT)) / 0.46) * 0.46}]
set height_a [expr {ceil($core_area_a / $width / 2.72) * 2.72}]

# Rev B gives up the strip between the specification's two outlines, whatever rev A's
# outline is, in whole rows and never less than the strip.
set spec_core_a [expr {$macro_area + $cell_area * 100.0 / $::env(SPEC_UTIL_A)}]
set spec_core_b [expr {$macro_area + $cell_area * 100.0 / $::env(SPEC_UTIL_B)}]
set spec_width [expr {sqrt($spec_core_a * $::env(ASPECT))}]
set spec_strip [expr {($spec_core_a - $spec_core_b) / $spec_width}]
set strip [expr {ceil($spec_strip / 2.72 - 1e-6) * 2.72}]
set height_b [expr {$height_a - $strip}]
set aspect [expr {$width / $height_a}]
if {$aspect < $::env(ASPECT_MIN) - 0.005 || $aspect > $::env(ASPECT_MAX) + 0.005} {
    error [format "core %.2f x %.2f um has aspect %.3f, outside %s to %s" $width $height_a $aspect $::env(ASPECT_MIN) $::env(ASPECT_MAX)]
}
set height [expr {$::env(REV) eq "B" ? $height_b : $height_a}]

# A layout may keep the outline of another (OUTLINE_DEF, flow/floorplan.mk): its die, less the
# margins, gives the core, whatever this netlist's cell area would give.
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
    set fh [open $::env(OUTLINE_DEF)]
    set found [regexp -line {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} [read $fh] -> die_x die_y]
    close $fh
    if {!$found} {
        error "floorplan: $::env(OUTLINE_DEF) has no die area from the origin"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {$die_x / double($dbu) - 2 * $::env(CORE_MARGIN_X)}]
    set height [expr {$die_y / double($dbu) - 2 * $::env(CORE_MARGIN_Y)}]
    if {$::env(REV) eq "B"} {
        set height_b $height
        set height_a [expr {$height + $strip}]
    } else {
        set height_a $height
        set height_b [expr {$height - $strip}]
    }
    puts [format "floorplan: outline of %s" $::env(OUTLINE_DEF)]
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (rev A %.2f, rev B %.2f, strip %.2f for the specification's %.2f), aspect %.3f" \
    $width $height $height_a $height_b $strip $spec_strip $aspect]

set cx0 $::env(CORE_MARGIN_X)
set cy0 $::env(CORE_MARGIN_Y)
set cx1 [expr {$cx0 + $width}]
set cy1 [expr {$cy0 + $height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$cx1 + $cx0}] [expr {$cy1 + $cy0}]] \
    -core_area [list $cx0 $cy0 $cx1 $cy1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# macros, placed alike in both revisions
set top_b [expr {$cy0 + $height_b}]
foreach entry [place_candidate $cx0 $cy0 $cx1 $cy1 $top_b] {
    lassign $entry inst x1 y1 x2 y2
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %-30s %-5s at %8.2f %8.2f" [$inst getName] [$inst getOrient] $x1 $y1]
}

# halos: no rows beside macro pins or in the plain halo
set halos {}
foreach inst [all_macros] {
    lappend halos {*}[halo_boxes $inst $::env(HALO_PIN) $::env(HALO)]
}
cut_rows_by_boxes $halos 14.0
foreach box $halos {
    add_blockage {*}$box
}
set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "floorplan: halos and short rows take %.0f um2, rows %.0f um2" \
    [expr {$width * $height - $macro_area - $row_area}] $row_area]

# rows and taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 0 -halo_width_y 0

# pins
source flow/pins.tcl

# power grid
source flow/pdn.tcl

# scan flops, then the regions that hold some of them
source flow/scan_swap.tcl
source flow/regions.tcl

# outputs
write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
report_design_area
