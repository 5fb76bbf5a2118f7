# pins

set die [[block] getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
lassign $pin_band band_centre band_low band_high

# west and east: the feedthrough centred on the band, each raw bit at the height of its west twin
set raw_in [concat [bus_bits raw_in_data*] raw_in_valid]
set raw_out [concat [bus_bits raw_out_data*] raw_out_valid]
set count_stream [concat [bus_bits cnt_data*] cnt_valid cnt_ready]
set bin_stream [concat [bus_bits bin_data*] bin_valid bin_last bin_ready]

set pitch $::env(PIN_PITCH)
set rows [expr {[llength $raw_in] + 4 + max([llength $bin_stream], [llength $count_stream])}]
set top [expr {$band_centre + ($rows - 1) * $pitch / 2}]

# The feedthrough can instead run at the top of rev B's passage, where it passes the table
# column above the lower stack without a turn.
if {$::env(PIN_BAND_ALIGN) eq "top"} {
    set top [expr {$band_high - $::env(PIN_BAND_MARGIN)}]
}
place_pin_row $raw_in met3 W 0.6 $top -$pitch
place_pin_row $raw_out met3 E [expr {$die_width - 0.6}] $top -$pitch

set below [expr {$top - ([llength $raw_in] + 4) * $pitch}]
place_pin_row $bin_stream met3 E [expr {$die_width - 0.6}] $below -$pitch
place_pin_row $count_stream met3 W 0.6 $below -$pitch
set bottom [expr {$below - ([llength $bin_stream] - 1) * $pitch}]
if {$top > $band_high || $bottom < $band_low} {
    error [format "west and east pins span %.1f to %.1f um, outside %.1f to %.1f" $bottom $top $band_low $band_high]
}
puts [format "pins: west and east from %.1f to %.1f um at %.2f um" $bottom $top $pitch]

# south: clocks and resets at the centre, AXI and test pins to either side
set clocks {core_rst_n core_clk cfg_clk cfg_rst_n}
set south {}
foreach pattern {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq} {
    lappend south {*}[bus_bits $pattern]
}
lappend south {*}[concat scan_en test_mode [bus_bits scan_in*] [bus_bits scan_out*]]
set spacing $::env(SOUTH_PIN_PITCH)
set half [expr {[llength $south] / 2}]
if {[info exists south_spans]} {
    # A candidate whose south centre is a macro gives the channel mouths instead. The pins
    # fill them in order, each mouth its share by width, and the clocks and resets go to the
    # mouth nearest the centre.
    set widths [lmap span $south_spans { expr {[lindex $span 1] - [lindex $span 0]} }]
    set total [tcl::mathop::+ {*}$widths]
    set nearest [lindex [lsort -real -index 1 [lmap span $south_spans index [lsearch -all $south_spans *] {
        list $index [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2 - $clock_x)}] }]] 0 0]
    set first 0
    foreach span $south_spans width $widths index [lsearch -all $south_spans *] {
        set count [expr {$index == [llength $south_spans] - 1 ? [llength $south] - $first : int(round([llength $south] * $width / $total))}]
        set names [lrange $south $first [expr {$first + $count - 1}]]
        incr first $count
        if {$index == $nearest} {
            lappend names {*}$clocks
        }
        lassign $span x1 x2
        set width [expr {([llength $names] - 1) * $spacing}]
        if {$width > $x2 - $x1 - 4.0} {
            error [format "pins: %d south pins need %.1f um, the mouth from %.1f to %.1f um is narrower" \
                [llength $names] $width $x1 $x2]
        }
        place_pin_row $names met2 S 0.6 [expr {($x1 + $x2 - $width) / 2}] $spacing
    }
} else {
    set span [expr {([llength $south] + [llength $clocks] + 2) * $spacing}]
    set start [expr {$clock_x - $span / 2}]
    place_pin_row [lrange $south 0 [expr {$half - 1}]] met2 S 0.6 $start $spacing
    set start [expr {$start + ($half + 1) * $spacing}]
    place_pin_row $clocks met2 S 0.6 $start $spacing
    set start [expr {$start + ([llength $clocks] + 1) * $spacing}]
    place_pin_row [lrange $south $half end] met2 S 0.6 $start $spacing
}

# north: strobes at fixed offsets from the west edge
foreach name $::env(NORTH_PINS) offset $::env(NORTH_PIN_OFFSETS) {
    place_pin -pin_name $name -layer met2 -location [list [track_x met2 $offset] [expr {$die_height - 0.6}]] -pin_size {0.3 1.2}
}
