# ECO stage after rev A's last round: one delay cell ahead of each end that still misses hold.
#
# The last round repairs hold to the rounds' -0.001 ns on the parasitics of the round before,
# and its own reroute then left one end of the new entry 15 at -0.040 ns at tt on sign-off's
# parasitics (runs 231 and 240). Aimed at 0 ns instead, the round padded 433 ends that sign-off
# passes, and one of their nets broke the slew limit (runs 233 and 234). This stage reads
# sign-off's parasitics of the last round at ss, ff and tt, and puts one cell ahead of each end
# whose hold slack is under ECO_ENDS_HOLD_MARGIN at any of them (insert_buffer -load_pins, next
# to the end's pin). Of ECO_ENDS_CELLS, shortest delay first, it keeps the first with which the
# end meets that margin at every corner and keeps ECO_ENDS_SETUP_MARGIN of setup slack. The
# new cell's nets have no parasitics until they are routed, so the driver's wire counts only
# its pins' load: its hold delay reads short and its setup delay long. The rest is the release
# flow's round (flow/eco.tcl) with its repairs turned into no-ops: the new cells are placed with
# every other cell held, their nets routed again, and the route's violations taken up.

source $::env(ECO_WIRE_HOOKS)

proc repair_design {args} {
    puts "ends: no slew or load repair in this stage"
}
proc repair_timing {args} {
    if {"-hold" in $args} {
        eco_pad_hold_ends
    }
}

# the worst slack in ns of the paths of kind (min or max) that end at the pin, at the corner
proc eco_end_slack {pin kind corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -to $pin -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc eco_slacks {pin kind} {
    return [lmap corner $::env(CORNERS) { eco_end_slack $pin $kind $corner }]
}

proc eco_format {slacks} {
    set words {}
    foreach slack $slacks {
        if {$slack eq ""} {
            lappend words none
        } else {
            lappend words [format %.4f $slack]
        }
    }
    return [join $words " "]
}

proc eco_pad_hold_ends {} {
    set margin $::env(ECO_ENDS_HOLD_MARGIN)
    set setup_margin $::env(ECO_ENDS_SETUP_MARGIN)
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # every end under the margin at any corner
    set ends {}
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
            set name [get_full_name [$path pin]]
            if {$name ni $ends} {
                lappend ends $name
            }
        }
    }
    puts "ends: [llength $ends] ends under $margin ns of hold slack at one corner or more ($::env(CORNERS))"

    set padded 0
    set short 0
    foreach name [lsort $ends] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "ends: $name is a port; no cell put ahead of it"
            incr short
            continue
        }
        set hold_before [eco_slacks $pin min]
        set setup_before [eco_slacks $pin max]
        set iterm [[ord::get_db_block] findITerm $name]
        lassign [$iterm getAvgXY] found x y
        set cells $::env(ECO_ENDS_CELLS)
        set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $name] \
                      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                      -buffer_name eco_hold_end -net_name eco_hold_end]
        set chosen ""
        foreach cell $cells {
            replace_cell $inst $cell
            set hold [eco_slacks $pin min]
            set setup [eco_slacks $pin max]
            set met 1
            foreach slack $hold {
                if {$slack ne "" && $slack < $margin} { set met 0 }
            }
            foreach slack $setup {
                if {$slack ne "" && $slack < $setup_margin} { set met 0 }
            }
            if {$met} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            # none meets both: the cell whose worst hold is best with setup kept
            set best ""
            set best_hold ""
            foreach cell $cells {
                replace_cell $inst $cell
                set worst_setup [tcl::mathfunc::min {*}[lmap s [eco_slacks $pin max] { expr {$s eq "" ? 1e9 : $s} }]]
                set worst_hold [tcl::mathfunc::min {*}[lmap s [eco_slacks $pin min] { expr {$s eq "" ? 1e9 : $s} }]]
                if {$worst_setup >= $setup_margin && ($best eq "" || $worst_hold > $best_hold)} {
                    set best $cell
                    set best_hold $worst_hold
                }
            }
            if {$best eq ""} {
                set best [lindex $cells 0]
            }
            replace_cell $inst $best
            set chosen "$best (short)"
            incr short
        }
        incr padded
        puts "ends: $name hold [eco_format $hold_before] setup [eco_format $setup_before] ns;\
              [get_full_name $inst] $chosen: hold [eco_format [eco_slacks $pin min]] setup [eco_format [eco_slacks $pin max]] ns"
    }
    puts "ends: $padded cells put ahead of ends, $short ends still under the margin or not padded"
}

source flow/eco.tcl
