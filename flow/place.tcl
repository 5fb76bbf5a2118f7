# placement: a first spread for the scan stitch, then timing-driven placement, repair and legalization

source flow/setup.tcl

# The flow leaves the scan enable and test mode free, so that repair also buffers the
# scan enable and sees the shift paths; sign-off holds them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# first spread, then chains by location
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
write_db $::env(STAGE_DIR)/global_place.odb

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# reports: utilization, region density, slack with ideal clocks
report_design_area
report_region_density [density_regions] $::env(REGION_DENSITY_MAX)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
