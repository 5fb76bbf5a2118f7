# candidate tiles: turned banks in four two-high columns, the tables in a middle column, and
# each tile's lane and post slice in the passage between its banks

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8

# Local bank k of tile l is global bank 2 (l + LANES (k / 2)) + k mod 2.
proc bank_number {inst} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]\.u_tile\.g_bank\\?\[(\d+)\\?\]} [$inst getName] -> tile local]} {
        error "[$inst getName] is not a tile's bank"
    }
    return [expr {2 * ($tile + $::env(LANES) * ($local / 2)) + $local % 2}]
}

set banks {}
foreach inst [find_macros $bank_master] {
    lappend banks [list [bank_number $inst] $inst]
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
set twiddles [find_macros $table_master *twiddle*]
set rescale [find_macros $table_master *rescale*]
if {[llength $banks] != 8 || [llength $twiddles] != 2 || [llength $rescale] != 1} {
    error "expected 8 banks, 2 twiddle tables and 1 rescale table, found [llength $banks], [llength $twiddles] and [llength $rescale]"
}
if {$::env(LANES) != 4} {
    error "the tiles floorplan is laid out for four lanes"
}

proc place_candidate {cx0 cy0 cx1 cy1 top_b} {
    global banks twiddles rescale pin_band clock_x passage columns table_column strap_period south_spans
    lassign [macro_size [lindex $banks 0] R90] column_width column_height
    lassign [macro_size [lindex $twiddles 0] R90] turned_table_width turned_table_height
    lassign [macro_size [lindex $rescale 0] R0] table_width table_height
    set placed {}

    # x: edge channels, then the four inner gaps share what is left by COLUMN_GAP_WEIGHTS,
    # from west to east. The table column stands in the middle or at the west edge.
    set edge $::env(EDGE_CHANNEL)
    set spare [expr {$cx1 - $cx0 - 2 * $edge - 4 * $column_width - $table_width}]
    set weights $::env(COLUMN_GAP_WEIGHTS)
    set gaps [lmap weight $weights { expr {$spare * $weight / double([tcl::mathop::+ {*}$weights])} }]
    if {[tcl::mathfunc::min {*}$gaps] < 2 * $::env(HALO_PIN)} {
        error [format "core %.2f um wide leaves column gaps of %s um" [expr {$cx1 - $cx0}] $gaps]
    }
    set order [expr {$::env(TABLE_COLUMN) eq "west" ? {T A B C D} : {A B T C D}}]
    set x [expr {$cx0 + $edge}]
    set xs {}
    foreach item $order gap [concat $gaps 0] {
        if {$item eq "T"} {
            set table_x $x
            set x [expr {$x + $table_width + $gap}]
        } else {
            lappend xs $x
            set x [expr {$x + $column_width + $gap}]
        }
    }
    puts [format "floorplan: table column at the %s, column gaps %s um, edge channels %.1f um" \
        $::env(TABLE_COLUMN) [lmap gap $gaps { format %.1f $gap }] $edge]

    # y: the lower banks a strip above the south edge, the upper banks as high as this
    # revision allows while a whole number of met5 strap periods above them. Rev A's extra
    # height thus widens the passage, and the pins stay inside rev B's passage.
    set low_y [expr {$cy0 + $::env(STRIP_END)}]
    set north_strip [expr {$::env(STRIP_END) + ($::env(REV) eq "B" ? $::env(NORTH_CHANNEL_B) : 0)}]
    set span [expr {$cy1 - $north_strip - $column_height - $low_y}]
    set periods [expr {int(floor($span / $::env(STRAP5_PERIOD) + 0.5))}]
    set strap_period [expr {floor($span / $periods / 0.01) * 0.01}]
    set high_y [expr {$low_y + $periods * $strap_period}]
    set passage [list [expr {$low_y + $column_height}] $high_y]
    set passage_b [list [expr {$low_y + $column_height}] [expr {$top_b - $::env(STRIP_END) - $column_height}]]
    puts [format "floorplan: passage %.2f to %.2f um, met5 period %.2f um" {*}$passage $strap_period]

    # Columns: every bank turns its address ends towards the passage. In the column layout
    # tile l owns column l, and both of its banks turn their port 0 side towards the table
    # column. In the quadrant layout tile 2q owns the lower banks of one pair of columns and
    # tile 2q + 1 the upper ones, and the two columns of a pair face their port 0 sides.
    if {$::env(TILE_SHAPE) eq "columns"} {
        set column_banks {{0 1} {2 3} {4 5} {6 7}}
        set port0_east [expr {$::env(TABLE_COLUMN) eq "west" ? {0 0 0 0} : {1 1 0 0}}]
    } elseif {$::env(PORT0_FACING) eq "edge"} {
        # Each bank's port 0 faces the nearer core edge instead, so that the channel inside a
        # pair carries one port 0 and one port 1 side, and the edge channels the rest.
        set column_banks {{0 2} {1 3} {4 6} {5 7}}
        set port0_east {0 0 1 1}
    } else {
        set column_banks {{0 2} {1 3} {4 6} {5 7}}
        set port0_east {1 0 1 0}
    }
    set columns {}
    foreach pair $column_banks east $port0_east x $xs {
        lassign $pair lower upper
        set orients [expr {$east ? {MYR90 R90} : {R270 MXR90}}]
        lappend placed [place_at [lindex $banks $lower] $x $low_y [lindex $orients 0]]
        lappend placed [place_at [lindex $banks $upper] $x $high_y [lindex $orients 1]]
        lappend columns [list $x [expr {$x + $column_width}]]
    }

    # Tables: twiddle copy 0 at the south end, its read port facing the western tiles, and
    # copy 1 at the north end facing the eastern ones. The rescale table stands between them,
    # either centred or just above copy 0, where it leaves the upper part of the passage open
    # through the table column.
    set table_centre [expr {$table_x + $table_width / 2}]
    set turned_x [expr {$table_centre - $turned_table_width / 2}]
    set south_table_y $low_y
    set north_table_y [expr {$cy1 - $::env(STRIP_END) - $turned_table_height}]

    # Turned tables sit on the strap lattice too, so copy 1 steps down to it.
    set north_table_y [expr {$low_y + floor(($north_table_y - $low_y) / $strap_period) * $strap_period}]
    set south_orient [expr {$::env(TABLE_COLUMN) eq "west" ? "MXR90" : "R90"}]
    if {$::env(RESCALE_PLACE) eq "north"} {
        # Copy 0 alone at the south end, and copy 1 and the rescale table unturned at the north
        # end with their read ports facing down, so that the opening through the table column
        # spans the lower part of the passage instead of its upper part.
        set twiddle_y [expr {[grid_top [expr {$cy0 + $::env(RESCALE_SOUTH) + $table_height}] up] - $table_height}]
        set copy1_y [expr {[grid_top [expr {$cy1 - $::env(STRIP_END)}] down] - $table_height}]
        set rescale_y [expr {[grid_top [expr {$copy1_y - $::env(RESCALE_GAP)}] down] - $table_height}]
        lappend placed [place_at [lindex $twiddles 0] $table_x $twiddle_y R0]
        lappend placed [place_at [lindex $twiddles 1] $table_x $copy1_y MX]
        lappend placed [place_at [lindex $rescale 0] $table_x $rescale_y MX]
        set stack_top [expr {$twiddle_y + $table_height}]
        set free_high $rescale_y
    } else {
        lappend placed [place_at [lindex $twiddles 1] $turned_x $north_table_y R270]
        set free_high $north_table_y
    }
    if {$::env(RESCALE_PLACE) eq "bottom"} {
        # Both lower tables unturned: the rescale table with its write port on a south strip
        # beside the register interface, and copy 0 above it with its read port facing the
        # passage. Their facing ports share a gap of RESCALE_GAP. Unturned SRAMs keep their top
        # edges on the routing grid rule (MACRO_GRID).
        set rescale_y [expr {[grid_top [expr {$cy0 + $::env(RESCALE_SOUTH) + $table_height}] up] - $table_height}]
        set twiddle_y [expr {[grid_top [expr {$rescale_y + 2 * $table_height + $::env(RESCALE_GAP)}] up] - $table_height}]
        lappend placed [place_at [lindex $rescale 0] $table_x $rescale_y R0]
        lappend placed [place_at [lindex $twiddles 0] $table_x $twiddle_y R0]
        set stack_top [expr {$twiddle_y + $table_height}]
    } elseif {$::env(RESCALE_PLACE) ne "north"} {
        lappend placed [place_at [lindex $twiddles 0] $turned_x $south_table_y $south_orient]
        set free_low [expr {$south_table_y + $turned_table_height}]
        if {$::env(RESCALE_PLACE) eq "low"} {
            set rescale_y [expr {$free_low + $::env(RESCALE_GAP)}]
        } else {
            set rescale_y [expr {($free_low + $free_high - $table_height) / 2}]
        }
        set rescale_y [expr {[grid_top [expr {$rescale_y + $table_height}] up] - $table_height}]
        lappend placed [place_at [lindex $rescale 0] $table_x $rescale_y R0]
        set stack_top [expr {$rescale_y + $table_height}]
    }
    set table_column [list $table_x [expr {$table_x + $table_width}] $stack_top $free_high]
    puts [format "floorplan: table column open from %.1f to %.1f um" $stack_top $free_high]
    if {$::env(TABLE_COLUMN) eq "west"} {
        set south_spans [list [list [expr {$table_x + $table_width}] [lindex $columns 0 0]] \
            [list [lindex $columns 0 1] [lindex $columns 1 0]]]
    } elseif {$::env(SOUTH_MOUTHS) == 4} {
        set south_spans [list [list [lindex $columns 0 1] [lindex $columns 1 0]] [list [lindex $columns 1 1] $table_x] \
            [list [expr {$table_x + $table_width}] [lindex $columns 2 0]] [list [lindex $columns 2 1] [lindex $columns 3 0]]]
    } else {
        set south_spans [list [list [lindex $columns 1 1] $table_x] \
            [list [expr {$table_x + $table_width}] [lindex $columns 2 0]]]
    }

    # west and east pins in rev B's passage, clocks at the south centre
    # With the table column at the west edge the west pins face its gap above the rescale
    # table, so the rows start at the top of rev B's passage.
    lassign $passage_b passage_low passage_high
    set centre [expr {($passage_low + $passage_high) / 2}]
    if {$::env(TABLE_COLUMN) eq "west"} {
        set rows [expr {129 + 4 + 131}]
        set centre [expr {$passage_high - 5 - ($rows - 1) * $::env(PIN_PITCH) / 2}]
    }
    set pin_band [list $centre $passage_low $passage_high]
    set clock_x $table_centre
    return $placed
}

# Regions. In the column layout each tile holds its passage segment and the channels beside
# its column up to the next column's share, tiles 1 and 2 reaching to the table column. In
# the quadrant layout each tile holds its half of the passage and the channels of its pair
# of columns. Macros lie inside the boxes but have no rows. The register interface takes the
# south ends of the channels beside the table column, at the table ports and the south pins.
proc dict_list {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}

proc candidate_regions {cx0 cy0 cx1 cy1} {
    global columns table_column passage
    lassign $passage passage_low passage_high
    lassign $table_column table_x1 table_x2 stack_top free_high
    lassign $columns a b c d
    set west_edge [expr {$cx0 + $::env(FEEDTHROUGH_REGION_WIDTH)}]
    set east_edge [expr {$cx1 - $::env(FEEDTHROUGH_REGION_WIDTH)}]
    set csr_top [expr {$cy0 + $::env(CSR_HEIGHT)}]
    set west_csr [lindex $b 1]
    set east_csr [lindex $c 0]

    # The output FIFO takes the east end of the passage, beside the bin stream pins, so that
    # the bin stream stays local and only the western tiles' words cross the table column.
    set out_x [expr {$east_edge - $::env(OUTPUT_REGION_WIDTH)}]

    if {$::env(TABLE_COLUMN) eq "west"} {
        set table_east [expr {$table_x2}]
        set csr_box [list $table_east $cy0 [lindex $a 0] $csr_top]
        set split_ab [expr {([lindex $a 1] + [lindex $b 0]) / 2}]
        set split_bc [expr {([lindex $b 1] + [lindex $c 0]) / 2}]
        set split_cd [expr {([lindex $c 1] + [lindex $d 0]) / 2}]
        if {$::env(TILE_SHAPE) eq "columns"} {
            set tile_boxes [list \
                [list [list $table_east $csr_top [lindex $a 0] $cy1] [list [lindex $a 0] $cy0 $split_ab $cy1]] \
                [list [list $split_ab $cy0 $split_bc $cy1]] \
                [list [list $split_bc $cy0 $split_cd $cy1]] \
                [list [list $split_cd $cy0 $east_edge $cy1]]]
        } else {
            set middle [expr {($passage_low + $passage_high) / 2}]
            set tile_boxes [list \
                [list [list $table_east $csr_top [lindex $a 0] $middle] [list [lindex $a 0] $cy0 $split_bc $middle]] \
                [list [list $table_east $middle $split_bc $cy1]] \
                [list [list $split_bc $cy0 $east_edge $middle]] \
                [list [list $split_bc $middle $east_edge $cy1]]]
        }
        set csr_boxes [list $csr_box]
    } else {
        if {$::env(TILE_SHAPE) eq "columns"} {
            set split_west [expr {([lindex $a 1] + [lindex $b 0]) / 2}]
            set split_east [expr {([lindex $c 1] + [lindex $d 0]) / 2}]
            set tile_boxes [list \
                [list [list $west_edge $cy0 $split_west $cy1]] \
                [list [list $split_west $cy0 $west_csr $cy1] [list $west_csr $csr_top $table_x1 $cy1]] \
                [list [list $table_x2 $csr_top $east_csr $cy1] [list $east_csr $cy0 $split_east $cy1]] \
                [list [list $split_east $cy0 $out_x $cy1] [list $out_x $cy0 $east_edge $passage_low] \
                    [list $out_x $passage_high $east_edge $cy1]]]
        } else {
            set middle [expr {($passage_low + $passage_high) / 2}]
            set tile_boxes [list \
                [list [list $west_edge $cy0 $west_csr $middle] [list $west_csr $csr_top $table_x1 $middle]] \
                [list [list $west_edge $middle $table_x1 $cy1]] \
                [list [list $table_x2 $csr_top $east_csr $middle] [list $east_csr $cy0 $out_x $middle] \
                    [list $out_x $cy0 $east_edge $passage_low]] \
                [list [list $table_x2 $middle $out_x $cy1] [list $out_x $passage_high $east_edge $cy1]]]
        }
        # The boxes stop short of the bank columns, whose read registers stand beside their pins.
        set clear $::env(PIN_REGISTER_CLEARANCE)
        set csr_boxes [list [list [expr {$west_csr + $clear}] $cy0 $table_x1 $csr_top] \
            [list $table_x2 $cy0 [expr {$east_csr - $clear}] $csr_top]]
    }

    set members {}
    dict for {inst unit} [label_units] {
        dict lappend members $unit $inst
    }
    # In the passage mode each tile's logic but its bank wrappers is held to its own part of
    # the passage, and the wrappers' pin registers stay free to sit at their macros' pins.
    if {$::env(TILE_REGIONS) eq "passage"} {
        lassign $columns a b c d
        set middle [expr {($passage_low + $passage_high) / 2}]
        set west_split [expr {$::env(TABLE_COLUMN) eq "west" ? ([lindex $b 1] + [lindex $c 0]) / 2 : $table_x1}]
        set east_split [expr {$::env(TABLE_COLUMN) eq "west" ? $west_split : $table_x2}]
        set west_start [expr {$::env(TABLE_COLUMN) eq "west" ? $table_x2 : $west_edge}]
        if {$::env(TILE_SHAPE) eq "columns"} {
            set bounds [list $west_start [expr {([lindex $a 1] + [lindex $b 0]) / 2}] $west_split]
            lappend bounds $east_split [expr {([lindex $c 1] + [lindex $d 0]) / 2}] $east_edge
            set tile_boxes [list \
                [list [list [lindex $bounds 0] $passage_low [lindex $bounds 1] $passage_high]] \
                [list [list [lindex $bounds 1] $passage_low [lindex $bounds 2] $passage_high]] \
                [list [list [lindex $bounds 3] $passage_low [lindex $bounds 4] $passage_high]] \
                [list [list [lindex $bounds 4] $passage_low [lindex $bounds 5] $passage_high]]]
        } else {
            set tile_boxes [list \
                [list [list $west_start $passage_low $west_split $middle]] \
                [list [list $west_start $middle $west_split $passage_high]] \
                [list [list $east_split $passage_low $east_edge $middle]] \
                [list [list $east_split $middle $east_edge $passage_high]]]
        }
    }
    if {$::env(TILE_REGIONS) ne "none"} {
        foreach boxes $tile_boxes tile {0 1 2 3} {
            set count [add_region_boxes tile$tile $boxes [dict_list $members tile$tile]]
            puts "regions: tile$tile holds $count cells"
        }
    }
    set count [add_region_boxes csr $csr_boxes [dict_list $members interface]]
    puts "regions: csr holds $count cells"
    if {$::env(OUTPUT_REGION_WIDTH) > 0} {
        set count [add_region_boxes output [list [list $out_x $passage_low $east_edge $passage_high]] [dict_list $members output]]
        puts "regions: output holds $count cells"
    }

    # Where the passage crosses the channels beside the table column, every net that passes
    # the table column turns. Soft blockages keep global placement out, so that the turns
    # keep their tracks, and still let legalization use the rows with their taps.
    if {$::env(CROSSING_KEEPOUT) > 0 && $::env(TABLE_COLUMN) eq "middle"} {
        set margin $::env(CROSSING_KEEPOUT)
        foreach {x1 x2} [list $west_csr $table_x1 $table_x2 $east_csr] {
            add_blockage $x1 [expr {$passage_low - $margin}] $x2 [expr {$passage_high + $margin}] 1
        }
        add_blockage $table_x1 $stack_top $table_x2 [expr {$stack_top + $margin}] 1
        puts "regions: soft blockages where the passage crosses the channels beside the table column"
    }

    # Each channel between the columns turns its wires into the passage at its mouth, where
    # the passage's own traffic also runs. Soft blockages keep global placement out of the
    # last MOUTH_KEEPOUT um of every channel, so that the turns find their tracks.
    if {$::env(MOUTH_KEEPOUT) > 0} {
        set depth $::env(MOUTH_KEEPOUT)
        set edges [list $cx0]
        foreach column [lsort -real -index 0 [concat $columns [list [list $table_x1 $table_x2]]]] {
            lappend edges {*}$column
        }
        lappend edges $cx1
        foreach {x1 x2} $edges {
            add_blockage $x1 [expr {$passage_low - $depth}] $x2 $passage_low 1
            add_blockage $x1 $passage_high $x2 [expr {$passage_high + $depth}] 1
        }
        puts "regions: soft blockages $depth um deep at the mouths of [expr {[llength $edges] / 2}] channels"
    }

    # Rev B's tiles reach further up the channels. Logic at the north end of a channel that
    # talks to the next channel can only cross over the banks' north ends, which carry few
    # tracks, so global placement keeps out of the channels' last NORTH_KEEPOUT_B um.
    if {$::env(REV) eq "B" && $::env(NORTH_KEEPOUT_B) > 0} {
        set depth $::env(NORTH_KEEPOUT_B)
        set banks_top [expr {$passage_high + [lindex [macro_size [lindex $::banks 0] R90] 1]}]
        set edges [list $cx0]
        foreach column $columns { lappend edges {*}$column }
        lappend edges $cx1
        foreach {x1 x2} $edges {
            add_blockage $x1 [expr {$banks_top - $depth}] $x2 $cy1 1
        }
        puts "regions: soft blockages over the last $depth um of the channels beside the upper banks"
    }

    # the sequencer in the table column above the lower tables and copy 0's read registers, at
    # the centre of the tiles
    set low [expr {$stack_top + max($::env(CROSSING_KEEPOUT), $::env(PIN_REGISTER_CLEARANCE))}]
    set count [add_region_boxes sequencer [list [list [expr {max($table_x1, $west_edge)}] $low $table_x2 $free_high]] \
        [dict_list $members sequencer]]
    puts "regions: sequencer holds $count cells"
}
