# power grid: met1 rails, met4 straps between macros, met5 straps over the whole block

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The met5 straps run out to the die edge, so the block is fed where they cross the west and east edges.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(STRAP4_WIDTH) -pitch $::env(STRAP4_PITCH) -offset [expr {$::env(STRAP4_PITCH) / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $::env(STRAP5_WIDTH) -pitch $::env(STRAP5_PITCH) -offset [expr {$::env(STRAP5_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM supply pins (met4) join the met5 straps that cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

# Turned SRAMs have their met4 supply bars along the met5 straps, which pdngen does not join;
# the columns candidate leaves them off the grid for now.
foreach inst [all_macros] {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        puts "pdn: [$inst getName] is turned and not joined to the grid"
    }
}

pdngen
