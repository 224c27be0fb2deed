# ==============================================================================
# views_timing.tcl : the top's timing on the hand-off views of its tile
# ==============================================================================
# A session as chip integration would run one: the kit's LEF with the
# tile's abstract (in the layout tool), the cell libraries of one corner with
# the tile's Liberty view of that corner, the top's delivered netlist and
# SPEF, and the delivered stand-alone SDC of one mode and corner. It reads
# back those views, and gives the slack across the tiles' boundary for the
# comparison with flat timing. A view that is missing or does not link, an
# unannotated net or a slack that is not a number fails the session.

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) is missing"
    }
    return $::env($name)
}

proc ps {time} {
    expr {$time * [sta::unit_scale time] / 1e-12}
}

set out_dir $::env(VT_OUT)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The layout tool reads the LEF abstracts too; the timer reads only the
# Liberty views, and gives the figures that compare with flat timing.
set with_lef [expr {[info commands read_lef] ne ""}]
if {$with_lef} {
    read_lef [input_file VT_TECH_LEF]
    foreach lef $::env(VT_LEFS) {
        if {![file readable $lef]} {
            error "LEF $lef is missing"
        }
        read_lef $lef
    }
    set tile_lef [input_file VT_TILE_LEF]
    read_lef $tile_lef
} else {
    set tile_lef "not read by this tool"
}
foreach library [concat $::env(VT_LIBS) [list [input_file VT_TILE_LIB]]] {
    if {![file readable $library]} {
        error "library $library is missing"
    }
    read_liberty $library
}
read_verilog [input_file VT_NETLIST]
link_design lamphun_gemm

set black_boxes {}
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $instance]
    }
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no library cell, among them [lrange $black_boxes 0 4]"
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lamphun_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != $::env(VT_TILE_COUNT)} {
    error "found [llength $tiles] tile instances, expected $::env(VT_TILE_COUNT)"
}
set lib_cell [get_lib_cells */lamphun_tile]
if {[llength $lib_cell] != 1} {
    error "the tile's Liberty view has [llength $lib_cell] cells named lamphun_tile"
}
set lib_pins {}
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    lappend lib_pins [get_property $lib_pin name]
}

# The tile must link as the abstract's macro, with the same signal pins as
# its Liberty cell.
if {$with_lef} {
    set master [[ord::get_db] findMaster lamphun_tile]
    if {$master eq "NULL" || ![$master isBlock]} {
        error "lamphun_tile is not a block macro in $tile_lef"
    }
    foreach tile $tiles {
        set inst [[ord::get_db_block] findInst $tile]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lamphun_tile"} {
            error "$tile is not linked to the abstract"
        }
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    if {[llength $lef_only] || [llength $lib_only]} {
        error "tile pins differ: abstract only [lrange $lef_only 0 4], Liberty only [lrange $lib_only 0 4]"
    }
    puts "views: [llength $tiles] tiles link to the abstract and the Liberty view, [llength $lef_pins] signal pins each"
} else {
    puts "views: [llength $tiles] tiles link to the Liberty view, [llength $lib_pins] pins each"
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
read_spef [input_file VT_SPEF]
set sdc [input_file VT_SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Drivers left without parasitics; tie cells and unloaded outputs aside
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        error "parasitic annotation report not understood: [string range $text 0 200]"
    }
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
set missing [unannotated_drivers]
set unannotated [llength $missing]
puts "views: $unannotated loaded nets without parasitics [lrange $missing 0 4]"

# ------------------------------------------------------------------------------
# Groups across the tiles' boundary
# ------------------------------------------------------------------------------
set top_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
    lappend top_starts $pin
}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
    lappend top_ends $pin
}
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        switch [get_property $pin direction] {
            input {
                if {![sta::is_clock $pin]} {
                    lappend tile_inputs $pin
                }
            }
            output { lappend tile_outputs $pin }
        }
    }
}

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

set groups {}
for {set index 0} {$index + 1 < [llength $tiles]} {incr index} {
    set west [lindex $tiles $index]
    set east [lindex $tiles $index+1]
    dict set groups "hop $index>[expr {$index + 1}]" \
        [list -through [get_pins [list $west/a_east_out* $west/op_east_out*]]]
    dict set groups "hop [expr {$index + 1}]>$index" \
        [list -through [get_pins $east/drain_west_out*]]
}
dict set groups "top>tile" [list -from $top_starts -to $tile_inputs]
dict set groups "tile>top" [list -through $tile_outputs -to $top_ends]
# The same between registers only: a port's budget counts from the mean
# clock arrival, which differs between flat timing and the top alone.
dict set groups "reg>tile" [list -from [lrange $top_starts [llength [all_inputs]] end] -to $tile_inputs]
dict set groups "tile>reg" [list -through $tile_outputs -to [lrange $top_ends [llength [all_outputs]] end]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set summary [open $out_dir/summary.txt w]
set report [open $out_dir/views.rpt w]
puts $report "lamphun_gemm on its tile's views: $::env(VT_LABEL)"
puts $report "tile LEF     $tile_lef"
puts $report "tile Liberty $::env(VT_TILE_LIB)"
puts $report "netlist      $::env(VT_NETLIST)"
puts $report "SPEF         $::env(VT_SPEF)"
puts $report "SDC          $sdc"
puts $report ""
puts $summary "label $::env(VT_LABEL)"
puts $summary "unannotated $unannotated"
foreach name {setup hold} side {max min} {
    set value [worst_slack -$side]
    if {![string is double -strict $value] || abs([ps $value]) > 1e6} {
        error "worst $name slack is not a number: $value"
    }
    set $name [ps $value]
    puts $summary [format "%s %.1f" $name [ps $value]]
    puts $report [format "%-10s %9.1f" "all $name" [ps $value]]
}
dict for {name options} $groups {
    foreach side {max min} label {setup hold} {
        set worst [worst_path $side {*}$options]
        if {$worst eq ""} {
            puts $report [format "%-10s %9s  no constrained path" $name "-"]
            puts $summary "[string map {" " _} $name]_$label none"
            continue
        }
        lassign $worst slack from to
        puts $report [format "%-10s %9.1f  %s %s -> %s" $name $slack $label $from $to]
        puts $summary [format "%s_%s %.1f" [string map {" " _} $name] $label $slack]
    }
}
close $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $out_dir/views.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out_dir/views.rpt
foreach name {"top>tile" "tile>top"} {
    report_checks -path_delay max -digits 1 {*}[dict get $groups $name] >> $out_dir/views.rpt
    report_checks -path_delay min -digits 1 {*}[dict get $groups $name] >> $out_dir/views.rpt
}

set verdict [expr {$unannotated == 0 ? "PASS" : "FAIL"}]
puts $summary "verdict $verdict"
close $summary
puts [format "views %s: setup %.1f ps, hold %.1f ps, %d unannotated, read-back %s" \
    $::env(VT_LABEL) $setup $hold $unannotated $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
