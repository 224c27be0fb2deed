# ==========================================================================
# tile_clock.tcl : clock taps for the tiles, evened out
# ==========================================================================
#
# The tree builder balances each tile's clock pin against the top's
# registers by the insertion delay of the tile's view, and hangs the tiles
# in pairs on four leaf buffers, so that neighbours of different pairs
# land up to 17 ps apart, over the 15 ps that the hop allows. Each tile
# therefore gets a short chain of buffers of its own at its clock pin, and
# the last one is chosen so that every tile pin lands TILE_CLOCK_LEAD_PS
# ahead of the mean arrival at the top's registers. The lead is the tile's
# own insertion delay, so that the tiles' registers are clocked with the
# top's.

set ::tile_clock_fillers {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L}
set ::tile_clock_cells {
    BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
    BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
    HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
}
set ::tile_clock_offset    1.0
set ::tile_clock_tolerance 3.0
set ::tile_clock_stages    5
set ::tile_clock_estimate  -placement

proc tile_clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Mean late arrival at the clock pins of the top's own registers
proc tile_clock_register_mean {} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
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

# One more buffer at the tile's clock pin, just north of the tile's edge
proc tile_clock_stage {tile index stage cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$tile findITerm core_clk] getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {[[$tile getBBox] yMax] / double($dbu) + $::tile_clock_offset}]]
    set name tile_clock_${index}_$stage
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$tile getName]/core_clk"] \
        -location $location -buffer_name $name -net_name $name]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return $inst
}

# The last buffer's cell that lands nearest the aim: {miss cell arrival}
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

proc tile_clock_attach {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lamphun_tile"} {
            lappend tiles $inst
        }
    }
    set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]

    estimate_parasitics -placement
    set mean [tile_clock_register_mean]
    set aim [expr {$mean - $::env(TILE_CLOCK_LEAD_PS)}]
    puts [format "tile_clock: aim %.1f ps (registers' mean %.1f, less %s)" $aim $mean $::env(TILE_CLOCK_LEAD_PS)]
    puts [format "  %-18s %6s %-22s %8s %8s" tile stages cell late early]

    # A tile starts with one buffer. One that the slowest cell still leaves
    # early gets a filler buffer ahead of it, up to the limit of stages.
    # Where the first filler overshoots, the faster ones are tried in its
    # place.
    set index 0
    foreach tile $tiles {
        set pin [get_pins "[$tile getName]/core_clk"]
        set stages 0
        while {1} {
            set last [tile_clock_stage $tile $index [format %c [expr {97 + $stages}]] [lindex $::tile_clock_cells 0]]
            incr stages
            set best [tile_clock_choose $last $pin $aim]
            if {$stages > 1 && [lindex $best 2] > $aim + $::tile_clock_tolerance} {
                foreach filler [lrange $::tile_clock_fillers 1 end] {
                    $filler_inst swapMaster [$db findMaster $filler]
                    set trial [tile_clock_choose $last $pin $aim]
                    if {[lindex $trial 0] < [lindex $best 0]} {
                        set best [concat $trial $filler]
                    }
                }
                if {[llength $best] > 3} {
                    $filler_inst swapMaster [$db findMaster [lindex $best 3]]
                } else {
                    $filler_inst swapMaster [$db findMaster [lindex $::tile_clock_fillers 0]]
                }
                $last swapMaster [$db findMaster [lindex $best 1]]
            }
            lassign $best miss cell arrival
            if {$miss <= $::tile_clock_tolerance || $arrival > $aim || $stages >= $::tile_clock_stages} {
                break
            }
            $last swapMaster [$db findMaster [lindex $::tile_clock_fillers 0]]
            set filler_inst $last
        }
        estimate_parasitics -placement
        puts [format "  %-18s %6d %-22s %8.1f %8.1f" [$tile getName] $stages $cell \
            [tile_clock_arrival $pin] [get_property $pin arrival_min_rise]]
        incr index
    }
}

# After global route the taps are chosen again on the routed estimate: on
# placement estimates the tiles' pins landed within 3 ps of the aim, and
# after routing 20 ps apart, tile 4 16 ps ahead of tile 3, because the
# branches to tiles 0 to 3 run longer through the crowded west half. Tile 4
# then stayed 9 ps early with the slowest tap cell, and 15.3 ps ahead of
# tile 3 at FF after extraction, so such a tap gets one more stage.
proc tile_clock_retune {} {
    set block [ord::get_db_block]
    set ::tile_clock_estimate -global_routing
    estimate_parasitics -global_routing
    set mean [tile_clock_register_mean]
    set aim [expr {$mean - $::env(TILE_CLOCK_LEAD_PS)}]
    puts [format "tile_clock: aim on global routes %.1f ps (registers' mean %.1f)" $aim $mean]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lamphun_tile"} {
            lappend tiles $inst
        }
    }
    foreach tile [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] {
        set pin [get_pins "[$tile getName]/core_clk"]
        set last {}
        foreach iterm [[[$tile findITerm core_clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set last [$iterm getInst]
            }
        }
        if {$last eq "" || ![string match tile_clock_* [$last getName]]} {
            error "tile_clock: [$tile getName] has no tap of its own"
        }
        set before [tile_clock_arrival $pin]
        lassign [tile_clock_choose $last $pin $aim] miss cell arrival

        # A tap that the slowest cell still leaves early gets one more
        # stage, and the old tap becomes a filler ahead of it.
        if {$arrival < $aim - $::tile_clock_tolerance} {
            set index [lindex [split [$last getName] _] 2]
            set stage [format %c [expr {[scan [lindex [split [$last getName] _] 3] %c] + 1}]]
            $last swapMaster [[ord::get_db] findMaster [lindex $::tile_clock_fillers 0]]
            set last [tile_clock_stage $tile $index $stage [lindex $::tile_clock_cells 0]]
            lassign [tile_clock_choose $last $pin $aim] miss cell arrival
            set cell "$cell, one more stage"
        }
        puts [format "  %-18s %-34s %8.1f to %8.1f" [$tile getName] $cell $before $arrival]
    }
    set ::tile_clock_estimate -placement
}
