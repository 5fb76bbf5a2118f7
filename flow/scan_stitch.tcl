# scan chains by location: one clock domain a chain, serpentine through vertical strips,
# each chain starting and ending near the south edge where its ports are

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc is_sync_first_stage {inst} {
    if {[string match $::env(SCAN_SYNC_PATTERN) [$inst getName]]} { return 1 }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order of flops for count chains: strips by x, up the west half of a strip and down the east half
proc chain_order {flops count} {
    set placed [lmap inst $flops { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [lmap entry [concat $up $down] { lindex $entry 0 }]
        # no chain ends on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [is_sync_first_stage [lindex $order $end]]} { incr end -1 }
        if {$end < [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
        }
        lappend chains $order
    }
    return $chains
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Q_N] }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# the RTL ties scan outputs low, through a buffer or straight from a tie cell
proc drive_port {port net} {
    set bterm [[block] findBTerm $port]
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [llength [$inst getITerms]] <= 4} {
            $input disconnect
            $input connect $net
            return
        }
    }
    $bterm disconnect
    $bterm connect $net
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match *conb* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}

# domains
set domains {core_clk {} cfg_clk {}}
foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} { error "scan: [$inst getName] is clocked from '$root'" }
    dict lappend domains $root $inst
}

# chains: core_clk takes the first ports, cfg_clk the last
set chains [chain_order [dict get $domains core_clk] $::env(SCAN_CHAINS_CORE)]
lappend chains {*}[chain_order [dict get $domains cfg_clk] $::env(SCAN_CHAINS_CFG)]
set index 0
foreach chain $chains {
    set source [[[block] findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        set source [output_net $inst]
    }
    drive_port "scan_out\[$index\]" $source
    puts [format "scan: chain %2d on %s, %d flops" $index [expr {$index < $::env(SCAN_CHAINS_CORE) ? "core_clk" : "cfg_clk"}] [llength $chain]]
    incr index
}
