# ==============================================================================
# flat_timing.tcl : flat slack of lamphun_gemm across its tiles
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

# Times in the libraries' unit, as picoseconds
proc ps {time} {
    expr {$time * [sta::unit_scale time] / 1e-12}
}

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------
foreach library $::env(FLAT_LIBS) {
    if {![file readable $library]} {
        error "library $library is missing"
    }
    read_liberty $library
}
read_verilog [input_file FLAT_TILE_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design lamphun_gemm

# The linker turns a cell it can't find into an empty black box, so a
# missing library or netlist would drop paths without an error.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $instance]
    }
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no library cell, among them [lrange $black_boxes 0 4]"
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lamphun_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
    error "found [llength $tiles] tile instances, expected $::env(FLAT_TILE_COUNT)"
}
foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} {
        error "$tile did not link to the tile's netlist"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
proc read_parasitics {} {
    read_spef [input_file FLAT_TOP_SPEF]
    foreach tile $::tiles {
        read_spef -path $tile [input_file FLAT_TILE_SPEF]
    }
}
read_parasitics

# Drivers left without parasitics, tie cells and unloaded outputs aside
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set cell [[$driver instance] liberty_cell]
            if {[llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]] == 0} {
                continue
            }
        } else {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            lappend missing $name
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            continue
        }
        lappend missing [get_full_name $driver]
    }
    return $missing
}
set unannotated [unannotated_drivers]
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets have no parasitics, among them [lrange $unannotated 0 4]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built $::env(FLAT_TREE_BUILT)
read_sdc [input_file FLAT_SDC]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation

# The SDC's arrival queries fix each net's reduced model, which a load set
# after them does not reach: read the parasitics again.
read_parasitics

if {[info exists ::flat_load_only]} {
    return
}

# ------------------------------------------------------------------------------
# Path groups across the hierarchy
# ------------------------------------------------------------------------------
proc in_tile {pin} {
    string match g_tile* [get_full_name $pin]
}

set top_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
    if {![in_tile $pin]} {
        lappend top_starts $pin
    }
}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
    if {![in_tile $pin]} {
        lappend top_ends $pin
    }
}
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        switch [get_property $pin direction] {
            input { lappend tile_inputs $pin }
            output { lappend tile_outputs $pin }
        }
    }
}

# Worst path of a group as {slack_ps startpoint endpoint}; slack is empty
# where the group has no constrained path.
proc worst_path {side args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [ps [get_property $end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Hops: the east outputs of tile t reach only tile t+1, and the drain
# outputs of tile t+1 only tile t.
set groups {}
for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    set west [lindex $tiles $index]
    set east [lindex $tiles $index+1]
    dict set groups "hop $index>[expr {$index + 1}]" \
        [list -through [get_pins [list $west/a_east_out* $west/op_east_out*]]]
    dict set groups "hop [expr {$index + 1}]>$index" \
        [list -through [get_pins $east/drain_west_out*]]
}
dict set groups "top>tile" [list -from $top_starts -through $tile_inputs]
dict set groups "tile>top" [list -through $tile_outputs -to $top_ends]
# The same between registers only: a port's budget counts from the mean
# clock arrival, which differs between flat timing and the top alone.
dict set groups "reg>tile" [list -from [lrange $top_starts [llength [all_inputs]] end] -through $tile_inputs]
dict set groups "tile>reg" [list -through $tile_outputs -to [lrange $top_ends [llength [all_outputs]] end]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report $out_dir/flat.rpt
set summary [open $out_dir/summary.txt w]
set handle [open $report w]
puts $handle "lamphun_gemm flat: $::env(FLAT_LABEL)"
puts $handle "top netlist  $::env(FLAT_TOP_NETLIST)"
puts $handle "top SPEF     $::env(FLAT_TOP_SPEF)"
puts $handle "tile netlist $::env(FLAT_TILE_NETLIST)"
puts $handle "tile SPEF    $::env(FLAT_TILE_SPEF), on [join $tiles {, }]"
puts $handle "SDC          $::env(FLAT_SDC)"
puts $handle ""
close $handle

foreach name {setup hold} side {max min} {
    set value [worst_slack -$side]
    if {![string is double -strict $value] || abs([ps $value]) > 1e6} {
        error "worst $name slack is not a number: $value"
    }
    set $name [ps $value]
}
puts $summary "label $::env(FLAT_LABEL)"
puts $summary [format "setup %.1f" $setup]
puts $summary [format "hold %.1f" $hold]

set handle [open $report a]
puts $handle [format "%-10s %9s  %s" "" "slack ps" "worst path"]
puts $handle [format "%-10s %9.1f" "all setup" $setup]
puts $handle [format "%-10s %9.1f" "all hold" $hold]
dict for {name options} $groups {
    foreach side {max min} label {setup hold} {
        set worst [worst_path $side {*}$options]
        if {$worst eq ""} {
            puts $handle [format "%-10s %9s  no constrained path" "$name" "-"]
            puts $summary "[string map {" " _} $name]_$label none"
            continue
        }
        lassign $worst slack from to
        puts $handle [format "%-10s %9.1f  %s %s -> %s" $name $slack $label $from $to]
        puts $summary [format "%s_%s %.1f" [string map {" " _} $name] $label $slack]
    }
}
puts $handle ""
close $handle

report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 30 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
foreach name {"hop 0>1" "top>tile" "tile>top"} {
    report_checks -path_delay max -fields {slew cap} -digits 1 {*}[dict get $groups $name] >> $report
    report_checks -path_delay min -fields {slew cap} -digits 1 {*}[dict get $groups $name] >> $report
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts $summary "verdict $verdict"
close $summary
puts [format "flat %s: setup %.1f ps, hold %.1f ps, %s" $::env(FLAT_LABEL) $setup $hold $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
