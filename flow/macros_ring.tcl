# candidate ring: turned bank columns at the west and east, bank rows south and north, tables between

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
    lassign [macro_size [lindex $banks 0] R90] column_width column_height
    lassign [macro_size [lindex $banks 0] R0] bank_width bank_height
    lassign [macro_size [lindex $twiddles 0] R90] table_width table_height
    set placed {}

    # columns: read ports face the middle, write ports the edge channels
    set low_y [expr {$cy0 + $::env(STRIP_END)}]
    set high_limit [expr {$top_b - $::env(STRIP_END)}]
    set west_x [expr {$cx0 + $::env(EDGE_CHANNEL)}]
    set east_x [expr {$cx1 - $::env(EDGE_CHANNEL) - $column_width}]
    lappend placed {*}[place_column [lindex $banks 0] [lindex $banks 1] $west_x R270 MXR90 $low_y $high_limit]
    lappend placed {*}[place_column [lindex $banks 6] [lindex $banks 7] $east_x MYR90 R90 $low_y $high_limit]

    # rows between the columns: read ports face the middle band
    set left [expr {$west_x + $column_width + $::env(COLUMN_GAP)}]
    set right [expr {$east_x - $::env(COLUMN_GAP)}]
    set gap [expr {($right - $left - 2 * $bank_width) / 3.0}]
    set south_y [expr {[grid_top [expr {$cy0 + $::env(STRIP_SOUTH) + $bank_height}] up] - $bank_height}]
    set north_y [expr {[grid_top [expr {$top_b - $::env(STRIP_NORTH)}] down] - $bank_height}]
    foreach index {0 1} {
        set x [expr {$left + $gap + $index * ($bank_width + $gap)}]
        lappend placed [place_at [lindex $banks [expr {2 + $index}]] $x $south_y R0]
        lappend placed [place_at [lindex $banks [expr {4 + $index}]] $x $north_y MX]
    }

    # tables turned across the middle band, on the strap lattice of the columns
    set band_low [expr {$south_y + $bank_height}]
    set band_high $north_y
    set y [strap_lattice [expr {($band_low + $band_high - $table_height) / 2}] $low_y near]
    set tables [list [lindex $twiddles 0] [lindex $rescale 0] [lindex $twiddles 1]]
    set gap [expr {($right - $left - 3 * $table_width) / 4.0}]
    foreach inst $tables orient {MXR90 R90 R90} index {0 1 2} {
        set x [expr {$left + $gap + $index * ($table_width + $gap)}]
        lappend placed [place_at $inst $x $y $orient]
    }

    # west and east pins around the columns' middle gap; clocks at the south centre
    set gap_low [lindex $placed 0 4]
    set gap_high [lindex $placed 1 2]
    set pin_band [list [expr {($gap_low + $gap_high) / 2}] $cy0 $top_b]
    set clock_x [expr {($cx0 + $cx1) / 2}]
    return $placed
}
