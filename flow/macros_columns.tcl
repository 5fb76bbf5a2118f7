# candidate columns: banks turned R90 in two-high columns, the three tables stacked in the centre

source flow/macros_bands.tcl

# columns from west to east, lower bank first; read ports (north edge in R0) face the centre
set columns [list \
    [list [lindex $banks 0] [lindex $banks 4]] \
    [list [lindex $banks 1] [lindex $banks 5]] \
    [list [lindex $banks 2] [lindex $banks 6]] \
    [list [lindex $banks 3] [lindex $banks 7]]]
set column_orient {MXR90 MXR90 R90 R90}
set centre_stack [list [lindex $twiddles 1] [lindex $rescale 0] [lindex $twiddles 0]]
set centre_orient {R0 R0 MX}

proc required_width {} {
    global columns column_orient centre_stack
    set width [expr {[lindex [macro_size [lindex $centre_stack 0] R0] 0] + 6 * $::env(HALO_PIN)}]
    foreach column $columns orient $column_orient {
        set width [expr {$width + [lindex [macro_size [lindex $column 0] $orient] 0] + 2 * $::env(HALO_PIN)}]
    }
    return $width
}

proc place_candidate {cx0 cy0 cx1 cy1 top_b} {
    global columns column_orient centre_stack centre_orient channels pin_band clock_x
    set halo $::env(HALO_PIN)
    set bottom [expr {$cy0 + $::env(STRIP_SOUTH) + $halo}]
    set top [expr {$top_b - $::env(STRIP_NORTH) - $halo}]

    # x: equal gaps between columns, the centre twice as wide for the tables and lanes
    set column_width [lindex [macro_size [lindex $columns 0 0] R90] 0]
    set table_width [lindex [macro_size [lindex $centre_stack 0] R0] 0]
    set edge [expr {3 * $halo}]
    set spare [expr {($cx1 - $cx0) - 4 * $column_width - $table_width - 2 * $edge}]
    set gap [expr {$spare / 4}]
    set xs [list [expr {$cx0 + $edge}]]
    lappend xs [expr {[lindex $xs 0] + $column_width + $gap}]
    set centre_x [expr {[lindex $xs 1] + $column_width + $gap}]
    lappend xs [expr {$centre_x + $table_width + $gap}]
    lappend xs [expr {[lindex $xs 2] + $column_width + $gap}]

    set placed {}
    foreach column $columns orient $column_orient x $xs {
        lassign $column lower upper
        set height [lindex [macro_size $lower $orient] 1]
        set x [expr {round($x / 0.46) * 0.46}]
        set y [expr {[grid_top [expr {$bottom + $height}] up] - $height}]
        place_macro -macro_name [$lower getName] -location [list $x $y] -orientation $orient -exact
        lappend placed [list $lower $x $y [expr {$x + $column_width}] [expr {$y + $height}]]
        set y [expr {[grid_top $top down] - $height}]
        place_macro -macro_name [$upper getName] -location [list $x $y] -orientation $orient -exact
        lappend placed [list $upper $x $y [expr {$x + $column_width}] [expr {$y + $height}]]
    }

    # centre: twiddle copy 1 low, rescale in the middle, twiddle copy 0 high
    set x [expr {round($centre_x / 0.46) * 0.46}]
    lassign $centre_stack low middle high
    set height [lindex [macro_size $low R0] 1]
    set y_low [expr {[grid_top [expr {$bottom + $height}] up] - $height}]
    set y_high [expr {[grid_top $top down] - $height}]
    set y_middle [expr {[grid_top [expr {($y_low + $y_high + $height) / 2 + $height / 2}] near] - $height}]
    foreach inst $centre_stack orient $centre_orient y [list $y_low $y_middle $y_high] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        lappend placed [list $inst $x $y [expr {$x + $table_width}] [expr {$y + $height}]]
    }

    # channels between columns; pins between the lower and upper banks
    set channels {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        if {$right - $left - $column_width < $table_width} {
            lappend channels [list [expr {$left + $column_width}] $bottom $right $top]
        }
    }
    set lower_top [tcl::mathfunc::max {*}[lmap {lower upper} [lrange $placed 0 7] { lindex $lower 4 }]]
    set upper_bottom [tcl::mathfunc::min {*}[lmap {lower upper} [lrange $placed 0 7] { lindex $upper 2 }]]
    # The gap between a column's banks is too short for the 260 east pins, so the west and east
    # pins spread over the columns' height and reach the gap along the edge margin.
    set pin_band [list $bottom $top]
    set clock_x [expr {$x + $table_width / 2}]
    return $placed
}
