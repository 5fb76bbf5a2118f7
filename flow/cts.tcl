# clock trees for core_clk and cfg_clk, then setup and hold repair at both corners

source flow/setup.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked
# well before the registers. Their pins come off the clock net here and join the register
# tree beside their own clock gates once it is built.
set sram_clocks {}
foreach inst [all_macros] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# Clock nets get no non-default rules, which have stopped repair and global routing of
# clock nets after the tree on sky130.
set tree_options {}
if {$::env(CLOCK_TREE_CELLS) ne ""} {
    lappend tree_options -buf_list $::env(CLOCK_TREE_CELLS)
}
if {$::env(CLOCK_LEAF_SPAN) ne ""} {
    lappend tree_options -sink_clustering_max_diameter $::env(CLOCK_LEAF_SPAN)
}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
    lappend tree_options {*}$::env(CTS_TOOL_OPTIONS)
}
clock_tree_synthesis -apply_ndr none {*}$tree_options

# the clock gate of the SRAM's own wrapper nearest to the pin, as its input net and place
proc nearest_gate {iterm} {
    set sram [$iterm getInst]
    set prefix [string range [$sram getName] 0 [string last . [$sram getName]]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach inst [[block] getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        lassign [$clock getAvgXY] found gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [$clock getNet] $gx $gy]
        }
    }
    return $best
}

# Each SRAM clock pin gets a buffer of its own beside that clock gate, so that the wire to
# the macro's clock pin, which can stand at the far end of a bank, stays off the leaf that
# clocks the gate and its neighbours.
set index 0
foreach {iterm old_net} $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_gate $iterm] net gate_x gate_y
    if {$net eq "" || $net eq "NULL"} {
        set net $old_net
    } else {
        set x $gate_x
        set y $gate_y
    }
    $iterm connect $net
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [list $pin] \
        -location [list [um $x] [um $y]] -buffer_name sram_clock_$index -net_name sram_clock_$index
    incr index
    puts "cts: $pin on [$net getName] through a buffer"
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The cfg_clk tree is far shorter than the core_clk tree, so delay cells go in at its
# root until it arrives with the core_clk registers of the register interface, which
# exchange data with it.
proc crossing_latency {clock} {
    set latencies [dict get [::clock_arrival::sinks $clock] slow]
    set values [lmap {pin latency} $latencies { expr {[string match u_csr* [get_full_name $pin]] ? $latency : [continue]} }]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

estimate_parasitics -placement
set cfg_root [[[block] findBTerm cfg_clk] getNet]
lassign [[[block] findBTerm cfg_clk] getFirstPinLocation] found pin_x pin_y
set added 0
set gain 0.0
set gap [expr {[crossing_latency core_clk] - [crossing_latency cfg_clk]}]
while {$added < 40 && $gap > $gain / 2} {
    puts [format "cts: cfg_clk arrives %.3f ns before core_clk at the crossing registers" $gap]
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -net [$cfg_root getName] \
        -location [list [um $pin_x] [expr {[um $pin_y] + 20 + 3 * $added}]] -buffer_name cfg_clk_delay
    estimate_parasitics -placement
    incr added
    set before $gap
    set gap [expr {[crossing_latency core_clk] - [crossing_latency cfg_clk]}]
    set gain [expr {$before - $gap}]
}
puts [format "cts: %d delay cells at the cfg_clk root, %.3f ns left" $added $gap]
report_clock_skew
foreach clock {core_clk cfg_clk} {
    foreach corner $::env(CORNERS) {
        puts [format "cts: mean latency of %s at %s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}

# scan enable tree, slews and loads, then setup and hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
