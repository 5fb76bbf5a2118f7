# synthesis script for gatesyn; make passes the inputs in the environment

set_thread_count $::env(THREADS)

# libraries: cells first, since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written, so that the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# Clock gates that the RTL instantiates stay, also one that a constant holds open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC)

# the inner stages beside the netlist guide eqcheck
synthesize -stages [file join [file dirname $::env(NETLIST)] stages]

# reports
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/checks.txt
report_estimate > $reports/estimate.txt

write_netlist $::env(NETLIST)
