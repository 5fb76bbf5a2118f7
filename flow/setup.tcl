# libraries, design and constraints

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The clock tree and routing stages time both corners. The SRAMs have a typical view
# only, and it stands in at both.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $::env([string toupper $corner]_LIB)
        foreach lib $::env(MACRO_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}

if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DB_IN)]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
set_dont_use $::env(DONT_USE_CELLS)

source flow/lib.tcl
source $::env(PNR_HOOKS)
