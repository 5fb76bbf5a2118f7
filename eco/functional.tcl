# Functional ECO on a routed database: the patch of eco/netlist_patch.py, the new flops on a
# copy of their template entry's clock branch, the scan insertions of eco/scan_plan.py, then
# placement of the new cells alone and an incremental route of the nets they touch, which holds
# the other nets' wires where the router allows (ECO_WIRE_HOOKS, tools/eco_hold_wires.tcl).

source flow/setup.tcl
source $::env(ECO_WIRE_HOOKS)
set db [ord::get_db]

# the cells and nets as routed
set before_cells [dict create]
foreach inst [[block] getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
remove_fillers
foreach layer {met1 met2 met3 met4} adjustment $::env(ECO_ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# edits
set new_insts {}
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# The database keeps the brackets of the netlist's escaped names escaped, and new cells and
# nets must follow, or the timer pairs their pins with the wrong names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc net_of {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [db_name $name]]
    }
    touch $net
    return $net
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc eco_gate {name master pins} {
    set inst [odb::dbInst_create [block] [$::db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    foreach {pin net} $pins {
        attach $inst $pin [net_of $net]
    }
    lappend ::new_insts $inst
}

# A new register copies its template's master and its scan enable. A flop under a new clock
# gate takes the copy of its template's leaf clock net, which eco_clock_branch makes.
set new_state {}
proc eco_state {name master template pins} {
    set like [find_inst $template]
    set inst [odb::dbInst_create [block] [$like getMaster] [db_name $name]]
    foreach {pin net} $pins {
        if {[string match clock:* $net]} {
            dict set ::new_clock $name [string range $net 6 end]
            continue
        }
        if {$pin eq "SCE"} {
            attach $inst SCE [pin_net $like SCE]
            continue
        }
        attach $inst $pin [net_of $net]
    }
    if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] eq "NULL"} {
        attach $inst SCE [pin_net $like SCE]
    }
    lappend ::new_insts $inst
    lappend ::new_state [list $inst $like]
}

set pinned {}
proc eco_pin {name x y} {
    lappend ::pinned [list $name $x $y]
}

proc eco_place {name x y} {
    set inst [find_inst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set reconnected 0
set eco_pins {}
proc eco_connect {name pin net} {
    set inst [find_inst $name]
    attach $inst $pin [net_of $net]
    lappend ::eco_pins [$inst findITerm $pin]
    incr ::reconnected
}

set new_clock [dict create]
source $::env(ECO_PATCH)
puts "eco: [llength $new_insts] cells created, $reconnected pins reconnected"

# clock: each new clock gate hangs on its template gate's clock net, and its branch copies the
# template's buffers, so that the new flops see the same tree as their neighbours
set clock_cells {}
proc copy_name {name} {
    return "eco_$name"
}
foreach entry $new_state {
    lassign $entry inst like
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    attach $inst CLK [pin_net $like CLK]
    set root [pin_net $like GCLK]
    set copy [pin_net $inst GCLK]
    set branch [dict create [$root getName] $copy]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {__(clkbuf|clkinv|buf|inv)_} [[$buffer getMaster] getName]]} continue
            set out_pin ""
            foreach pin [$buffer getITerms] {
                if {[$pin isOutputSignal]} { set out_pin [[$pin getMTerm] getName] }
            }
            set output [pin_net $buffer $out_pin]
            set twin [odb::dbInst_create [block] [$buffer getMaster] [copy_name [$buffer getName]]]
            attach $twin [[$iterm getMTerm] getName] [dict get $branch [$net getName]]
            set twin_net [net_of [copy_name [$output getName]]]
            $twin_net setSigType CLOCK
            attach $twin $out_pin $twin_net
            lassign [$buffer getLocation] x y
            $twin setLocation $x $y
            $twin setPlacementStatus PLACED
            lappend clock_cells $twin
            dict set branch [$output getName] $twin_net
            lappend queue $output
        }
    }
    $copy setSigType CLOCK
    lassign [$like getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set ::branch_of([string map {\\ {}} [$inst getName]]) $branch
    puts "eco: [$inst getName] on [[pin_net $like CLK] getName], [expr {[dict size $branch] - 1}] buffers copied"
}
foreach entry $new_state {
    lassign $entry inst like
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set leaf [pin_net $like CLK]
    set gate_net ""
    set plain [string map {\\ {}} [$inst getName]]
    if {[dict exists $new_clock $plain]} {
        set gate_net [dict get $new_clock $plain]
    }
    set joined 0
    foreach gate [array names ::branch_of] {
        if {"eco_n_${gate}_GCLK" eq $gate_net && [dict exists $::branch_of($gate) [$leaf getName]]} {
            attach $inst CLK [dict get $::branch_of($gate) [$leaf getName]]
            set joined 1
        }
    }
    if {!$joined} {
        if {[string match eco_n_* $gate_net]} {
            error "eco: [$inst getName] belongs under $gate_net, but no copied branch holds [$leaf getName]"
        }
        attach $inst CLK $leaf
    }
    lassign [$like getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set new_insts [concat $new_insts $clock_cells]

# scan: new flops between a chain flop and the one after it
set scan_inserted 0
proc eco_scan {host after names} {
    if {[string match port:* $after]} {
        error "eco: $host ends its chain"
    }
    set next [find_inst $after]
    set feed [pin_net $next SCD]
    foreach name $names {
        set inst [find_inst $name]
        attach $inst SCD $feed
        set feed [pin_net $inst Q]
        incr ::scan_inserted
    }
    attach $next SCD $feed
}
source $::env(ECO_SCAN)
puts "eco: $scan_inserted flops stitched into the chains"

# dead gates: logic, buffers and their diodes that no longer drive a load
proc is_load {iterm} {
    return [expr {![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]}]
}
proc is_sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return 0 }
    if {[regexp {__(s?df|s?edf|sdlclkp|dlclkp|tap|fill|decap|diode)} $master]} { return 0 }
    if {[string match *clkbuf* $master] && [string match clkbuf_* [$inst getName]]} { return 0 }
    return 1
}
set removed {}
set work [dict keys $touched]
while {[llength $work]} {
    set work [lassign $work name]
    set net [[block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set live 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[is_load $iterm]} {
            set live 1
            break
        }
    }
    if {$live || $driver eq "" || ![is_sweepable $driver]} continue
    set others 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set others 1
        }
    }
    if {$others} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && $input ne $net} {
            touch $input
            lappend work [$input getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
}
set removed_diodes 0
foreach inst [[block] getInsts] {
    if {![string match *diode* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net eq "NULL"} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven && ![llength [$net getBTerms]]} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        incr removed_diodes
    }
}
set empty_nets 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "eco: [llength $removed] cells removed ($removed_diodes diodes), $empty_nets nets left empty"

# the sweep may take new gates too, whose outputs nothing reads
set new_insts [lmap inst [[block] getInsts] {
    expr {[dict exists $before_cells [$inst getName]] ? [continue] : $inst}
}]

# A new gate starts at the centre of the cells it connects, in a few passes so that gates
# that connect only to other new gates follow them.
proc centre {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![is_signal_net $net]} continue
        set others [$net getITerms]
        if {[llength $others] > 30} {
            set others [lmap other $others { expr {[$other isOutputSignal] ? $other : [continue]} }]
        }
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            lassign [$cell getLocation] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
set placed [dict create]
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED COVER}} {
        dict set placed [$inst getName] 1
    }
}
set gates [lmap inst $new_insts { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $gates {
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set spot [centre $inst $placed]
        if {$spot eq {}} continue
        $inst setLocation {*}$spot
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}

# The new cells are then spread by the global placer, every routed cell fixed, so that the
# new cones get short wires without piling up where their loads meet. The new registers, the
# new clock gate and the copy of its clock branch stay on their templates' places, so that
# the branch keeps the template's wire lengths; the legalizer puts each beside its template.
set fixed {}
foreach inst [[block] getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
set on_templates $clock_cells
foreach entry $new_state {
    lappend on_templates [lindex $entry 0]
}
foreach inst $on_templates {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
}
puts "eco: [llength $on_templates] registers, clock gates and clock buffers held on their templates' places"

# A new cell that the patch names into a unit with a placement region (flow/macros_tiles.tcl)
# joins the region's group before it is placed: the placer keeps every other cell out of a
# region, and release 1.4's first edit left 291 of the sequencer's new gates in a 60 um strip
# along its region's west edge, at the table column's mouth (run 209).
set unit_regions {u_seq sequencer u_csr csr}
set unit_joined 0
foreach inst $new_insts {
    if {![regexp {^(u_[a-z]+)\.} [$inst getName] -> unit] || ![dict exists $unit_regions $unit]} continue
    foreach region [[block] getRegions] {
        if {[$region getName] ne [dict get $unit_regions $unit]} continue
        set group [lindex [$region getGroups] 0]
        if {$group ne "" && $group ne "NULL" && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr unit_joined
        }
    }
}
puts "eco: $unit_joined new cells join their unit's region"
global_placement -incremental -routability_driven -density $::env(ECO_PLACE_DENSITY)
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# The muxes on the late port go back beside the endpoints they drive, so that the port's path
# ends in a short wire.
foreach entry $pinned {
    lassign $entry name x y
    set inst [find_inst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# A new cell whose start lies in a placement region joins the region's group, since the
# legalizer keeps other cells out of it.
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    foreach region [[block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set group [lindex [$region getGroups] 0]
                if {$group ne "" && $group ne "NULL" && [$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                }
            }
        }
    }
}

# The new cones come from synthesis unbuffered. Their nets are buffered and their cells sized
# on placement estimates, with every other net and cell held as routed.
estimate_parasitics -placement
set held_nets 0
foreach net [[block] getNets] {
    if {![dict exists $touched [$net getName]] && [is_signal_net $net]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
foreach inst [[block] getInsts] {
    if {[dict exists $before_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_design

# Synthesis timed the new cones with ideal clocks, but the clock gates they feed sit early in
# the tree, and bin_ready reaches them with about 2 ns to spare. Setup is repaired here, on
# the tree and placement estimates with the layout stages' margin, before anything is routed.
set_propagated_clock [all_clocks]
foreach inst [[block] getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# Only the patched endpoints are repaired: the routed paths elsewhere read worse on placement
# estimates than at sign-off, and the repair would stop on them.
foreach entry $new_state {
    foreach pin {D DE GATE} {
        set iterm [[lindex $entry 0] findITerm $pin]
        if {$iterm ne "NULL"} {
            lappend eco_pins $iterm
        }
    }
}
set patched [dict create]
foreach iterm $eco_pins {
    dict set patched "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set others {}
foreach pin [all_registers -data_pins] {
    if {![dict exists $patched [get_full_name $pin]]} {
        lappend others $pin
    }
}
set_false_path -to $others
set_false_path -to [all_outputs]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_EDIT_SETUP_MARGIN)
report_worst_slack -max -digits 3
unset_path_exceptions -to $others
unset_path_exceptions -to [all_outputs]
foreach inst [[block] getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
# repair may take cells of the copied cones out, so the new cells are counted afresh
set created [llength $new_insts]
set new_insts {}
foreach inst [[block] getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $before_cells [$inst getName]]} {
        lappend new_insts $inst
    }
}
set buffers [expr {[llength $new_insts] - $created}]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[is_signal_net [$iterm getNet]]} {
            touch [$iterm getNet]
        }
    }
}
puts "eco: repair_design and repair_timing added $buffers cells on the new nets, $held_nets nets held"

# legalize the new cells alone
foreach inst [[block] getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {600 200}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# route the touched nets again, every other wire as it was
set rerouted 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || ![is_signal_net $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
    write_db $::env(STAGE_DIR)/$::env(ECO_OUT)_groute.odb
    exit
}
set report $::env(STAGE_DIR)/$::env(ECO_OUT)_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Violations that outlast the first call: further calls start from them, with another seed
# once a call has left the count where it was.
proc violations_left {report} {
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}
set left [violations_left $report]
for {set call 2} {$left > 0 && $call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 -or_seed $call
    set left [violations_left $report]
    puts "eco: route call $call left $left violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set file [open $::env(STAGE_DIR)/$::env(ECO_OUT).cells w]
foreach name $removed {
    puts $file "removed $name"
}
foreach inst $new_insts {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
puts $file "rerouted [dict size $touched]"
close $file

write_db $::env(STAGE_DIR)/$::env(ECO_OUT).odb
write_def $::env(STAGE_DIR)/$::env(ECO_OUT).def
