# SRAM read registers, and write registers where PIN_REGISTERS names them, at their pins
#
# The macros give read data after the falling edge, so each read register has half a cycle,
# and the data pins may drive only a short wire. Global placement pulls these registers
# towards the lanes, so each one is moved beside its pin, just outside the pin halo, and
# held there (FIRM) through the rest of global placement. Legalization then finds it a site.

set pin_registers {}
foreach inst [all_macros] {
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![is_signal_net $net]} continue
        if {[string match dout* $pin]} {
            set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
            set register [[lindex $loads 0] getInst]
        } elseif {"write" in $::env(PIN_REGISTERS) && ([string match din* $pin] || [string match wmask* $pin])} {
            # A write register that drives the pin alone stands there too, so that the long
            # wire from the lane is its input and not the SRAM pin's net.
            set others [lmap other [$net getITerms] { expr {$other ne $iterm ? $other : [continue]} }]
            if {[llength $others] != 1 || [[[lindex $others 0] getMTerm] getName] ne "Q"} continue
            set register [[lindex $others 0] getInst]
        } else {
            continue
        }

        lassign [$iterm getAvgXY] found px py
        set px [um $px]
        set py [um $py]
        set width [um [[$register getMaster] getWidth]]
        set height [um [[$register getMaster] getHeight]]
        set reach [expr {$::env(HALO_PIN) + 1.0}]
        set side [lindex [lsort -real -index 1 [list [list W [expr {$px - $x1}]] [list E [expr {$x2 - $px}]] \
            [list S [expr {$py - $y1}]] [list N [expr {$y2 - $py}]]]] 0 0]
        switch $side {
            W { set x [expr {$x1 - $reach - $width}]; set y [expr {$py - $height / 2}] }
            E { set x [expr {$x2 + $reach}]; set y [expr {$py - $height / 2}] }
            S { set x [expr {$px - $width / 2}]; set y [expr {$y1 - $reach - $height}] }
            N { set x [expr {$px - $width / 2}]; set y [expr {$y2 + $reach}] }
        }
        $register setLocation [to_dbu $x] [to_dbu $y]
        $register setPlacementStatus FIRM
        lappend pin_registers $register
    }
}
puts "pin registers: [llength $pin_registers] SRAM registers moved beside their pins"
