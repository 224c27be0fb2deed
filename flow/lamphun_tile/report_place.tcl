# ==============================================================================
# report_place.tcl : slow-corner timing, area and scan of the placed tile
# ==============================================================================

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORT_DIR)/place_summary.rpt w]

# ------------------------------------------------------------------------------
# Timing at SS
# ------------------------------------------------------------------------------
puts $summary "setup_wns_ps    [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps    [format %.1f [total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORT_DIR)/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $::env(REPORT_DIR)/place_setup_ends.rpt

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set flavours [dict create L 0 R 0 SL 0]
set cells 0
# Spare flops are scan cells on no chain.
source [file join [file dirname [info script]] .. spare_plan.tcl]

set scan_flops 0
set spare_flops 0
set plain_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    if {[string match SDF* $name] && [spare::is_spare $inst]} {
        incr spare_flops
    } elseif {[string match SDF* $name]} {
        incr scan_flops
    } elseif {[string match DFF* $name]} {
        incr plain_flops
    } elseif {[string match ICG* $name]} {
        incr clock_gates
    }
}
puts $summary "core_um         [format %.2f [expr {[$core dx] / double($dbu)}]] x [format %.2f [expr {[$core dy] / double($dbu)}]]"
puts $summary "core_area_um2   [format %.1f $core_area]"
puts $summary "cell_area_um2   [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * $cell_area / $core_area}]]"
puts $summary "cells           $cells"
foreach flavour {L R SL} {
    set count [dict get $flavours $flavour]
    puts $summary "vt_${flavour}_pct [format %8.1f [expr {100.0 * $count / $cells}]]"
}
puts $summary "scan_flops      $scan_flops"
puts $summary "spare_flops     $spare_flops"
puts $summary "plain_flops     $plain_flops"
puts $summary "clock_gates     $clock_gates"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain must run from scan_in[c] through SI and QN of its flops, in the
# order that the stitch wrote, to the test_mode gate of scan_out[c], with
# every SE on scan_en. Repair buffers these nets and may move a load behind a
# pair of inverters, so each net is traced back through buffers and inverters
# with its polarity.
source [file join [file dirname [info script]] .. scan_gate.tcl]

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc source_net {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master] && ![string match HB* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $inverted]
}

set faults {}
set chain_lengths [dict create]
set previous [dict create]
set enable_net [port_net scan_en]
set chain_file [open $::env(LAYOUT_CHAINS)]
while {[gets $chain_file line] >= 0} {
    lassign $line chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "chain $chain: no flop $name"
        continue
    }
    set expected [expr {[dict exists $previous $chain] ? [dict get $previous $chain] : [port_net scan_in\[$chain\]]}]
    if {[source_net [[$inst findITerm SI] getNet]] ne [list $expected 0]} {
        lappend faults "chain $chain: SI of $name is not on the chain"
    }
    if {[source_net [[$inst findITerm SE] getNet]] ne [list $enable_net 0]} {
        lappend faults "chain $chain: SE of $name is not on scan_en"
    }
    dict set previous $chain [[$inst findITerm QN] getNet]
    dict incr chain_lengths $chain
}
close $chain_file

dict for {chain last_net} $previous {
    set gate [scan_gate::port_gate $block scan_out\[$chain\]]
    if {$gate eq ""} {
        lappend faults "chain $chain: scan_out\[$chain\] has no test_mode gate"
    } elseif {[source_net [[scan_gate::chain_input $gate] getNet]] ne [list $last_net 0]} {
        lappend faults "chain $chain: the last flop does not reach scan_out\[$chain\]"
    }
    if {[dict get $chain_lengths $chain] > 700} {
        lappend faults "chain $chain: [dict get $chain_lengths $chain] flops, over 700"
    }
}
if {[dict size $chain_lengths] != 4} {
    lappend faults "[dict size $chain_lengths] chains, not 4"
}
set chained [tcl::mathop::+ 0 {*}[dict values $chain_lengths]]
if {$chained != $scan_flops} {
    lappend faults "$chained flops on chains, $scan_flops scan flops"
}

puts $summary "chain_lengths   [dict values $chain_lengths]"
foreach fault [lrange $faults 0 19] {
    puts $summary "FAULT $fault"
    puts "FAULT $fault"
}
puts $summary "scan_check      [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $summary
if {[llength $faults]} {
    puts "report_place.tcl: [llength $faults] scan faults"
    exit 1
}
