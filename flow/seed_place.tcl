# Rev B's placement from rev A's global placement
#
# The two outlines differ only in height. Everything below the passage stays where rev A
# has it, everything from rev A's upper bank row up moves down with that row, and the
# passage between them is pressed together in proportion. Cells keep their x.

proc seed_read_def {path} {
    set fh [open $path]
    set section ""
    set die {}
    set locations {}
    set macros {}
    while {[gets $fh line] >= 0} {
        if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^COMPONENTS } $line]} {
            set section components
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            set current $name
            set current_master $master
        }
        if {$section eq "components" && [regexp {\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
            dict set locations $current [list $x $y $orient]
            if {[string match sky130_sram_* $current_master]} {
                dict set macros $current [list $x $y $orient]
            }
        }
    }
    close $fh
    return [list $die $locations $macros]
}

# Piecewise linear map of y from rev A to rev B through knots {a b} in dbu.
proc seed_map_y {knots y} {
    set previous [lindex $knots 0]
    if {$y <= [lindex $previous 0]} {
        return $y
    }
    foreach knot [lrange $knots 1 end] {
        lassign $previous a0 b0
        lassign $knot a1 b1
        if {$y <= $a1} {
            return [expr {$b0 + ($y - $a0) * double($b1 - $b0) / ($a1 - $a0)}]
        }
        set previous $knot
    }
    lassign $previous a b
    return [expr {$y - $a + $b}]
}

proc seed_from_rev_a {def_path} {
    lassign [seed_read_def $def_path] die locations macros
    if {![llength $die] || ![dict size $locations]} {
        error "seed: $def_path has no die area or no placed components"
    }
    # Knots: the passage's south edge (the lower banks' north edge) stays, rev A's upper
    # bank row goes to rev B's, and the die's north edge to rev B's.
    set low_a {}
    set high_a {}
    set high_b {}
    foreach inst [find_macros sky130_sram_2kbyte_1rw1r_32x512_8] {
        set name [$inst getName]
        if {![dict exists $macros $name]} {
            error "seed: bank $name is not placed in $def_path"
        }
        lassign [dict get $macros $name] xa ya
        set box [$inst getBBox]
        lappend high_a $ya
        lappend high_b [$box yMin]
        lappend low_a [$box yMax]
    }
    set split [expr {([tcl::mathfunc::min {*}$high_b] + [tcl::mathfunc::max {*}$low_a]) / 2}]
    set lower_top [tcl::mathfunc::max {*}[lmap y $low_a { expr {$y < $split ? $y : [continue]} }]]
    set upper_a [tcl::mathfunc::max {*}$high_a]
    set upper_b [tcl::mathfunc::max {*}$high_b]
    set die_b [[block] getDieArea]
    set knots [list [list $lower_top $lower_top] [list $upper_a $upper_b] [list [lindex $die 3] [$die_b yMax]]]
    puts [format "seed: y map through %s um" [lmap knot $knots { format "%.2f->%.2f" [um [lindex $knot 0]] [um [lindex $knot 1]] }]]

    set moved 0
    set missing {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        set name [$inst getName]
        if {![dict exists $locations $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $locations $name] x y orient
        set y [expr {int(round([seed_map_y $knots [expr {$y + [$master getHeight] / 2.0}]] - [$master getHeight] / 2.0))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    # Timing-driven placement in rev A removed some buffers of the netlist, and those go to
    # the middle of the cells they connect. A buffer whose neighbours were all removed too
    # waits for a later pass, which counts the buffers that the passes before it placed.
    set placed_near 0
    set earlier {}
    set pending $missing
    while {[llength $pending]} {
        set left {}
        set placed_now {}
        foreach name $pending {
            set inst [[block] findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![is_signal_net $net]} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set other_name [$neighbour getName]
                    if {$neighbour eq $inst} continue
                    if {![dict exists $locations $other_name] && ![dict exists $earlier $other_name]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} {
                lappend left $name
                continue
            }
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
            lappend placed_now $name
            incr placed_near
        }
        if {[llength $left] == [llength $pending]} {
            error "seed: [lindex $left 0] and [expr {[llength $left] - 1}] more cells have no placed neighbour in $def_path"
        }
        foreach name $placed_now {
            dict set earlier $name 1
        }
        set pending $left
    }
    puts "seed: $moved cells at rev A's locations, $placed_near buffers that rev A's placement removed between their neighbours"
}

# How far incremental placement took the cells from their seeds, in um.
proc seed_report_moves {seed} {
    set moves {}
    dict for {name location} $seed {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} continue
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        lappend moves [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }
    set moves [lsort -real $moves]
    set count [llength $moves]
    puts [format "seed: %d cells moved from their seeds by %.1f um on average, %.1f um at the median, %.1f um at the 99th percentile" \
        $count [expr {[tcl::mathop::+ {*}$moves] / $count}] [lindex $moves [expr {$count / 2}]] [lindex $moves [expr {int($count * 0.99)}]]]
}
