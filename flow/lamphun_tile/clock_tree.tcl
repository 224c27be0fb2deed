# ==============================================================================
# clock_tree.tcl : lamphun_tile clock tree built from the floorplan
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Cells and sizes
# ------------------------------------------------------------------------------
# A buffer under the north clock pin drives the trunk down the tile's long
# axis to the gates at the centre of their registers, so that the port
# meets a buffer and the trunk is no load on the top's stage. The array's
# gate drives eight branch cells, each branch eight leaves, and each leaf
# about 34 register clock pins. A gate with one branch drives it through a
# root cell, sized below so that both gates' registers are clocked together.
#
# The thresholds set how the delay scales from SS to FF, which the top's
# path to the tile pin has to follow (about 0.62). With a root under each
# gate, SLVT throughout gave 148.7 ps at SS on placement estimates and a
# ratio of 0.650, LVT throughout 167.0 ps and 0.614. The tree below, an LVT
# pin buffer, SLVT gates and root, LVT branches and leaves, gave 165.5 ps
# and 0.626, with 10.9 ps between the earliest and latest register.
set pin_master        BUFx16f_ASAP7_75t_L
set gate_master       ICGx8DC_ASAP7_75t_SL
set root_flavour      SL
set light_root_master BUFx10_ASAP7_75t_$root_flavour
set branch_master     BUFx16f_ASAP7_75t_L
set leaf_master       BUFx12f_ASAP7_75t_L
set leaf_sinks        34
set leaves_per_branch 8

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins of registers on a net, with their places: {iterm x y}
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        lassign [centre $inst] x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc mean_place {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Halves at the median of the longer side, to the given depth
proc bisect {sinks depth} {
    if {$depth == 0} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width > $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
        [bisect [lrange $sorted $half end] [expr {$depth - 1}]]
}

# ------------------------------------------------------------------------------
# Cells of the tree
# ------------------------------------------------------------------------------
proc tree_cell {master name input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set master_width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $master_width / 2}] $y
    $inst setPlacementStatus PLACED
    return $net
}

set clock_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend gates [$iterm getInst]
    }
}
if {[llength [register_sinks $clock_net]] > 0} {
    error "clock_tree.tcl: registers on core_clk ahead of the clock gates"
}

# Trunk from the clock pin
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_y [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]
set trunk_net [tree_cell $pin_master clk_pin_buffer $clock_net $pin_x $pin_y]
# The netlist keeps the gates from synthesis, so they are freed for the
# move, the swap and the new trunk.
foreach gate $gates {
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $trunk_net
}

set cell_count 1
set tree_cells {clk_pin_buffer}
set gate_pins {}
set gate_names {}
foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set sinks [register_sinks $gate_net]

    # Gate at the centre of its registers, in the kit's fastest flavour
    $gate swapMaster [$db findMaster $gate_master]
    lassign [mean_place $sinks] gate_x gate_y
    $gate setLocation [expr {$gate_x - [[$gate getMaster] getWidth] / 2}] $gate_y
    $gate setPlacementStatus PLACED
    lappend tree_cells [$gate getName]

    # Leaves of about leaf_sinks registers, branches of leaves_per_branch
    # leaves, so that every register sits three cells below its gate
    set leaf_depth [expr {max(1, round(log(double([llength $sinks]) / $leaf_sinks) / log(2)))}]
    set branch_depth [expr {max(0, $leaf_depth - round(log($leaves_per_branch) / log(2)))}]
    set prefix "clk_[string map {. _} [$gate getName]]"
    dict set gate_names $prefix [$gate getName]
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }

    if {$branch_depth >= 2} {
        set root_net $gate_net
    } else {
        set root_net [tree_cell $light_root_master "${prefix}_root" $gate_net $gate_x [expr {$gate_y + [[$gate getMaster] getHeight]}]]
        lappend tree_cells "${prefix}_root"
    }

    set branch_index 0
    set leaf_index 0
    foreach branch_sinks [bisect $sinks $branch_depth] {
        lassign [mean_place $branch_sinks] x y
        set branch_net [tree_cell $branch_master "${prefix}_branch_$branch_index" $root_net $x $y]
        lappend tree_cells "${prefix}_branch_$branch_index"
        incr branch_index
        foreach leaf_sinks_list [bisect $branch_sinks [expr {$leaf_depth - $branch_depth}]] {
            lassign [mean_place $leaf_sinks_list] x y
            set leaf_net [tree_cell $leaf_master "${prefix}_leaf_$leaf_index" $branch_net $x $y]
            lappend tree_cells "${prefix}_leaf_$leaf_index"
            incr leaf_index
            foreach sink $leaf_sinks_list {
                [lindex $sink 0] connect $leaf_net
                dict lappend gate_pins $prefix [get_pins "[[[lindex $sink 0] getInst] getName]/CLK"]
            }
        }
    }
    incr cell_count [expr {1 + $branch_index + $leaf_index}]
    puts [format "clock_tree.tcl: %s at (%.1f, %.1f) um, %d registers, %d branches, %d leaves" \
        [$gate getName] [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] [llength $sinks] $branch_index $leaf_index]
}
puts "clock_tree.tcl: [llength $gates] gates, $cell_count tree cells"

# ------------------------------------------------------------------------------
# Roots sized to clock every gate's registers together
# ------------------------------------------------------------------------------
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set largest {}
dict for {prefix pins} $gate_pins {
    if {$largest eq "" || [llength $pins] > [llength [dict get $gate_pins $largest]]} {
        set largest $prefix
    }
}
set aim [mean_arrival [dict get $gate_pins $largest]]
dict for {prefix pins} $gate_pins {
    if {$prefix eq $largest} {
        continue
    }
    set root [$block findInst "${prefix}_root"]
    if {$root eq "NULL"} {
        set root [$block findInst [dict get $gate_names $prefix]]
        set sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
        set flavour SL
    } else {
        set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
        set flavour $root_flavour
    }
    set best {}
    foreach size $sizes {
        $root swapMaster [$db findMaster ${size}_ASAP7_75t_$flavour]
        set error [expr {abs([mean_arrival $pins] - $aim)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $size $error]
        }
    }
    $root swapMaster [$db findMaster [lindex $best 0]_ASAP7_75t_$flavour]
    puts [format "clock_tree.tcl: %s is %s, %.1f ps from the mean of %s at SS" \
        [$root getName] [lindex $best 0] [lindex $best 1] $largest]
}

# Repair and the tree step keep the cells placed here.
set_dont_touch [get_cells $tree_cells]
