# ==============================================================================
# spare_plan.tcl : spare-cell groups and their grid points
# ==============================================================================

# Places are found by query and given in database units. A group's
# instances are named GROUP_KEY (spare_c0r1_ff0), its tie nets GROUP_lo0 and
# GROUP_lo1.

namespace eval spare {
    variable prefix spare_
    variable flavour L

    # key, cell, row of the group (0 at the south). The flops and the ties
    # share the middle rows; the other gates are shared out over the outer
    # rows by width.
    variable cells {
        ff0    SDFHx1    1
        tielo0 TIELOx1   1
        ff1    SDFHx1    2
        tielo1 TIELOx1   2
        xor0   XOR2xp5   0
        maj0   MAJIxp5   3
        aoi0   AOI22xp5  3
        oai0   OAI22xp5  0
        buf0   BUFx2     3
        nand0  NAND2xp5  0
        nand1  NAND2xp5  3
        nor0   NOR2xp33  0
        nor1   NOR2xp33  3
        inv0   INVx2     0
        inv1   INVx2     3
        tiehi0 TIEHIx1   0
    }
    variable group_rows 4
    # Inputs a tie-low cell may drive
    variable tie_limit 16
    # Grid-point tolerance and the reach of a group, in um
    variable point_tolerance_um 0.5
    variable reach_um 25.0
    # Functional flops whose clocks choose a group's clock, and the
    # distance beyond which a group takes the ungated root
    variable neighbours 10
    variable far_um 10.0
}

proc spare::master_name {cell} {
    variable flavour
    return ${cell}_ASAP7_75t_$flavour
}

proc spare::is_spare {inst} {
    variable prefix
    return [string match ${prefix}* [$inst getName]]
}

# Group name of a spare instance
proc spare::group_of {inst} {
    regsub {_[a-z]+[0-9]+$} [$inst getName] "" group
    return $group
}

proc spare::is_tie_master {master} {
    return [string match TIE* [$master getName]]
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# spare::grid BLOCK returns a list of {name x y clock_rule}. clock_rule is
# "nearest" (the clock net of the nearest functional flop) or a port name
# (the nearest functional flop clocked from that port).
proc spare::grid {block} {
    if {[$block getName] eq "lamphun_tile"} {
        return [spare::tile_grid $block]
    }
    return [spare::top_grid $block]
}

# Box of the rows: {x0 y0 x1 y1}
proc spare::row_box {block} {
    set first 1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$first} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set first 0
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    if {$first} {
        error "spare_plan.tcl: no rows in [$block getName]"
    }
    return [list $x0 $y0 $x1 $y1]
}

# Tile: 2 columns x 4 rows over the core, at 1/4 and 3/4 of its width and
# 1/8 to 7/8 of its height
proc spare::tile_grid {block} {
    lassign [spare::row_box $block] x0 y0 x1 y1
    set points {}
    foreach column {0 1} {
        foreach row {0 1 2 3} {
            set x [expr {round($x0 + ($x1 - $x0) * (2 * $column + 1) / 4.0)}]
            set y [expr {round($y0 + ($y1 - $y0) * (2 * $row + 1) / 8.0)}]
            lappend points [list spare_c${column}r${row} $x $y nearest]
        }
    }
    return $points
}

# Least or greatest coordinate of a list of boxes
proc spare::extent {boxes index op} {
    return [tcl::mathfunc::$op {*}[lmap box $boxes {lindex $box $index}]]
}

# Top: the die, tiles, memory-column macros, B macros and hard blockages
proc spare::top_grid {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tiles {}
    set columns {}
    set bands {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
        if {[$master getName] eq "lamphun_tile"} {
            lappend tiles $entry
        } elseif {[$master getName] eq "fakeram7_64x256"} {
            lappend bands $entry
        } else {
            lappend columns $entry
        }
    }
    if {[llength $tiles] == 0 || [llength $columns] == 0 || [llength $bands] == 0} {
        error "spare_plan.tcl: the top needs tiles, memory-column macros and B macros"
    }
    set column_x0 [spare::extent $columns 0 min]
    set column_x1 [spare::extent $columns 2 max]
    set column_y1 [spare::extent $columns 3 max]
    set tile_x0 [spare::extent $tiles 0 min]
    set tile_x1 [spare::extent $tiles 2 max]
    set tile_y1 [spare::extent $tiles 3 max]
    set band_y0 [spare::extent $bands 1 min]
    set band_y1 [spare::extent $bands 3 max]
    set points {}

    # West logic: 2 x 6 from the west edge to the memory columns
    set west_x0 [$die xMin]
    set west_x1 $column_x0
    set west_y0 [$die yMin]
    set west_y1 [$die yMax]
    set west {}
    foreach column {0 1} {
        foreach row {0 1 2 3 4 5} {
            set x [expr {round($west_x0 + ($west_x1 - $west_x0) * (2 * $column + 1) / 4.0)}]
            set y [expr {round($west_y0 + ($west_y1 - $west_y0) * (2 * $row + 1) / 12.0)}]
            lappend west [list spare_w${column}${row} $x $y]
        }
    }
    # The two groups nearest the register port's pins take cfg_clk
    set sum_y 0
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match reg_* [$bterm getName]]} {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "spare_plan.tcl: no register port pins"
    }
    set port_x [$die xMin]
    set port_y [expr {$sum_y / $count}]
    set by_distance [lsort -real -index 1 [lmap point $west {
        list [lindex $point 0] [expr {abs([lindex $point 1] - $port_x) + abs([lindex $point 2] - $port_y)}]
    }]]
    set cfg_groups [lmap entry [lrange $by_distance 0 1] {lindex $entry 0}]
    foreach point $west {
        set rule [expr {[lindex $point 0] in $cfg_groups ? "cfg_clk" : "nearest"}]
        lappend points [concat $point $rule]
    }

    # Pin channel between the east memory column and tile 0: on its centre
    # line at 15, 45 and 75 um
    set channel_x [expr {round(($column_x1 + $tile_x0) / 2.0)}]
    set index 0
    foreach y_um {15 45 75} {
        lappend points [list spare_p$index $channel_x [expr {round($y_um * $dbu)}] nearest]
        incr index
    }

    # Rows over the memory columns, below the B band: on their centre line at
    # 1/4 and 3/4 of the columns' width
    set over_y [expr {round(($column_y1 + $band_y0) / 2.0)}]
    foreach index {0 1} {
        set x [expr {round($column_x0 + ($column_x1 - $column_x0) * (2 * $index + 1) / 4.0)}]
        lappend points [list spare_m$index $x $over_y nearest]
    }

    # Feed strip over the tile row: 16 groups on its centre line, evenly
    # spaced
    set strip_y [expr {round(($tile_y1 + $band_y0) / 2.0)}]
    for {set index 0} {$index < 16} {incr index} {
        set x [expr {round($tile_x0 + ($tile_x1 - $tile_x0) * (2 * $index + 1) / 32.0)}]
        lappend points [list [format spare_f%02d $index] $x $strip_y nearest]
    }

    # B staging channels: the gap on a B macro's pin edge (its east edge when
    # mirrored, its west edge otherwise) up to the next macro or hard
    # blockage, as wide as a shared channel at most. Two groups each, on the
    # centre line at 1/4 and 3/4 of the band's height.
    set walls {}
    foreach box $bands {
        lappend walls [lrange $box 0 3]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            if {[$box yMax] > $band_y0} {
                lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shared {}
    set channels {}
    foreach box $bands {
        lassign $box x0 y0 x1 y1 orient
        if {$orient eq "MY"} {
            set edge $x1
            set limit [$die xMax]
            foreach wall $walls {
                if {[lindex $wall 0] >= $edge} {
                    set limit [expr {min($limit, [lindex $wall 0])}]
                }
            }
            lappend channels [list $edge $limit east]
        } else {
            set edge $x0
            set limit [$die xMin]
            foreach wall $walls {
                if {[lindex $wall 2] <= $edge} {
                    set limit [expr {max($limit, [lindex $wall 2])}]
                }
            }
            lappend channels [list $limit $edge west]
        }
    }
    # A channel that two macros face appears twice; its width is the shared
    # channel's. A macro that faces no other gets a channel of that width.
    set pairs [dict create]
    foreach channel $channels {
        dict incr pairs [lrange $channel 0 1]
    }
    set width 0
    dict for {span count} $pairs {
        if {$count == 2} {
            set width [expr {max($width, [lindex $span 1] - [lindex $span 0])}]
        }
    }
    if {$width == 0} {
        error "spare_plan.tcl: no B staging channel is shared by two macros"
    }
    set spans {}
    dict for {span count} $pairs {
        lassign $span x0 x1
        if {$count == 1} {
            set side [lindex [lsearch -inline -index 0 -exact $channels $x0] 2]
            if {$side eq "east"} {
                set x1 [expr {min($x1, $x0 + $width)}]
            } else {
                set x0 [expr {max($x0, $x1 - $width)}]
            }
        }
        lappend spans [list $x0 $x1]
    }
    set index 0
    foreach span [lsort -integer -index 0 $spans] {
        set x [expr {round(([lindex $span 0] + [lindex $span 1]) / 2.0)}]
        foreach fraction {0.25 0.75} part {0 1} {
            set y [expr {round($band_y0 + ($band_y1 - $band_y0) * $fraction)}]
            lappend points [list spare_b${index}${part} $x $y nearest]
        }
        incr index
    }

    # The rest of the band: the gap west of the first B macro, the gaps at
    # the pairs' backs, the keep-out's sides and the rows below it, and the
    # gap east of the last macro. Repair puts buffers there, so each gap that
    # has rows is split into columns at most 24 um wide, with groups evenly
    # spaced up each column, at most 24 um apart.
    set pitch [expr {24 * $dbu}]
    set taken [lmap box $bands {list [lindex $box 0] [lindex $box 2]}]
    set taken [lsort -integer -index 0 [concat $taken $spans]]
    set gaps {}
    set x $column_x0
    foreach span $taken {
        if {[lindex $span 0] > $x} {
            lappend gaps [list $x [lindex $span 0]]
        }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {[$die xMax] > $x} {
        lappend gaps [list $x [$die xMax]]
    }
    set index 0
    foreach gap $gaps {
        lassign $gap g0 g1
        set r0 ""
        set r1 ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $band_y0 || [$box xMax] <= $g0 || [$box xMin] >= $g1} {
                continue
            }
            set a [expr {max($g0, [$box xMin])}]
            set b [expr {min($g1, [$box xMax])}]
            set r0 [expr {$r0 eq "" ? $a : min($r0, $a)}]
            set r1 [expr {$r1 eq "" ? $b : max($r1, $b)}]
        }
        if {$r0 eq ""} {
            continue
        }
        set columns [expr {int(ceil(double($r1 - $r0) / $pitch))}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($r0 + ($r1 - $r0) * (2 * $column + 1) / (2.0 * $columns))}]
            set top $band_y1
            foreach wall $walls {
                lassign $wall w0 wy0 w1 wy1
                if {$x >= $w0 && $x < $w1 && $wy0 > $band_y0 && $wy0 < $top} {
                    set top $wy0
                }
            }
            set count [expr {int(ceil(double($top - $band_y0) / $pitch))}]
            for {set part 0} {$part < $count} {incr part} {
                set y [expr {round($band_y0 + ($top - $band_y0) * (2 * $part + 1) / (2.0 * $count))}]
                lappend points [list spare_g${index}${part} $x $y nearest]
            }
            incr index
        }
    }
    return $points
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The port that a clock net comes from, through buffers, inverters and
# clock gates, or "" if none
proc spare::clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach name {A CLK} {
                set input [$inst findITerm $name]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# Functional flops with their centres, {inst x y}; clock gates aside
proc spare::functional_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [spare::is_spare $inst]
                || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# The clock gate that drives a clock net through buffers and inverters, or
# the port if no gate does
proc spare::clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                return [$inst getName]
            }
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

# Clock of the spare flops of a group at (x, y), as {net source}: the net
# they join before the tree is built, and its clock gate or port. Rule
# PORT: the nearest functional flop clocked from that port. Rule "nearest":
# of the clock sources of the ten functional flops nearest to the point,
# the one whose flops' bounding box lies nearest to it, ties going to the
# source of more of the ten. Where that box is further than 10 um from the
# point, the port of the nearest flop's clock: a far spare on a gated net
# stretches that gate's whole subtree, and the ungated root reaches every
# corner of the level.
proc spare::source_net {block source} {
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    set gate [$block findInst $source]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
        error "spare_plan.tcl: clock source $source is neither a port nor a clock gate"
    }
    return [[$gate findITerm GCLK] getNet]
}

# Bounding box of the functional flops of each clock source
proc spare::source_boxes {flops} {
    set boxes [dict create]
    foreach entry $flops {
        lassign $entry inst fx fy
        set source [spare::clock_source [[$inst findITerm CLK] getNet]]
        if {[dict exists $boxes $source]} {
            lassign [dict get $boxes $source] x0 y0 x1 y1
            dict set boxes $source [list [expr {min($x0, $fx)}] [expr {min($y0, $fy)}] \
                [expr {max($x1, $fx)}] [expr {max($y1, $fy)}]]
        } else {
            dict set boxes $source [list $fx $fy $fx $fy]
        }
    }
    return $boxes
}

# Distance from (x, y) to the box of a source's flops, or -1 if it has none
proc spare::source_distance {boxes source x y} {
    if {![dict exists $boxes $source]} {
        return -1
    }
    lassign [dict get $boxes $source] x0 y0 x1 y1
    return [expr {max(0, $x0 - $x) + max(0, $x - $x1) + max(0, $y0 - $y) + max(0, $y - $y1)}]
}

# A source fits a group at (x, y) if its functional flops come within 10 um
# of the point, where two gates' flops sharing a staging channel both fit.
# Where no source of the ten nearest flops comes that near, the port of the
# nearest flop's clock fits. Under a port rule the source must be on that
# port.
proc spare::clock_fits {flops boxes x y rule source source_port} {
    variable neighbours
    variable far_um
    set far [expr {$far_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$rule ne "nearest"} {
        return [expr {$source_port eq $rule}]
    }
    set distance [spare::source_distance $boxes $source $x $y]
    if {$distance >= 0 && $distance <= $far} {
        return 1
    }
    set ranked [lsort -integer -index 1 [lmap entry $flops {
        lassign $entry inst fx fy
        list $inst [expr {abs($fx - $x) + abs($fy - $y)}]
    }]]
    foreach entry [lrange $ranked 0 [expr {$neighbours - 1}]] {
        set near [spare::clock_source [[[lindex $entry 0] findITerm CLK] getNet]]
        set near_distance [spare::source_distance $boxes $near $x $y]
        if {$near_distance >= 0 && $near_distance <= $far} {
            return 0
        }
    }
    return [expr {$source eq [spare::clock_port [[[lindex $ranked 0 0] findITerm CLK] getNet]]}]
}

proc spare::clock_choice {flops boxes x y rule} {
    variable neighbours
    variable far_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ranked [lsort -integer -index 1 [lmap entry $flops {
        lassign $entry inst fx fy
        list $inst [expr {abs($fx - $x) + abs($fy - $y)}]
    }]]
    if {[llength $ranked] == 0} {
        error "spare_plan.tcl: no functional flop"
    }
    if {$rule ne "nearest"} {
        foreach entry $ranked {
            set net [[[lindex $entry 0] findITerm CLK] getNet]
            if {[spare::clock_port $net] eq $rule} {
                set source [spare::clock_source $net]
                return [list [spare::source_net $block $source] $source]
            }
        }
        error "spare_plan.tcl: no functional flop clocked from $rule"
    }

    set votes [dict create]
    foreach entry [lrange $ranked 0 [expr {$neighbours - 1}]] {
        dict incr votes [spare::clock_source [[[lindex $entry 0] findITerm CLK] getNet]]
    }
    set best ""
    set best_distance 0
    dict for {source count} $votes {
        set distance [spare::source_distance $boxes $source $x $y]
        if {$best eq "" || $distance < $best_distance ||
            ($distance == $best_distance && $count > [dict get $votes $best])} {
            set best $source
            set best_distance $distance
        }
    }
    if {$best_distance > $far_um * $dbu} {
        set best [spare::clock_port [[[lindex $ranked 0 0] findITerm CLK] getNet]]
    }
    return [list [spare::source_net $block $best] $best]
}
