# candidate columns: banks turned in four two-high columns, the tables stacked in the centre

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8

set banks [find_macros $bank_master]
set twiddles [find_macros $table_master *twiddle*]
set rescale [find_macros $table_master *rescale*]
if {[llength $banks] != 8 || [llength $twiddles] != 2 || [llength $rescale] != 1} {
    error "expected 8 banks, 2 twiddle tables and 1 rescale table, found [llength $banks], [llength $twiddles] and [llength $rescale]"
}

proc place_candidate {cx0 cy0 cx1 cy1 top_b} {
    global banks twiddles rescale pin_band clock_x guide_seeds
    lassign [macro_size [lindex $banks 0] R90] column_width column_height
    lassign [macro_size [lindex $twiddles 0] R0] table_width table_height
    set placed {}

    # x: edge channels, then equal gaps between columns and around the tables
    set spare [expr {$cx1 - $cx0 - 2 * $::env(EDGE_CHANNEL) - 4 * $column_width - $table_width}]
    set gap [expr {$spare / 4.0}]
    set x [expr {$cx0 + $::env(EDGE_CHANNEL)}]
    set xs {}
    foreach index {0 1} {
        lappend xs $x
        set x [expr {$x + $column_width + $gap}]
    }
    set table_x $x
    set x [expr {$x + $table_width + $gap}]
    foreach index {2 3} {
        lappend xs $x
        set x [expr {$x + $column_width + $gap}]
    }

    # columns: read ports face the centre
    set low_y [expr {$cy0 + $::env(STRIP_END)}]
    set high_limit [expr {$top_b - $::env(STRIP_END)}]
    foreach index {0 1 2 3} x $xs orients {{R270 MXR90} {R270 MXR90} {MYR90 R90} {MYR90 R90}} {
        lassign $orients lower upper
        lappend placed {*}[place_column [lindex $banks $index] [lindex $banks [expr {$index + 4}]] $x $lower $upper $low_y $high_limit]
    }

    # tables: twiddle copy 1 low, rescale in the middle, twiddle copy 0 high
    set y_low [expr {[grid_top [expr {$cy0 + $::env(STRIP_SOUTH) + $table_height}] up] - $table_height}]
    set y_high [expr {[grid_top [expr {$top_b - $::env(STRIP_NORTH)}] down] - $table_height}]
    set y_middle [expr {[grid_top [expr {($y_low + $y_high) / 2 + $table_height}] near] - $table_height}]
    foreach inst [list [lindex $twiddles 1] [lindex $rescale 0] [lindex $twiddles 0]] orient {R0 R0 MX} y [list $y_low $y_middle $y_high] {
        lappend placed [place_at $inst $table_x $y $orient]
    }

    # west and east pins around the columns' middle gap; clocks at the south centre
    set gap_low [lindex $placed 0 4]
    set gap_high [lindex $placed 1 2]
    set pin_band [list [expr {($gap_low + $gap_high) / 2}] $cy0 $top_b]
    set clock_x [expr {$table_x + $table_width / 2}]

    # guide seeds: each lane where two columns' read ports meet the middle gap, the
    # sequencer between the lower tables
    set gap_centre [expr {($gap_low + $gap_high) / 2}]
    set channels [list [expr {[lindex $xs 0] + $column_width}] [lindex $xs 1] \
        [expr {[lindex $xs 1] + $column_width}] $table_x \
        [expr {$table_x + $table_width}] [lindex $xs 2] \
        [expr {[lindex $xs 2] + $column_width}] [lindex $xs 3]]
    set guide_seeds {}
    foreach {west east} $channels lane {0 1 2 3} {
        lappend guide_seeds lane$lane [expr {($west + $east) / 2}] $gap_centre
    }
    lappend guide_seeds sequencer $clock_x [expr {([lindex $placed 8 4] + [lindex $placed 9 2]) / 2}]
    return $placed
}
