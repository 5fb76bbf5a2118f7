# placement with ideal clocks

source flow/setup.tcl

# The flow leaves the scan enable and test mode free, so that repair also buffers the
# scan enable and sees the shift paths; sign-off holds them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Rev B may start from rev A's placement (PLACE_SEED_B): its cells at rev A's locations,
# the read registers at their pins, then legalization. Incremental global placement from
# the seeds took tile 3's accumulator slice back to the channels' north ends, so rev B
# keeps rev A's arrangement and only legalization moves its cells.
set seeded [expr {[info exists ::env(SEED_DEF)] && $::env(SEED_DEF) ne ""}]
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
if {$seeded} {
    source flow/seed_place.tcl
    seed_from_rev_a $::env(SEED_DEF)
    source flow/pin_registers.tcl
    set seed {}
    foreach inst [[block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        dict set seed [$inst getName] [$inst getLocation]
    }
    puts "scan: the netlist's chains are kept"
    write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(STAGE_DIR)/scan.v
    foreach register $pin_registers {
        $register setPlacementStatus PLACED
    }
    # Cells named by SEED_SPREAD (patterns) are spread by incremental global placement, with
    # every other cell held at its seed, as an ECO's edit spreads its new cells.
    if {[info exists ::env(SEED_SPREAD)] && $::env(SEED_SPREAD) ne ""} {
        set held {}
        set spread 0
        foreach inst [[block] getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set name [$inst getName]
            if {[llength [lmap pattern $::env(SEED_SPREAD) { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
                incr spread
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        puts "seed: $spread cells spread, [llength $held] held at their seeds"
        global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY)
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    seed_report_moves $seed
} else {
    # first spread, then the SRAM read registers to their pins, then chains by location
    global_placement -density $::env(PLACE_DENSITY)
    source flow/pin_registers.tcl

    # Rev B keeps rev A's chains, which its netlist already holds. Rev A writes its netlist
    # with the chains in for rev B.
    if {$::env(SCAN_STITCHED)} {
        puts "scan: the netlist's chains are kept"
    } else {
        source flow/scan_stitch.tcl
    }
    write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(STAGE_DIR)/scan.v

    # timing-driven placement with the chains in, routability-driven where the settings ask; the
    # read registers stay where they are and are legalized with the rest
    global_placement -timing_driven {*}$routability -incremental -density $::env(PLACE_DENSITY)
}
foreach register $pin_registers {
    $register setPlacementStatus PLACED
}
write_db $::env(STAGE_DIR)/global_place.odb
write_def $::env(STAGE_DIR)/global_place.def

# A buffer at every port that switches, then repair with ideal clocks, and again once
# legalization has moved the repeaters
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# reports
report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 3 -fields {fanout cap slew}

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
