# ==============================================================================
# shift_power.tcl : power of a routed level from simulated activity
# ==============================================================================

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) is missing"
    }
    return $::env($name)
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set out_dir [setting POWER_OUT]
file mkdir $out_dir
set top [setting POWER_TOP]
set block [setting POWER_BLOCK lamphun_tile]

# ------------------------------------------------------------------------------
# Libraries, netlists, parasitics
# ------------------------------------------------------------------------------
foreach library [setting POWER_LIBS] {
    if {![file readable $library]} {
        error "library $library is missing"
    }
    read_liberty $library
}
if {[setting POWER_BLOCK_NETLIST] ne ""} {
    read_verilog [input_file POWER_BLOCK_NETLIST]
}
read_verilog [input_file POWER_NETLIST]
link_design $top

set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $instance]
    }
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no library cell, among them [lrange $black_boxes 0 4]"
}

set blocks [lmap cell [get_cells -quiet -filter "ref_name == $block" *] { get_full_name $cell }]
read_spef [input_file POWER_SPEF]
foreach instance $blocks {
    read_spef -path $instance [input_file POWER_BLOCK_SPEF]
}

# ------------------------------------------------------------------------------
# Clocks, drivers and loads
# ------------------------------------------------------------------------------
set time_unit [sta::unit_scale time]
foreach {clock period_ns} [setting POWER_CLOCKS] {
    create_clock -name $clock -period [expr {$period_ns * 1e-9 / $time_unit}] [get_ports $clock]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load [expr {5e-15 / [sta::unit_scale capacitance]}] [all_outputs]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
# Either net activity from scripts/saif_activity.py, or sign-off's own
# activity script, which fills ::so::activity and applies it by pin name.
# The simulator's SAIF holds nets alone, which the timer's read_saif does not
# carry to the cells' pins, so each net's activity is set on every pin of it.
set missing_nets {}
proc net_activity {name density duty} {
    set net [get_nets -quiet $name]
    set port [get_ports -quiet $name]
    if {$net eq "" && $port eq ""} {
        # A macro's own port, dumped from inside its model
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            sta::set_power_pin_activity $pin $density $duty
        } else {
            lappend ::missing_nets $name
        }
        return
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
    }
    if {$port ne "" && [get_property $port direction] eq "input"} {
        sta::set_power_input_port_activity $port $density $duty
    }
}
namespace eval ::so {}
source [input_file POWER_ACTIVITY]
if {[llength $missing_nets]} {
    puts "shift_power: [llength $missing_nets] nets of the activity file are not in the netlist,\
        among them [lrange $missing_nets 0 4]"
}

# Pins whose activity came from the file, as sign-off counts them
set pins 0
set annotated 0
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}

# ------------------------------------------------------------------------------
# Power by instance of the level
# ------------------------------------------------------------------------------
with_output_to_variable report { report_power -digits 6 }
set handle [open [file join $out_dir power.rpt] w]
puts $handle $report
close $handle
puts $report

# Sign-off's figures for the macros come on top of their Liberty power. In
# the access basis each is scaled to the run's clock and to the share of the
# run with its chip enable high.
set macro_mw [dict create]
foreach {cell milliwatts} [setting POWER_MACRO_MW] {
    dict set macro_mw $cell $milliwatts
}
set macro_basis [setting POWER_MACRO_BASIS full]
set macro_rate [setting POWER_MACRO_RATE 1.0]
set block_mw [setting POWER_BLOCK_MW]

set scene [sta::cmd_scene]
set watts [dict create]
set parts [dict create cells 0.0 blocks 0.0 macros 0.0 added 0.0 leakage 0.0]
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set owner [lindex [split $name /] 0]
    if {$owner ne $name && $block_mw ne ""} {
        continue
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    dict set parts leakage [expr {[dict get $parts leakage] + $leakage}]
    if {$owner ne $name} {
        if {![dict exists $watts $owner]} {
            dict set watts $owner 0.0
        }
        dict set watts $owner [expr {[dict get $watts $owner] + $total}]
        dict set parts blocks [expr {[dict get $parts blocks] + $total}]
        continue
    }
    set cell [get_property $instance ref_name]
    set part [expr {[dict exists $macro_mw $cell] ? "macros" : "cells"}]
    dict set parts $part [expr {[dict get $parts $part] + $total}]
    if {[dict exists $macro_mw $cell]} {
        set share 1.0
        if {$macro_basis eq "access"} {
            set share [expr {$macro_rate * [lindex [get_property [get_pins $name/ce_in] activity] 1]}]
        }
        set added [expr {[dict get $macro_mw $cell] * 1e-3 * $share}]
        set total [expr {$total + $added}]
        dict set parts added [expr {[dict get $parts added] + $added}]
    }
    dict set watts $name $total
}
if {$block_mw ne ""} {
    foreach instance $blocks {
        dict set watts $instance [expr {$block_mw * 1e-3}]
        dict set parts blocks [expr {[dict get $parts blocks] + $block_mw * 1e-3}]
    }
}

set table [open [file join $out_dir instances.tsv] w]
puts $table "instance\twatts"
set total 0.0
dict for {name value} $watts {
    puts $table "$name\t$value"
    set total [expr {$total + $value}]
}
close $table

# ------------------------------------------------------------------------------
# Toggle density at the scan flops' outputs
# ------------------------------------------------------------------------------
set period_s [expr {[lindex [setting POWER_CLOCKS] 1] * 1e-9}]
set flops 0
set toggles 0.0
foreach instance [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        set toggles [expr {$toggles + [lindex [get_property $pin activity] 0] * $period_s}]
        incr flops
    }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set summary [open [file join $out_dir summary.txt] w]
foreach {key value} [list \
    total_mw [expr {$total * 1e3}] \
    cells_mw [expr {[dict get $parts cells] * 1e3}] \
    blocks_mw [expr {[dict get $parts blocks] * 1e3}] \
    block_count [llength $blocks] \
    macros_liberty_mw [expr {[dict get $parts macros] * 1e3}] \
    macros_added_mw [expr {[dict get $parts added] * 1e3}] \
    leakage_mw [expr {[dict get $parts leakage] * 1e3}] \
    pins $pins \
    missing_nets [llength $missing_nets] \
    scan_flops $flops \
    flop_toggle_pct [expr {$flops ? 100.0 * $toggles / $flops : 0.0}] \
    annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]] {
    puts $summary [format "%-18s %s" $key $value]
    puts [format "shift_power: %-18s %s" $key $value]
}
close $summary
