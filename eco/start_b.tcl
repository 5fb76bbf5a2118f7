# Rev B's start netlist after the output FIFO ECO: rev A's netlist with its scan chains (the
# netlist that release 1.2's rev B is laid out from) with rev A's ECO applied as logic alone.
# The patch of eco/netlist_patch.py against that netlist copies the same cones of the patched
# netlist, splits the same endpoints on bin_ready and adds the 17th entry and its clock gate;
# rev A's scan insertions (eco/scan_plan.py) give the chain order of rev A after the ECO. No
# clock tree, buffer or size of rev A's layout comes in: rev B's flow makes its own.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source flow/lib.tcl
set db [ord::get_db]

set before_cells [dict create]
foreach inst [[block] getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
}
set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# The database keeps the brackets of escaped names escaped, and new cells and nets follow.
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
        error "start_b: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "start_b: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "start_b: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set created 0
proc eco_gate {name master pins} {
    set inst [odb::dbInst_create [block] [$::db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} {
        error "start_b: cannot create $name of $master"
    }
    foreach {pin net} $pins {
        attach $inst $pin [net_of $net]
    }
    incr ::created
}

# A new register or clock gate takes its template's master (a scan flop) and scan enable. Its
# clock is the template's clock net, or the new clock gate's output where the patch names it.
proc eco_state {name master template pins} {
    set like [find_inst $template]
    set inst [odb::dbInst_create [block] [$like getMaster] [db_name $name]]
    foreach {pin net} $pins {
        if {[string match clock:* $net]} {
            set clock [string range $net 6 end]
            if {[string match eco_n_* $clock]} {
                attach $inst $pin [net_of $clock]
            } else {
                attach $inst $pin [pin_net $like $pin]
            }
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
    incr ::created
}

# places belong to the layout: rev B's placement is seeded from rev A's after the ECO
proc eco_pin {name x y} {}
proc eco_place {name x y} {}

set reconnected 0
proc eco_connect {name pin net} {
    attach [find_inst $name] $pin [net_of $net]
    incr ::reconnected
}

source $::env(ECO_PATCH)
puts "start_b: $created cells created, $reconnected pins reconnected"

# scan: new flops between a chain flop and the one after it, as in rev A
set scan_inserted 0
proc eco_scan {host after names} {
    if {[string match port:* $after]} {
        error "start_b: $host ends its chain"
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
puts "start_b: $scan_inserted flops stitched into the chains"

# dead gates: logic that no longer drives a load or a port
proc is_sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return 0 }
    if {[regexp {__(s?df|s?edf|sdlclkp|dlclkp|tap|fill|decap|diode)} $master]} { return 0 }
    return 1
}
set removed 0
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
        } else {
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
    odb::dbInst_destroy $driver
    incr removed
}
set empty_nets 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "start_b: $removed cells removed, $empty_nets nets left empty"

# every input of a new cell is connected, and every net that the edit touched has one driver
set faults 0
foreach inst [[block] getInsts] {
    if {[dict exists $before_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "start_b: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr faults
        }
    }
}
foreach net [[block] getNets] {
    if {![dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    if {$drivers != 1} {
        puts "start_b: net [$net getName] has $drivers drivers"
        incr faults
    }
}
if {$faults} {
    error "start_b: $faults connection faults"
}

set cells 0
set flops 0
foreach inst [[block] getInsts] {
    incr cells
    if {[string match *__sdf* [[$inst getMaster] getName]]} { incr flops }
}
puts "start_b: $cells cells, $flops scan flops"
write_verilog $::env(NETLIST_OUT)
