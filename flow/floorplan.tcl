# floorplan: outline, macros, halos, rows and taps, pins, power grid, scan flops

source flow/setup.tcl
source flow/macros_$::env(CANDIDATE).tcl

# outline from utilization
set cell_area [scan_cell_area]
set macro_area [tcl::mathop::+ {*}[lmap inst [all_macros] { master_area $inst }]]
set core_area_a [expr {$macro_area + $cell_area * 100.0 / $::env(UTIL_A)}]
set core_area_b [expr {$macro_area + $cell_area * 100.0 / $::env(UTIL_B)}]

set width [expr {sqrt($core_area_a * $::env(ASPECT_MIN))}]
set needed [required_width]
if {$needed > $width} {
    set width $needed
}
set width [expr {ceil($width / 0.46) * 0.46}]
set height_a [expr {ceil($core_area_a / $width / 2.72) * 2.72}]
set strip [expr {floor(($core_area_a - $core_area_b) / $width / 2.72) * 2.72}]
set height_b [expr {$height_a - $strip}]
set aspect [expr {$width / $height_a}]
if {$aspect > $::env(ASPECT_MAX) + 1e-3} {
    error [format "candidate %s needs a core %.1f um wide, aspect %.3f over %s" $::env(CANDIDATE) $width $aspect $::env(ASPECT_MAX)]
}
set height [expr {$::env(REV) eq "B" ? $height_b : $height_a}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (rev A %.2f, rev B %.2f, strip %.2f), aspect %.3f" \
    $width $height $height_a $height_b $strip $aspect]

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set cx0 $margin_x
set cy0 $margin_y
set cx1 [expr {$cx0 + $width}]
set cy1 [expr {$cy0 + $height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$cx1 + $margin_x}] [expr {$cy1 + $margin_y}]] \
    -core_area [list $cx0 $cy0 $cx1 $cy1]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# macros
set placed [place_candidate $cx0 $cy0 $cx1 $cy1 [expr {$cy0 + $height_b}]]
foreach entry $placed {
    set inst [lindex $entry 0]
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %-28s %-5s at %8.2f %8.2f" [$inst getName] [$inst getOrient] [lindex $entry 1] [lindex $entry 2]]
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

# Narrow channels between macros of a row carry the row's crossing nets; the placer
# fills them otherwise and global routing overflows at their mouths.
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    if {$x2 - $x1 < $::env(SOFT_CHANNEL)} {
        add_blockage [expr {$x1 + $::env(HALO_PIN)}] $y1 [expr {$x2 - $::env(HALO_PIN)}] $y2 1
    }
}

# rows and taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(HALO) -halo_width_y $::env(HALO) -row_min_width 14

# pins
source flow/pins.tcl

# power grid
source flow/pdn.tcl

# scan flops
source flow/scan_swap.tcl

# outputs
write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
report_design_area
