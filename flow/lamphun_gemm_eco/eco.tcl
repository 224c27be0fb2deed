# ==============================================================================
# eco.tcl : interrupt ECO on the routed top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Start inventory
# ------------------------------------------------------------------------------
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "eco: start with [dict size $start_cells] instances and [dict size $start_nets] nets"

# Routes of the nets that the edits touch are updated once they are placed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Chain end and clock leaf
# ------------------------------------------------------------------------------
# The chain's last flop is found from its scan output back through the port
# buffer and any buffers or inverters on the way.
set chain $::env(ECO_CHAIN)
set scan_out [$block findBTerm "scan_out\[$chain\]"]
set net [$scan_out getNet]
set chain_load ""
while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$chain\]: no flop found"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "scan_out\[$chain\]: [$inst getName] is not a buffer or inverter"
    }
    set chain_load [lindex $inputs 0]
    set net [$chain_load getNet]
}
set chain_last $inst
set chain_net $net
set clock_leaf [[$chain_last findITerm CLK] getNet]
set scan_enable [[$chain_last findITerm SE] getNet]
puts "eco: chain $chain ends at [$chain_last getName], clock leaf [$clock_leaf getName],\
    scan enable [$scan_enable getName], toward the port through [[$chain_load getInst] getName]"

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------
set new_nets [dict create]
set net_index 0
proc new_net {label} {
    global new_nets net_index block
    incr net_index
    set net [odb::dbNet_create $block "eco_irq_net_$net_index"]
    dict set new_nets $label $net
    return $net
}

set register_masters [dict create]
foreach entry $eco_register_pins {
    lassign $entry name master pins
    dict set register_masters $name [list $master $pins]
}

set new_flops {}
foreach name $eco_new_registers {
    lassign [dict get $register_masters $name] master pins
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
        error "$name: no scan twin for $master"
    }
    set flop [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"] [db_name $name]]
    [$flop findITerm CLK] connect $clock_leaf
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect [new_net [dict get $pins QN]]
    lappend new_flops $flop
}

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
# A leaf is the output of a register or an instantiated cell, whose name is
# the same in both syntheses.
foreach entry $eco_leaves {
    lassign $entry net_name kind cell pin
    if {[dict exists $new_nets $net_name]} {
        continue
    }
    if {$kind ne "cell"} {
        error "leaf $net_name: a $kind is not expected in these cones"
    }
    set iterm [[find_inst $cell] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net $net_name]
    } else {
        dict set new_nets $net_name [$iterm getNet]
    }
}

proc net_for {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        new_net $name
    }
    return [dict get $new_nets $name]
}

set cone_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell [odb::dbInst_create $block [$db findMaster $master] "eco_irq[string trimright $name _]"]
    dict for {pin net_name} $pins {
        [$cell findITerm $pin] connect [net_for $net_name]
    }
    lappend cone_cells $cell
}

# Register inputs: the release's registers leave their old cones
set old_nets {}
foreach name $eco_registers {
    lassign [dict get $register_masters $name] master pins
    set flop [find_inst $name]
    set d_pin [$flop findITerm D]
    if {[lsearch -exact $eco_new_registers $name] < 0} {
        lappend old_nets [$d_pin getNet]
        $d_pin disconnect
    }
    $d_pin connect [net_for [dict get $pins D]]
}

# ------------------------------------------------------------------------------
# Output port
# ------------------------------------------------------------------------------
# Each register output leaves through a port buffer of the release's kind,
# placed later beside the others.
set port_buffer_master [[[[$block findBTerm reg_err] getNet] getFirstOutput] getInst]
set port_buffer_master [$port_buffer_master getMaster]
set port_buffers {}
foreach port $eco_ports {
    set port_net [odb::dbNet_create $block $port]
    set bterm [odb::dbBTerm_create $port_net $port]
    $bterm setIoType OUTPUT
    $bterm setSigType SIGNAL
    set buffer [odb::dbInst_create $block $port_buffer_master "eco_irq_output_$port"]
    [$buffer findITerm A] connect [net_for $port]
    [$buffer findITerm Y] connect $port_net
    lappend port_buffers $buffer
}

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------
# The new flops join the end of the chain in order of name, and the last of
# them drives the path to the scan output.
set previous $chain_net
foreach flop $new_flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
$chain_load disconnect
$chain_load connect $previous

# ------------------------------------------------------------------------------
# Gates that drive nothing
# ------------------------------------------------------------------------------
set removed {}
set work {}
foreach net $old_nets {
    lappend work [$net getName]
}
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        set work [concat $work $inputs]
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates drive nothing and are removed"

# ------------------------------------------------------------------------------
# Placement beside the register port
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells it connects to, and
# a few rounds bring the cells that connect only to new cells among them.
set new_cells [concat $new_flops $cone_cells $port_buffers]
set placed [dict create]
foreach round {1 2 3 4} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] && [$net getName] eq [$clock_leaf getName]} {
                continue
            }
            if {$net eq $clock_leaf || $net eq $scan_enable} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start_cells [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [inst_center $neighbour] cx cy
                    incr x $cx
                    incr y $cy
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no place found for [$inst getName]"
    }
}

# Every filler is lifted while the new cells and repair buffers are
# legalized, since the legalizer pushes fillers aside. Those that no new
# cell overlaps are put back under their own names afterwards.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fillers lifted"

proc lock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
proc unlock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [dict get $start_cells $name]
        }
    }
}

# The library's narrow cells and flops without a scan twin stay out
set_dont_use $::env(DONT_USE_CELLS)

lock_start_cells
detailed_placement
unlock_start_cells

# ------------------------------------------------------------------------------
# Pin of the new port
# ------------------------------------------------------------------------------
# The pin takes the register outputs' layer and size, on the nearest free
# slot of their pitch above or below them on the west edge.
set reference [lindex [[$block findBTerm reg_err] getBPins] 0]
set reference_box [lindex [$reference getBoxes] 0]
set pin_layer [$reference_box getTechLayer]
set pin_width [expr {[$reference_box xMax] - [$reference_box xMin]}]
set pin_height [expr {[$reference_box yMax] - [$reference_box yMin]}]
set output_ys {}
set used_ys {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == 0 && [$box getTechLayer] eq $pin_layer} {
                lappend used_ys [$box yMin]
                if {[regexp {^reg_(ack|rdata|err)} [$bterm getName]]} {
                    lappend output_ys [$box yMin]
                }
            }
        }
    }
}
set output_ys [lsort -integer $output_ys]
set pitch [expr {[lindex $output_ys 1] - [lindex $output_ys 0]}]
set pin_y ""
foreach step {1 2 3 4 5 6 7 8} {
    foreach candidate [list [expr {[lindex $output_ys end] + $step * $pitch}] [expr {[lindex $output_ys 0] - $step * $pitch}]] {
        set free 1
        foreach used $used_ys {
            if {abs($used - $candidate) < $pitch} {
                set free 0
            }
        }
        if {$free} {
            set pin_y $candidate
            break
        }
    }
    if {$pin_y ne ""} {
        break
    }
}
if {$pin_y eq ""} {
    error "eco: no free slot for the new pin beside the register outputs"
}
foreach port $eco_ports {
    set bpin [odb::dbBPin_create [$block findBTerm $port]]
    odb::dbBox_create $bpin $pin_layer 0 $pin_y $pin_width [expr {$pin_y + $pin_height}]
    $bpin setPlacementStatus [$reference getPlacementStatus]
    puts "eco: pin $port on [$pin_layer getName] at y [expr {$pin_y / double($dbu)}] um"
}

# ------------------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------------------
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
lappend touched [$chain_load getNet]
# The router keeps what is left of a touched net's wires and joins its new
# pins to them, so the clock leaf and the chain keep most of their routes.
global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Timing repair on the change
# ------------------------------------------------------------------------------
# The repair sees the modes as sign-off does, with the test ports held
# by each mode's case analysis.
set ::clock_tree_built 1
set ports_free $::env(FLOW_TEST_PORTS_FREE)
unset ::env(FLOW_TEST_PORTS_FREE)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc report_change {label} {
    global report_dir
    set file $report_dir/timing_$label.rpt
    report_checks -path_delay max -through [get_cells eco_irq*] -format full_clock_expanded -digits 1 > $file
    report_checks -path_delay min -through [get_cells eco_irq*] -format full_clock_expanded -digits 1 >> $file
    report_checks -path_delay max -to [get_ports reg_*] -group_path_count 3 -digits 1 >> $file
    report_checks -path_delay min -from [get_ports reg_*] -group_path_count 3 -digits 1 >> $file
    puts "eco: $label: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
        hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}
report_change placed

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set touched_names {}
foreach net $touched {
    lappend touched_names [$net getName]
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && [lsearch -exact $touched_names [$net getName]] < 0} {
        $net setDoNotTouch 1
    }
}
$clock_leaf setDoNotTouch 1

# Every start cell and net is held, except the nets that the change
# touched, so that repair works with new buffers and sizes of new cells
# alone, and the clock tree stays as built. Shift mode comes first, for the
# new scan hops.
global_route -start_incremental
foreach sdc [list $::env(ECO_SHIFT_SDC) $::env(ECO_SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
        -skip_last_gasp -skip_gate_cloning -skip_pin_swap {*}$::env(ECO_LAYOUT_REPAIR_ARGS)
}
lock_start_cells
detailed_placement
unlock_start_cells
global_connect
global_route -end_incremental

# Fillers back where no new cell stands
set taken {}
set taken_x0 1e12
set taken_y0 1e12
set taken_x1 -1
set taken_y1 -1
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        set box [$inst getBBox]
        lappend taken $box
        set taken_x0 [expr {min($taken_x0, [$box xMin])}]
        set taken_y0 [expr {min($taken_y0, [$box yMin])}]
        set taken_x1 [expr {max($taken_x1, [$box xMax])}]
        set taken_y1 [expr {max($taken_y1, [$box yMax])}]
    }
}
set removed_fillers {}
foreach filler $fillers {
    lassign $filler name master location orient
    set master [$db findMaster $master]
    lassign $location fx fy
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $fx $fy
    set box [$inst getBBox]
    set overlaps 0
    if {[$box xMax] <= $taken_x0 || [$box xMin] >= $taken_x1 || [$box yMax] <= $taken_y0 || [$box yMin] >= $taken_y1} {
        set taken_here {}
    } else {
        set taken_here $taken
    }
    foreach other $taken_here {
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
            [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            set overlaps 1
            break
        }
    }
    if {$overlaps} {
        odb::dbInst_destroy $inst
        lappend removed_fillers [list $name [$master getName]]
    } else {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
puts "eco: [llength $removed_fillers] fillers stay removed under the new cells"
global_connect

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
estimate_parasitics -global_routing
report_change repaired

# ------------------------------------------------------------------------------
# Detailed route of the change
# ------------------------------------------------------------------------------
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report_dir/route_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Gaps filled, names, inventory
# ------------------------------------------------------------------------------
filler_placement -prefix eco_irq_fill_ $::env(FILL_CELLS)
global_connect

# Every added cell and net carries the ECO's prefix, apart from the new
# registers, which keep the names that synthesis gave them.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        continue
    }
    if {[lsearch -exact $new_flops $inst] < 0 && ![string match eco_irq* $name]} {
        $inst rename "eco_irq_$name"
    }
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name] && ![string match eco_irq* $name] && [lsearch -exact $eco_ports $name] < 0} {
        $net rename "eco_irq_$name"
    }
}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        lassign [dict get $start_places $name] master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $name
        }
        if {$master ne [$inst getMaster]} {
            lappend resized $name
        }
    }
}

set out [open $report_dir/changes.rpt w]
puts $out "chain $chain: last flop [$chain_last getName], clock leaf [$clock_leaf getName]"
puts $out "added [llength $added]"
foreach entry [lsort -index 0 $added] {
    puts $out "  + [join $entry { }]"
}
puts $out "removed [expr {[llength $removed] + [llength $removed_fillers]}]"
foreach entry [concat $removed $removed_fillers] {
    puts $out "  - [join $entry { }]"
}
puts $out "moved [llength $moved]"
foreach name $moved {
    puts $out "  > $name"
}
puts $out "resized [llength $resized]"
foreach name $resized {
    puts $out "  = $name"
}
puts $out "nets touched [llength $touched_names]"
foreach name [lsort $touched_names] {
    if {[dict exists $start_nets $name]} {
        puts $out "  ~ $name"
    }
}
close $out
puts "eco: [llength $added] cells added, [expr {[llength $removed] + [llength $removed_fillers]}] removed,\
    [llength $moved] moved, [llength $resized] resized"
if {[llength $moved] > 0 || [llength $resized] > 0} {
    error "eco: start cells were moved or resized"
}

# ------------------------------------------------------------------------------
# Chain file of the top's own chains
# ------------------------------------------------------------------------------
# Each chain is followed from its scan input, through buffers and inverters,
# to the SI pin of its next flop and at last to its scan output.
proc next_stages {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {![$master isBlock] && [llength [$inst getITerms]] <= 4} {
                set output [output_iterm $inst]
                set inputs 0
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal]} {
                        incr inputs
                    }
                }
                if {$inputs == 1 && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
    lassign $bterm name bterm
    if {![regexp {^scan_in\[(\d+)\]$} $name -> index] || $index < $::env(ECO_FIRST_TOP_CHAIN)} {
        continue
    }
    set net [$bterm getNet]
    set position 0
    while 1 {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            error "eco: chain $index: [llength $stages] next stages after position $position"
        }
        lassign [lindex $stages 0] kind stage
        if {$kind eq "port"} {
            if {$stage ne "scan_out\[$index\]"} {
                error "eco: chain $index ends at $stage"
            }
            break
        }
        puts $chain_file "$index $position [$stage getName]"
        incr position
        set net [[$stage findITerm QN] getNet]
    }
    if {$position > $::env(ECO_CHAIN_LIMIT)} {
        error "eco: chain $index holds $position flops, over $::env(ECO_CHAIN_LIMIT)"
    }
    if {$index == $chain} {
        puts "eco: chain $index holds $position flops"
    }
}
close $chain_file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(FLOW_TEST_PORTS_FREE) $ports_free
read_sdc $::env(ECO_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
