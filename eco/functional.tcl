# Functional ECO on a routed database: the patch of eco/netlist_patch.py, the new flops on a
# copy of their template entry's clock branch, the scan insertions of eco/scan_plan.py, then
# placement of the new cells alone and an incremental route of the nets they touch.

source flow/setup.tcl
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

proc net_of {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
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
    set inst [odb::dbInst_create [block] [$::db findMaster $master] $name]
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
    set inst [odb::dbInst_create [block] [$like getMaster] $name]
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

proc eco_place {name x y} {
    set inst [find_inst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set reconnected 0
proc eco_connect {name pin net} {
    attach [find_inst $name] $pin [net_of $net]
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
            if {[$iterm isOutputSignal] || ![string match *clkbuf* [[$buffer getMaster] getName]]} continue
            set output [pin_net $buffer X]
            set twin [odb::dbInst_create [block] [$buffer getMaster] [copy_name [$buffer getName]]]
            attach $twin A [dict get $branch [$net getName]]
            set twin_net [net_of [copy_name [$output getName]]]
            $twin_net setSigType CLOCK
            attach $twin X $twin_net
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
    set ::branch_of([$inst getName]) $branch
    puts "eco: [$inst getName] on [[pin_net $like CLK] getName], [expr {[dict size $branch] - 1}] buffers copied"
}
foreach entry $new_state {
    lassign $entry inst like
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set leaf [pin_net $like CLK]
    set gate_net ""
    if {[dict exists $new_clock [$inst getName]]} {
        set gate_net [dict get $new_clock [$inst getName]]
    }
    set joined 0
    foreach gate [array names ::branch_of] {
        if {"eco_n_${gate}_GCLK" eq $gate_net && [dict exists $::branch_of($gate) [$leaf getName]]} {
            attach $inst CLK [dict get $::branch_of($gate) [$leaf getName]]
            set joined 1
        }
    }
    if {!$joined} {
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
# new cones get short wires without piling up where their loads meet.
set fixed {}
foreach inst [[block] getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY)
foreach inst $fixed {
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
                if {$group ne "" && $group ne "NULL"} {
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
foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
set known [dict create]
foreach inst $new_insts {
    dict set known [$inst getName] 1
}
set buffers 0
foreach inst [[block] getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {![dict exists $before_cells $name] && ![dict exists $known $name]} {
        lappend new_insts $inst
        incr buffers
    }
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[is_signal_net [$iterm getNet]]} {
            touch [$iterm getNet]
        }
    }
}
puts "eco: repair_design added $buffers buffers on the new nets, $held_nets nets held"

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

# Violations that outlast the first call: a second call starts from them, and the nets still
# in violation after it are taken up and routed again from their guides.
proc violation_nets {report} {
    set file [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
    close $file
    return [lmap name $names { string map {\\ {}} [string range $name 4 end] }]
}
if {[llength [violation_nets $report]]} {
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
set names [violation_nets $report]
if {[llength $names]} {
    global_route -start_incremental
    foreach name $names {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [is_signal_net $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set touched $name 1
        }
    }
    global_route -end_incremental
    puts "eco: [llength $names] nets in violation routed again"
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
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
