# ==========================================================================
# tile_clock.tcl : clock stages and branches for the tiles
# ==========================================================================
#
# Each tile's clock pin must lead the mean late arrival at the top's
# registers by the tile's own insertion delay, so that the tiles' registers
# are clocked with the top's. The lead is read from the tile's extracted
# layout (TILE_CLOCK_LEAD_FILE), and TILE_CLOCK_RESIDUAL_PS takes out what
# the estimates that the taps are tuned on still miss against extraction.
#
# The tree builder balances each tile's pin with the top's registers by
# the insertion delay of the tile's view, and a first stage on that leaf
# lands about 35 ps short of the lead. With TILE_CLOCK_BRANCHES set, a tile
# whose leaf cannot land TILE_CLOCK_MARGIN_PS ahead of its aim leaves it
# for a branch of its own from an earlier tap point of the tree, and stages
# at the pin then only add delay up to the aim. Without it every tile keeps
# its leaf, and a tile that its fastest stage leaves late stays so.
#
# The tiles are aligned at SS, so each tile's FF offset is the sum over its
# path of the SS delay times the difference of that part's FF-to-SS ratio
# from the ratio of the mean path to the top's registers. Both the top's
# tree to the stages (0.65 to 0.74) and its registers' mean (0.615 to 0.661)
# moved from one build of the tree to the next, and differ from tile to
# tile, so the stages make up the difference with their threshold, chosen
# for each tile (TILE_CLOCK_FLAVOURS): R (about 0.52 in place), L (0.58) or
# SL (0.63). The kit's RVT delay cells (0.49) are not used, since one that
# drove a tile's pin slowed the tile's own first buffer by 10 ps (k14).
set ::tile_clock_sizes {
    BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2
}
set ::tile_clock_filler_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx12f}
set ::tile_clock_driver    BUFx12f_ASAP7_75t_L
set ::tile_clock_filler    BUFx2_ASAP7_75t_L

# Stage cells of one tile's threshold
proc tile_clock_use {index} {
    set flavours $::env(TILE_CLOCK_FLAVOURS)
    if {[llength $flavours] == 1} {
        set flavour $flavours
    } elseif {$index < [llength $flavours]} {
        set flavour [lindex $flavours $index]
    } else {
        error "tile_clock: TILE_CLOCK_FLAVOURS has no threshold for tile $index"
    }
    set ::tile_clock_cells [lmap size $::tile_clock_sizes {string cat $size _ASAP7_75t_ $flavour}]
    set ::tile_clock_fillers [lmap size $::tile_clock_filler_sizes {string cat $size _ASAP7_75t_ $flavour}]
}

set ::tile_clock_offset    1.0
set ::tile_clock_tolerance 2.0
set ::tile_clock_stages    6
set ::tile_clock_reach     600.0
set ::tile_clock_segment   150.0
set ::tile_clock_window    40.0
set ::tile_clock_tries     10
set ::tile_clock_estimate  -placement

proc tile_clock_tiles {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "lamphun_tile"} {
            lappend tiles $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles
}

# Lead and aim
proc tile_clock_lead {} {
    set handle [open $::env(TILE_CLOCK_LEAD_FILE)]
    set text [read $handle]
    close $handle
    if {![regexp -line {^lead_ps\s+([-0-9.]+)$} $text -> lead]} {
        error "tile_clock: no lead_ps in $::env(TILE_CLOCK_LEAD_FILE)"
    }
    return $lead
}

proc tile_clock_residual {index} {
    set residuals $::env(TILE_CLOCK_RESIDUAL_PS)
    if {[llength $residuals] == 1} {
        return $residuals
    }
    if {$index >= [llength $residuals]} {
        error "tile_clock: TILE_CLOCK_RESIDUAL_PS has no figure for tile $index"
    }
    lindex $residuals $index
}

proc tile_clock_aim {mean {index 0}} {
    expr {$mean - [tile_clock_lead] - [tile_clock_residual $index]}
}

proc tile_clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Mean late arrival at the clock pins of the top's own registers; macros,
# tiles and the clock gates that drive the tree are no sinks.
proc tile_clock_register_mean {} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# --------------------------------------------------------------------------
# The tiles' leaves of the tree
# --------------------------------------------------------------------------
# Each tile's pin leaves the net that the tree gave it. Buffers of the tree
# that then drive nothing are removed, back to the first shared net.
proc tile_clock_detach {tile} {
    set iterm [$tile findITerm core_clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "tile [$tile getName] has no clock"
    }
    $iterm disconnect
    return [$net getName]
}

proc tile_clock_prune {net_names} {
    set block [ord::get_db_block]
    set removed 0
    set queue $net_names
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net getBTerms] ne ""} {
            continue
        }
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend queue [$input getName]
        }
    }
    return $removed
}

# --------------------------------------------------------------------------
# Branch from a tap point of the tree to the tile's pin
# --------------------------------------------------------------------------
# Place of the stages: just north of the tile's edge, above its clock pin
proc tile_clock_pin_place {tile} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$tile findITerm core_clk] getAvgXY] found x y
    list $x [expr {[[$tile getBBox] yMax] + round($::tile_clock_offset * $dbu)}]
}

# The branch cell beside the tap, a repeater every tile_clock_segment um,
# and the first stage at the pin, which drives the tile's clock pin alone.
proc tile_clock_branch_build {tile index net tap_x tap_y} {
    tile_clock_use $index
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    lassign [tile_clock_pin_place $tile] end_x end_y
    set length [expr {(abs($end_x - $tap_x) + abs($end_y - $tap_y)) / double($dbu)}]
    set segments [expr {max(1, int(ceil($length / $::tile_clock_segment)))}]

    set parts {}
    set driver_net $net
    for {set k 0} {$k <= $segments} {incr k} {
        if {$k < $segments} {
            set name tile_clock_${index}_root$k
            set master $::tile_clock_driver
        } else {
            set name tile_clock_${index}_a
            set master [lindex $::tile_clock_cells 0]
        }
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
        set fraction [expr {double($k) / $segments}]
        $cell setLocation [expr {round($tap_x + $fraction * ($end_x - $tap_x))}] \
            [expr {round($tap_y + $fraction * ($end_y - $tap_y))}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $driver_net
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$cell findITerm Y] connect $out
        lappend parts $cell $out
        set driver_net $out
    }
    [$tile findITerm core_clk] connect $driver_net
    return $parts
}

proc tile_clock_branch_remove {tile parts} {
    [$tile findITerm core_clk] disconnect
    foreach {cell net} $parts {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

# Tap points of the tree, in phase with the root: {x y arrival net}
proc tile_clock_taps {root} {
    set taps {}
    foreach entry [lrange [clock_tree_nets $root] 1 end] {
        lassign $entry net inversions
        if {$inversions % 2 != 0 || [string match macro_clock_* [$net getName]] || [string match tile_clock_* [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] == 0} {
                continue
            }
            set value [get_property $pin arrival_max_rise]
            if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend taps [list $x $y $value [$net getName]]
        }
    }
    return $taps
}

# --------------------------------------------------------------------------
# Stages at the pin
# --------------------------------------------------------------------------
# One more stage at the tile's clock pin, after the last one
proc tile_clock_stage {tile index stage cell} {
    set block [ord::get_db_block]
    lassign [tile_clock_pin_place $tile] x y
    set dbu [$block getDbUnitsPerMicron]
    set name tile_clock_${index}_$stage
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$tile getName]/core_clk"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return $inst
}

# The last stage's cell that lands nearest the aim: {miss cell arrival}
proc tile_clock_choose {inst pin aim} {
    set db [ord::get_db]
    set best {}
    foreach cell $::tile_clock_cells {
        $inst swapMaster [$db findMaster $cell]
        estimate_parasitics $::tile_clock_estimate
        set arrival [tile_clock_arrival $pin]
        set miss [expr {abs($arrival - $aim)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $cell $arrival]
        }
    }
    $inst swapMaster [$db findMaster [lindex $best 1]]
    return $best
}

# The stage that drives the tile's pin, and the one ahead of it if that is
# a stage too
proc tile_clock_last {tile} {
    set last {}
    foreach iterm [[[$tile findITerm core_clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set last [$iterm getInst]
        }
    }
    if {$last eq "" || ![string match tile_clock_* [$last getName]]} {
        error "tile_clock: [$tile getName] has no stage of its own"
    }
    return $last
}

proc tile_clock_previous {last} {
    set net [[$last findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^tile_clock_[0-9]+_[a-z][0-9]*$} [$inst getName]]} {
                return $inst
            }
        }
    }
    return {}
}

# Stages from the last one back to the branch
proc tile_clock_stage_count {last} {
    set count 0
    while {$last ne ""} {
        incr count
        set last [tile_clock_previous $last]
    }
    return $count
}

# The filler ahead of the last stage and the last stage's cell, chosen
# together: {miss filler cell arrival}
proc tile_clock_choose_pair {previous last pin aim} {
    set db [ord::get_db]
    set best {}
    foreach filler $::tile_clock_fillers {
        $previous swapMaster [$db findMaster $filler]
        lassign [tile_clock_choose $last $pin $aim] miss cell arrival
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $filler $cell $arrival]
        }
    }
    lassign $best miss filler cell
    $previous swapMaster [$db findMaster $filler]
    $last swapMaster [$db findMaster $cell]
    return $best
}

# The stage that drives the pin goes, and the one ahead of it drives the
# pin again.
proc tile_clock_unstage {tile last} {
    set pin_net [[$last findITerm Y] getNet]
    set input_net [[$last findITerm A] getNet]
    [$tile findITerm core_clk] disconnect
    [$last findITerm A] disconnect
    [$last findITerm Y] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $pin_net
    [$tile findITerm core_clk] connect $input_net
}

# Trim: stages are added while the slowest cells still leave the pin early,
# and the last two are chosen together. A stage that leaves the pin later
# than the one before left it early goes again.
proc tile_clock_trim {tile index aim} {
    tile_clock_use $index
    set db [ord::get_db]
    set pin [get_pins "[$tile getName]/core_clk"]
    set last [tile_clock_last $tile]
    set added 0
    set previous [tile_clock_previous $last]
    if {$previous eq ""} {
        lassign [tile_clock_choose $last $pin $aim] miss cell arrival
    } else {
        lassign [tile_clock_choose_pair $previous $last $pin $aim] miss filler cell arrival
    }
    while {$miss > $::tile_clock_tolerance && $arrival < $aim} {
        if {[tile_clock_stage_count $last] >= $::tile_clock_stages} {
            break
        }
        set saved [list $miss [[$last getMaster] getName] $arrival]
        if {$previous ne ""} {
            lappend saved [[$previous getMaster] getName]
        }
        set previous $last
        set stage [format %c [expr {97 + [tile_clock_stage_count $last]}]]
        set last [tile_clock_stage $tile $index $stage [lindex $::tile_clock_cells 0]]
        incr added
        lassign [tile_clock_choose_pair $previous $last $pin $aim] miss filler cell arrival
        if {$arrival > $aim && $miss > [lindex $saved 0]} {
            tile_clock_unstage $tile $last
            incr added -1
            set last $previous
            set previous [tile_clock_previous $last]
            $last swapMaster [$db findMaster [lindex $saved 1]]
            if {$previous ne ""} {
                $previous swapMaster [$db findMaster [lindex $saved 3]]
            }
            break
        }
    }
    estimate_parasitics $::tile_clock_estimate
    return [list [[$last getMaster] getName] [tile_clock_arrival $pin] $added]
}

# --------------------------------------------------------------------------
# After the tree: one early branch a tile, then the stages
# --------------------------------------------------------------------------
proc tile_clock_attach {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::tile_clock_reach * $dbu}]
    set margin $::env(TILE_CLOCK_MARGIN_PS)
    set root [[$block findBTerm core_clk] getNet]

    estimate_parasitics -placement
    set mean [tile_clock_register_mean]
    puts [format "tile_clock: registers' mean %.1f ps, lead %.1f, residuals %s; branches at least %s ps ahead" \
        $mean [tile_clock_lead] $::env(TILE_CLOCK_RESIDUAL_PS) $margin]

    # The tree's own branch serves where a first stage on it lands early
    # enough; the other tiles leave their leaves for an earlier branch.
    set report {}
    set leaves {}
    set index 0
    foreach tile [tile_clock_tiles] {
        set name [$tile getName]
        set pin [get_pins "$name/core_clk"]
        set latest [expr {[tile_clock_aim $mean $index] - $margin}]
        tile_clock_use $index
        set stage [tile_clock_stage $tile $index a [lindex $::tile_clock_cells 0]]
        estimate_parasitics -placement
        set untrimmed [tile_clock_arrival $pin]
        if {$untrimmed <= $latest || !$::env(TILE_CLOCK_BRANCHES)} {
            lappend report [list $tile $index $name tree $untrimmed]
            incr index
            continue
        }
        set stage_net [[$stage findITerm Y] getNet]
        set leaf [[$stage findITerm A] getNet]
        [$tile findITerm core_clk] disconnect
        [$stage findITerm A] disconnect
        [$stage findITerm Y] disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $stage_net
        lappend leaves [$leaf getName]
        lappend report [list $tile $index $name {} $untrimmed]
        incr index
    }
    if {[llength $leaves]} {
        puts "tile_clock: [llength $leaves] tile pins off their leaves, [tile_clock_prune $leaves] tree buffers left without load removed"
    }

    set chosen {}
    foreach entry $report {
        lassign $entry tile index name net_name tree_untrimmed
        set pin [get_pins "$name/core_clk"]
        if {$net_name eq "tree"} {
            lappend chosen [list $tile $index $name "its leaf" $tree_untrimmed]
            continue
        }
        lassign [tile_clock_pin_place $tile] pin_x pin_y
        set latest [expr {[tile_clock_aim $mean $index] - $margin}]
        set earliest [expr {$latest - $::tile_clock_window}]

        # Taps within reach, ranked by a first guess of the branch's
        # arrival, which each measurement corrects
        set candidates {}
        foreach tap [tile_clock_taps $root] {
            lassign $tap x y arrival net_name
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance <= $reach} {
                set segments [expr {max(1, int(ceil($distance / double($dbu) / $::tile_clock_segment)))}]
                lappend candidates [list [expr {$arrival + 25.0 * ($segments + 1)}] $net_name $x $y]
            }
        }
        if {![llength $candidates]} {
            error "tile_clock: no clock net of the tree within $::tile_clock_reach um of $name"
        }
        set goal [expr {($latest + $earliest) / 2}]
        set correction 0.0
        set best {}
        for {set try 0} {$try < $::tile_clock_tries && [llength $candidates]} {incr try} {
            set choice -1
            set choice_miss {}
            for {set i 0} {$i < [llength $candidates]} {incr i} {
                set miss [expr {abs([lindex $candidates $i 0] + $correction - $goal)}]
                if {$choice < 0 || $miss < $choice_miss} {
                    set choice $i
                    set choice_miss $miss
                }
            }
            lassign [lindex $candidates $choice] estimate net_name x y
            set candidates [lreplace $candidates $choice $choice]
            set parts [tile_clock_branch_build $tile $index [$block findNet $net_name] $x $y]
            estimate_parasitics -placement
            set untrimmed [tile_clock_arrival $pin]
            tile_clock_branch_remove $tile $parts
            set correction [expr {$untrimmed - $estimate}]
            if {[info exists ::env(TILE_CLOCK_VERBOSE)]} {
                puts [format "tile_clock:   %s via %s at (%.1f %.1f): estimate %.1f, untrimmed %.1f" \
                    $name $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $estimate $untrimmed]
            }
            # The latest branch inside the window, else the one nearest it
            # on the early side, else the earliest
            set inside [expr {$untrimmed <= $latest && $untrimmed >= $earliest}]
            set rank [expr {$inside ? 0 : ($untrimmed < $earliest ? 1 : 2)}]
            set key [expr {$rank == 2 ? $untrimmed : -$untrimmed}]
            if {$best eq "" || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $key < [lindex $best 1])} {
                set best [list $rank $key $untrimmed $net_name $x $y]
            }
            if {$inside} {
                break
            }
        }
        lassign $best rank key untrimmed net_name x y
        tile_clock_branch_build $tile $index [$block findNet $net_name] $x $y
        lappend chosen [list $tile $index $name $net_name $untrimmed]
    }

    set lines {}
    foreach entry $chosen {
        lassign $entry tile index name net_name untrimmed
        set tile_aim [tile_clock_aim $mean $index]
        lassign [tile_clock_trim $tile $index $tile_aim] cell arrival added
        lappend lines [list $name $net_name $untrimmed $tile_aim $cell $added]
    }

    estimate_parasitics -placement
    puts "tile_clock: untrimmed arrival with one stage, and its lead over the aim, ps"
    puts [format "  %-18s %-24s %9s %7s %7s %-20s %6s %8s %8s" tile branch untrimmed aim ahead "last cell" stages late early]
    foreach line $lines {
        lassign $line name net_name untrimmed tile_aim cell added
        set pin [get_pins "$name/core_clk"]
        puts [format "  %-18s %-24s %9.1f %7.1f %7.1f %-20s %6d %8.1f %8.1f" $name $net_name \
            $untrimmed $tile_aim [expr {$tile_aim - $untrimmed}] $cell [expr {$added + 1}] \
            [tile_clock_arrival $pin] [get_property $pin arrival_min_rise]]
        if {$tile_aim - $untrimmed < $margin} {
            puts "tile_clock: $name's branch lands only [format %.1f [expr {$tile_aim - $untrimmed}]] ps ahead of its aim"
        }
    }
}

# After global route the stages are chosen again on the routed estimate,
# since the branches to the west tiles run longer through the crowded west
# half than placement foresees.
proc tile_clock_retune {} {
    set ::tile_clock_estimate -global_routing
    estimate_parasitics -global_routing
    set mean [tile_clock_register_mean]
    puts [format "tile_clock: on global routes, registers' mean %.1f ps" $mean]
    set index 0
    foreach tile [tile_clock_tiles] {
        set aim [tile_clock_aim $mean $index]
        set pin [get_pins "[$tile getName]/core_clk"]
        set before [tile_clock_arrival $pin]
        lassign [tile_clock_trim $tile $index $aim] cell arrival added
        puts [format "  %-18s aim %7.1f %-22s %+d stages %8.1f to %8.1f" [$tile getName] $aim $cell $added $before $arrival]
        incr index
    }
    set ::tile_clock_estimate -placement
}
