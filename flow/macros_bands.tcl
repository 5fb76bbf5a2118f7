# candidate bands: outer rows of banks and a twiddle copy, bank 3, bank 4 and the rescale table in the middle band

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8

set banks [find_macros $bank_master]
set twiddles [find_macros $table_master *twiddle*]
set rescale [find_macros $table_master *rescale*]
if {[llength $banks] != 8 || [llength $twiddles] != 2 || [llength $rescale] != 1} {
    error "expected 8 banks, 2 twiddle tables and 1 rescale table, found [llength $banks], [llength $twiddles] and [llength $rescale]"
}

# rows from west to east; read ports face the middle band
set south_row [list [lindex $banks 0] [lindex $banks 1] [lindex $twiddles 1] [lindex $banks 2]]
set middle_row [list [lindex $banks 3] [lindex $banks 4] [lindex $rescale 0]]
set north_row [list [lindex $banks 5] [lindex $banks 6] [lindex $twiddles 0] [lindex $banks 7]]
set row_orient [dict create south R0 middle R0 north MX]

proc macro_size {inst orient} {
    set master [$inst getMaster]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list [um [$master getHeight]] [um [$master getWidth]]]
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# placed-side pin counts of a macro
proc side_pin_count {inst orient side} {
    set count 0
    foreach edge [master_pin_edges $inst] {
        if {[placed_side [lindex $edge 1] $orient] eq $side} { incr count }
    }
    return $count
}

# nets through each gap of an outer row: pins on the gap's two macro edges, the outer-port
# registers' links to the core (shared by the macro's gaps), and the row's other links in the middle gap
proc row_gap_nets {row orient outer_ports other_cells other_ports} {
    set strip {}
    set own {}
    foreach inst $row {
        set cells [pin_neighbours $inst $outer_ports]
        dict set own [$inst getName] $cells
        set strip [dict merge $strip $cells]
    }
    foreach inst [[block] getInsts] {
        foreach pattern $other_cells {
            if {[string match $pattern [$inst getName]]} { dict set strip [$inst getName] 1 }
        }
    }
    set strip [grow_cluster $strip]
    set gaps [lrepeat [expr {[llength $row] - 1}] 0]
    set last [expr {[llength $row] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set inst [lindex $row $index]
        set crossing [crossing_nets [dict get $own [$inst getName]] $strip]
        set sides {}
        if {$index > 0} { lappend sides [expr {$index - 1}] }
        if {$index < $last} { lappend sides $index }
        foreach gap $sides {
            lset gaps $gap [expr {[lindex $gaps $gap] + double($crossing) / [llength $sides]}]
        }
        if {$index > 0} {
            lset gaps [expr {$index - 1}] [expr {[lindex $gaps [expr {$index - 1}]] + [side_pin_count $inst $orient W]}]
        }
        if {$index < $last} {
            lset gaps $index [expr {[lindex $gaps $index] + [side_pin_count $inst $orient E]}]
        }
    }
    set others [expr {[crossing_nets $strip $strip] - [tcl::mathop::+ {*}[lmap {name cells} $own { crossing_nets $cells $strip }]]}]
    set others [expr {max(0, $others) + [llength $other_ports]}]
    set middle [expr {[llength $gaps] / 2}]
    lset gaps $middle [expr {[lindex $gaps $middle] + $others}]
    return $gaps
}

proc end_margin {inst orient side} {
    if {[side_pin_count $inst $orient $side] > 0} { return $::env(HALO_PIN) }
    return 0.0
}

proc row_width {row orient} {
    return [tcl::mathop::+ {*}[lmap inst $row { lindex [macro_size $inst $orient] 0 }]]
}

# width that the candidate needs
proc required_width {} {
    global south_row north_row middle_row row_orient gap_nets
    set tracks $::env(TRACKS_PER_UM)
    set south_ports [concat [bus_bits scan_in*] [bus_bits scan_out*] core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode]
    set outer {^(din0|dout0|addr0|wmask0|csb0|web0)}
    dict set gap_nets south [row_gap_nets $south_row [dict get $row_orient south] $outer $::env(SOUTH_LOGIC) $south_ports]
    dict set gap_nets north [row_gap_nets $north_row [dict get $row_orient north] $outer {} $::env(NORTH_PINS)]
    set widths {}
    foreach name {south north} row [list $south_row $north_row] {
        set orient [dict get $row_orient $name]
        set gaps [lmap nets [dict get $gap_nets $name] { expr {$nets / $tracks} }]
        set width [expr {[row_width $row $orient] + [tcl::mathop::+ {*}$gaps] \
            + [end_margin [lindex $row 0] $orient W] + [end_margin [lindex $row end] $orient E]}]
        puts [format "floorplan: %s row gaps need %s um (nets %s), row %.1f um" $name \
            [lmap gap $gaps { format %.1f $gap }] [lmap nets [dict get $gap_nets $name] { format %.0f $nets }] $width]
        lappend widths $width
    }
    set middle_width [expr {[row_width $middle_row [dict get $row_orient middle]] + 8 * $::env(HALO_PIN)}]
    return [tcl::mathfunc::max {*}$widths $middle_width]
}

# top edge of a macro on the routing grid rule, in die coordinates
proc grid_top {top direction} {
    set step $::env(MACRO_GRID)
    set offset $::env(MACRO_GRID_OFFSET)
    set count [expr {($top - $offset) / $step}]
    set count [expr {$direction eq "up" ? ceil($count - 1e-6) : ($direction eq "down" ? floor($count + 1e-6) : round($count))}]
    return [expr {$count * $step + $offset}]
}

proc place_row {row orient x0 x1 gaps mode level} {
    set widths [lmap inst $row { lindex [macro_size $inst $orient] 0 }]
    set spare [expr {($x1 - $x0) - [tcl::mathop::+ {*}$widths] - [tcl::mathop::+ {*}$gaps]}]
    if {$spare < -0.01} { error "row of [llength $row] macros does not fit: short by [expr {-$spare}] um" }
    set extra [expr {$spare / [llength $gaps]}]
    set x $x0
    set placed {}
    foreach inst $row width $widths gap [concat $gaps 0] {
        set height [lindex [macro_size $inst $orient] 1]
        switch $mode {
            up { set y [expr {[grid_top [expr {$level + $height}] up] - $height}] }
            down { set y [expr {[grid_top $level down] - $height}] }
            near { set y [expr {[grid_top [expr {$level + $height / 2}] near] - $height}] }
        }
        set x [expr {round($x / 0.46) * 0.46}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        lappend placed [list $inst $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set x [expr {$x + $width + $gap + $extra}]
    }
    return $placed
}

# places the macros in the core (cx0 cy0 cx1 cy1) with the rev B top at top_b
proc place_candidate {cx0 cy0 cx1 cy1 top_b} {
    global south_row north_row middle_row row_orient gap_nets channels pin_band clock_x
    set tracks $::env(TRACKS_PER_UM)
    set halo $::env(HALO_PIN)

    # south row, port 0 toward the south strip
    set orient [dict get $row_orient south]
    set gaps [lmap nets [dict get $gap_nets south] { expr {$nets / $tracks} }]
    set bottom [expr {$cy0 + $::env(STRIP_SOUTH) + $halo}]
    set south [place_row $south_row $orient \
        [expr {$cx0 + [end_margin [lindex $south_row 0] $orient W]}] \
        [expr {$cx1 - [end_margin [lindex $south_row end] $orient E]}] $gaps up $bottom]

    # north row below the rev B outline, port 0 toward the north strip
    set orient [dict get $row_orient north]
    set gaps [lmap nets [dict get $gap_nets north] { expr {$nets / $tracks} }]
    set top [expr {$top_b - $::env(STRIP_NORTH) - $halo}]
    set north [place_row $north_row $orient \
        [expr {$cx0 + [end_margin [lindex $north_row 0] $orient W]}] \
        [expr {$cx1 - [end_margin [lindex $north_row end] $orient E]}] $gaps down $top]

    # middle band: bank 3, bank 4 and the rescale table centred between the rows
    set band_low [expr {[tcl::mathfunc::max {*}[lmap box $south { lindex $box 4 }]] + $halo}]
    set band_high [expr {[tcl::mathfunc::min {*}[lmap box $north { lindex $box 2 }]] - $halo}]
    set centre [expr {($band_low + $band_high) / 2}]
    set orient [dict get $row_orient middle]
    set widths [lmap inst $middle_row { lindex [macro_size $inst $orient] 0 }]
    set space [expr {(($cx1 - $cx0) - [tcl::mathop::+ {*}$widths]) / ([llength $middle_row] + 1)}]
    set middle [place_row $middle_row $orient [expr {$cx0 + $space}] [expr {$cx1 - $space}] \
        [lrepeat [expr {[llength $middle_row] - 1}] $space] near $centre]

    # channels between neighbours of one row
    set channels {}
    foreach row [list $south $north] {
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            lappend channels [list [lindex $left 3] [expr {min([lindex $left 2], [lindex $right 2])}] \
                [lindex $right 1] [expr {max([lindex $left 4], [lindex $right 4])}]]
        }
    }

    # west and east pins in the middle band; clocks and resets under the widest south gap
    set pin_band [list $band_low $band_high]
    set widest [lindex [lsort -real -decreasing -index 0 [lmap left [lrange $south 0 end-1] right [lrange $south 1 end] {
        list [expr {[lindex $right 1] - [lindex $left 3]}] [expr {([lindex $right 1] + [lindex $left 3]) / 2}] }]] 0]
    set clock_x [lindex $widest 1]
    return [concat $south $middle $north]
}
