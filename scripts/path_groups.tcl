# ==============================================================================
# path_groups.tcl : worst setup path of each path group of one level at SS
# ==============================================================================
# Run in the layout tool with
#   GROUPS_ODB     the placed or routed database
#   GROUPS_LEVEL   lamphun_tile or lamphun_gemm
#   GROUPS_SDC     the level's functional constraints (LAMPHUN_GRADE names the
#                  speed grade)
#   GROUPS_LIBS    SS Liberty of the cells, macros and, at the top, the tile
#   GROUPS_REPORT  the table to write
# and optionally GROUPS_SPEF (extracted parasitics; otherwise global routes
# where the database holds them, else placement estimates).
#
# Each group is a set of path ends named by its start or end registers, ports
# or pins. For each, the table gives the worst slack, the arrival, the start
# and end point and the stages: the cells that the path passes through, the
# start and end registers not counted. Clocks are ideal until the database
# holds a tree, as in the flow's own reports, and the scan flops, clock gates,
# OCV and uncertainty of the constraints are in. A group whose pattern finds
# no pin, or whose query ends with no path, is written as such and makes the
# run fail.

foreach name {GROUPS_ODB GROUPS_LEVEL GROUPS_SDC GROUPS_LIBS GROUPS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "path_groups.tcl: $name is not set"
        exit 1
    }
}

foreach lib $::env(GROUPS_LIBS) {
    read_liberty $lib
}
read_db $::env(GROUPS_ODB)
set block [ord::get_db_block]

set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        set tree_built 1
        break
    }
}
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layers {M2 M3}
proc estimate_wires {} {
    if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
        read_spef $::env(GROUPS_SPEF)
        return spef
    } elseif {![catch {estimate_parasitics -global_routing}]} {
        return global_route
    }
    estimate_parasitics -placement
    return placement
}
estimate_wires
set ::clock_tree_built $tree_built
read_sdc $::env(GROUPS_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set wires [estimate_wires]

# ------------------------------------------------------------------------------
# Pins by register name
# ------------------------------------------------------------------------------
# Register data pins and clock pins whose instance name matches a regular
# expression; the netlist is flat, so the names carry the RTL's hierarchy.
set register_cells [all_registers -cells]
proc register_pins {pattern pin_names} {
    set pins {}
    foreach cell $::register_cells {
        if {[regexp -- $pattern [get_full_name $cell]]} {
            foreach pin_name $pin_names {
                set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
                if {[llength $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}
proc macro_pins {master direction} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
proc macro_inputs {masters} {
    set pins {}
    foreach master $masters {
        foreach pin [macro_pins $master in] {
            if {[get_property $pin is_clock] ne "1"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
proc macro_cells {masters} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    return $cells
}
proc flop_clock_pins {pattern} { return [register_pins $pattern {CLK}] }
proc flop_data_pins {pattern} { return [register_pins $pattern {D}] }

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Each entry: name, then the options of find_timing_paths that pick it, with
# the pin lists built above.
set groups {}
if {$::env(GROUPS_LEVEL) eq "lamphun_tile"} {
    lappend groups [list "multiply" -to [flop_data_pins {mac\.product\[}]]
    lappend groups [list "accumulate" -from [flop_clock_pins {mac\.product\[}] -to [flop_data_pins {mac\.accumulator\[}]]
    lappend groups [list "operation code" -from [flop_clock_pins {^op_accumulate}]]
    lappend groups [list "emit and drain" -to [flop_data_pins {mac\.emit\[}]]
    lappend groups [list "B feed (north inputs)" -from [get_ports {b_north_in[*]}]]
    lappend groups [list "hop inputs (west, east)" -from [get_ports {a_west_in[*] op_west_in[*] drain_east_in[*]}]]
    lappend groups [list "hop outputs (east, west)" -to [get_ports {a_east_out[*] op_east_out[*] drain_west_out[*]}]]
    lappend groups [list "control inputs" -from [get_ports {array_en drain_shift rst_n}]]
    lappend groups [list "all" ]
} else {
    set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x21}
    lappend groups [list "B feed (B macros to the slice registers)" -from [macro_cells fakeram7_64x256]]
    lappend groups [list "macro reads (other macros)" -from [macro_cells {fakeram_256x64 fakeram_256x128 fakeram7_64x21}]]
    lappend groups [list "macro inputs" -to [macro_inputs $sram_masters]]
    lappend groups [list "hop into the tiles" -to [get_pins -hierarchical -quiet {g_tile[*].u_tile/*_in*}]]
    lappend groups [list "from the tiles" -from [get_cells -quiet {g_tile[*].u_tile}]]
    lappend groups [list "operand stream port" -from [get_ports {s_axis_op_tdata[*] s_axis_op_tvalid s_axis_op_tlast}]]
    lappend groups [list "operand stream ready" -to [get_ports s_axis_op_tready]]
    lappend groups [list "result stream port" -to [get_ports {m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast}]]
    lappend groups [list "result stream ready" -from [get_ports m_axis_res_tready]]
    lappend groups [list "register port inputs" -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]]
    lappend groups [list "register port outputs" -to [get_ports {reg_ack reg_rdata[*] reg_err reg_irq}]]
    lappend groups [list "cfg_clk registers" -from [get_clocks cfg_clk] -to [get_clocks cfg_clk]]
    lappend groups [list "crossings core_clk to cfg_clk" -from [get_clocks core_clk] -to [get_clocks cfg_clk]]
    lappend groups [list "crossings cfg_clk to core_clk" -from [get_clocks cfg_clk] -to [get_clocks core_clk]]
    lappend groups [list "converter and loader" -to [flop_data_pins {^u_loader\.}]]
    lappend groups [list "readout and normalizer" -to [flop_data_pins {^u_readout\.}]]
    lappend groups [list "B feed registers" -to [flop_data_pins {^u_b_feed\.|^g_strip}]]
    lappend groups [list "sequencer" -to [flop_data_pins {^u_sequencer\.}]]
    lappend groups [list "all"]
}

# ------------------------------------------------------------------------------
# Worst path of each group
# ------------------------------------------------------------------------------
proc stages {path_end} {
    set instances {}
    set points [get_property $path_end points]
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set instance [string range $name 0 [string last / $name]-1]
        if {$instance ne "" && $instance ni $instances} {
            lappend instances $instance
        }
    }
    return [llength $instances]
}

set failures 0
set report [open $::env(GROUPS_REPORT) w]
puts $report [format "# %s, %s, LAMPHUN_GRADE %s, wires from %s, clocks %s" $::env(GROUPS_LEVEL) \
    [file tail $::env(GROUPS_ODB)] $::env(LAMPHUN_GRADE) $wires [expr {$tree_built ? "propagated" : "ideal"}]]
puts $report [format "%-42s %9s %9s %6s  %s" group slack_ps arrival stages "start -> end"]
foreach group $groups {
    set name [lindex $group 0]
    set options [lrange $group 1 end]
    set empty 0
    foreach {option value} $options {
        if {[llength $value] == 0} {
            set empty 1
        }
    }
    if {$empty} {
        puts $report [format "%-42s %9s   no pin matches the group" $name FAIL]
        incr failures
        continue
    }
    set path_ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$options]
    if {[llength $path_ends] == 0} {
        puts $report [format "%-42s %9s   no path" $name FAIL]
        incr failures
        continue
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    set arrival [get_property $path_end arrival]
    puts $report [format "%-42s %9.1f %9.1f %6d  %s -> %s" $name $slack $arrival [stages $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
if {$failures} {
    puts stderr "path_groups.tcl: $failures groups without a path"
    exit 1
}
