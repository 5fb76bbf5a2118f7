# worst slew at the SRAM address and mask pins, one corner a session

source flow/setup.tcl
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_spef -corner $corner $::env(SPEF)

# address and mask pins of every macro
set pins {}
foreach cell [get_cells *u_sram] {
    foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        if {[string match addr* $name] || [string match wmask* $name]} {
            lappend pins $pin
        }
    }
}
if {[llength $pins] == 0} {
    error "no SRAM address or mask pin found"
}

set worst 0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts "sram pins: $corner, [llength $pins] pins, worst slew [format %.4f $worst] ns at $worst_pin"
