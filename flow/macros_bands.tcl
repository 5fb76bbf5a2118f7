# candidate bands: bank rows south and north, bank 3, the rescale table and bank 4 between them

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8

set banks [find_macros $bank_master]
set twiddles [find_macros $table_master *twiddle*]
set rescale [find_macros $table_master *rescale*]
if {[llength $banks] != 8 || [llength $twiddles] != 2 || [llength $rescale] != 1} {
    error "expected 8 banks, 2 twiddle tables and 1 rescale table, found [llength $banks], [llength $twiddles] and [llength $rescale]"
}

proc place_candidate {cx0 cy0 cx1 cy1 top_b} {
    global banks twiddles rescale pin_band clock_x
    lassign [macro_size [lindex $banks 0] R0] bank_width bank_height
    set table_width [lindex [macro_size [lindex $twiddles 0] R0] 0]
    set placed {}

    # Outer rows run flush with the west and east core edges, since rows beside them would
    # be too short for taps. The three gaps share what is left of the width by ROW_GAP_WEIGHTS.
    set row_width [expr {3 * $bank_width + $table_width}]
    set spare [expr {$cx1 - $cx0 - $row_width}]
    set weights $::env(ROW_GAP_WEIGHTS)
    set gaps [lmap weight $weights { expr {$spare * $weight / double([tcl::mathop::+ {*}$weights])} }]
    if {[tcl::mathfunc::min {*}$gaps] < 2 * $::env(HALO_PIN)} {
        error [format "core %.2f um wide leaves row gaps of %s um" [expr {$cx1 - $cx0}] $gaps]
    }
    puts [format "floorplan: row gaps %s um" [lmap gap $gaps { format %.1f $gap }]]
    set xs {}
    set x $cx0
    foreach width [list $bank_width $bank_width $table_width $bank_width] gap [concat $gaps 0] {
        lappend xs $x
        set x [expr {$x + $width + $gap}]
    }

    # outer rows: read ports face the middle band
    set south_y [expr {[grid_top [expr {$cy0 + $::env(STRIP_SOUTH) + $bank_height}] up] - $bank_height}]
    set north_y [expr {[grid_top [expr {$top_b - $::env(STRIP_NORTH)}] down] - $bank_height}]
    set south [list [lindex $banks 0] [lindex $banks 1] [lindex $twiddles 1] [lindex $banks 2]]
    set north [list [lindex $banks 5] [lindex $banks 6] [lindex $twiddles 0] [lindex $banks 7]]
    foreach low $south high $north x $xs {
        set height [lindex [macro_size $low R0] 1]
        set y [expr {[grid_top [expr {$south_y + $height}] up] - $height}]
        lappend placed [place_at $low $x $y R0]
        lappend placed [place_at $high $x [expr {$north_y + $bank_height - $height}] MX]
    }

    # middle band: bank 3, the rescale table and bank 4 centred between the rows, with the
    # lanes in the two gaps beside the table
    set band_low [expr {$south_y + $bank_height}]
    set band_high $north_y
    set middle [expr {($band_low + $band_high) / 2}]
    set edge $::env(MIDDLE_EDGE)
    set spare [expr {$cx1 - $cx0 - 2 * $edge - 2 * $bank_width - $table_width}]
    set inner [expr {$spare / 2.0}]
    set x [expr {$cx0 + $edge}]
    foreach inst [list [lindex $banks 3] [lindex $rescale 0] [lindex $banks 4]] {
        lassign [macro_size $inst R0] width height
        set y [expr {[grid_top [expr {$middle + $height / 2}] near] - $height}]
        lappend placed [place_at $inst $x $y R0]
        set x [expr {$x + $width + $inner}]
    }

    # West and east pins stay within the middle band. The raw bus sits above the streams,
    # so its centre lies above the band's by the streams' share of the span.
    set raw_count [expr {[llength [bus_bits raw_in_data*]] + 1}]
    set stream_count [expr {[llength [bus_bits bin_data*]] + 3}]
    set span [expr {($raw_count + 4 + $stream_count - 1) * $::env(PIN_PITCH)}]
    set raw_centre [expr {$middle + $span / 2 - ($raw_count - 1) * $::env(PIN_PITCH) / 2}]
    set pin_band [list $raw_centre [expr {$band_low + $::env(HALO_PIN)}] [expr {$band_high - $::env(HALO_PIN)}]]

    # clocks and resets under the centre gap of the south row
    set clock_x [expr {[lindex $xs 2] - [lindex $gaps 1] / 2}]
    return $placed
}
