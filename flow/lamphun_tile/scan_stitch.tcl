# ==============================================================================
# scan_stitch.tcl : four scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set chain_limit 700

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------
# The pins are fixed by the floorplan, so the flow skips its placement without
# pins. One plain placement gives the flops the places that the chains follow.
global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ------------------------------------------------------------------------------
# Flops in chain order
# ------------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$per_chain > $chain_limit} {
    error "scan_stitch.tcl: $flop_count flops need more than $chain_limit a chain"
}

# Chain c takes the c-th quarter of the flops from west to east. It runs down
# the west half of its quarter from the north edge and back up the east half,
# so that it enters and leaves through the north edge.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
    lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    return [$bterm getNet]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell whose outputs no longer drive anything, and then its drivers
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach driver $drivers {
        remove_if_unloaded $driver
    }
}

set enable_net [port_net scan_en]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [port_net scan_in\[$chain\]]
    set position 0
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop QN]
        puts $chain_file "$chain $position [$flop getName]"
        incr position
    }

    # The RTL ties scan_out low: its driver goes, and a buffer from the last
    # flop takes its place. Once placement has buffered the port, a test_mode
    # gate takes the port buffer's place (flow/scan_out_gates.tcl).
    set out_net [port_net scan_out\[$chain\]]
    set old_drivers {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend old_drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    foreach driver $old_drivers {
        remove_if_unloaded $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    lassign [centre $flop] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan_stitch.tcl: chain $chain has $position flops"
}
close $chain_file
