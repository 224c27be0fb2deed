# ==========================================================================
# timing_report.tcl : lamphun_gemm slack of one mode at one corner
# ==========================================================================
#
# Run with LAYOUT_SCRIPT and TIMING_ODB, TIMING_LIBS, TIMING_SDC,
# TIMING_RC and TIMING_REPORT set; TIMING_SPEF, if given, replaces the
# wire estimates. The SDC is read as sign-off reads it,
# with the test ports under the mode's case analysis. Clocks stay ideal
# until the database holds a tree.

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)

# Port budgets count from the tree's mean arrival once it is built
set block [ord::get_db_block]
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        set tree_built 1
        break
    }
}
# Global routes where the database holds them, else placement estimates.
# Wires are estimated ahead of the SDC, whose port budgets take the
# reference pin nearest the registers' mean arrival, as sign-off does on
# its extracted layout.
source $::env(TIMING_RC)
set_wire_rc -clock -layers {M2 M3}
proc estimate_wires {} {
    if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
        read_spef $::env(TIMING_SPEF)
    } elseif {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
    }
}
estimate_wires
set ::clock_tree_built $tree_built
read_sdc $::env(TIMING_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_wires

set report $::env(TIMING_REPORT)
file delete $report

# --------------------------------------------------------------------------
# Cells by threshold voltage
# --------------------------------------------------------------------------
# Taps, ties, fill, macros and tiles are left out of the count.
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set handle [open $report a]
puts $handle [format "cells %d  area %.1f um2  LVT %d  RVT %d  SLVT %d (%.1f%%)" $total $cell_area \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
close $handle

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
tee -file $report -append {report_design_area}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -sort_by_slack -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}

# --------------------------------------------------------------------------
# Hold buffers ahead of the SRAM macros' inputs
# --------------------------------------------------------------------------
# Counted back from each macro input through the chain of hold buffers that
# repair inserted (instances named hold*), which tells how much of the
# macros' hold window the early macro clock branch leaves to buffers.
set macro_inputs 0
set buffered_inputs 0
set hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr macro_inputs
        set net [$iterm getNet]
        set found 0
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver {}
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]]} {
                break
            }
            dict set hold_buffers [$driver getName] 1
            set found 1
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        incr buffered_inputs $found
    }
}
set handle [open $report a]
puts $handle [format "SRAM macro inputs %d, %d behind hold buffers, %d hold buffers on them" \
    $macro_inputs $buffered_inputs [dict size $hold_buffers]]
close $handle

# --------------------------------------------------------------------------
# Clock arrivals, once the tree is built
# --------------------------------------------------------------------------
# Registers of the top against the tiles' clock pins, early and late, and
# the step between neighbouring tiles' pins.
proc rise_arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return {}
    }
    return $value
}

if {$tree_built} {
    set handle [open $report a]
    foreach clock {core_clk cfg_clk} {
        foreach side {min max} {
            set arrivals {}
            foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set arrival [rise_arrival $pin $side]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            set arrivals [lsort -real $arrivals]
            set count [llength $arrivals]
            if {$count == 0} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
            puts $handle [format "%s %s registers %d: latency %.1f to %.1f, mean %.1f, 1%% %.1f, 99%% %.1f" \
                $clock $side $count [lindex $arrivals 0] [lindex $arrivals end] $mean \
                [lindex $arrivals [expr {int(0.01 * $count)}]] [lindex $arrivals [expr {int(0.99 * $count)}]]]
        }
    }
    set previous {}
    for {set tile 0} {$tile < 8} {incr tile} {
        set pin [get_pins "g_tile\[$tile\].u_tile/core_clk"]
        set early [rise_arrival $pin min]
        set late [rise_arrival $pin max]
        set step ""
        if {$previous ne ""} {
            set step [format "step %+.1f" [expr {$late - $previous}]]
        }
        puts $handle [format "tile %d core_clk pin: early %.1f late %.1f %s" $tile $early $late $step]
        set previous $late
    }
    close $handle
    tee -file $report -append {report_clock_skew -digits 1}
    tee -file $report -append {report_clock_skew -hold -digits 1}
}
