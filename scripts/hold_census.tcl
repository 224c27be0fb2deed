# ==========================================================================
# hold_census.tcl : hold buffers by endpoint class and check
# ==========================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "hold_census.tcl: $name is not set"
    }
    return $default
}

proc readable {file} {
    if {![file readable $file]} {
        error "hold_census.tcl: cannot read $file"
    }
    return $file
}

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc row {channel args} {
    puts $channel [join $args \t]
}

if {[catch {

# Inputs
set odb       [readable [setting CENSUS_ODB]]
set spef      [readable [setting CENSUS_SPEF]]
set sdc       [readable [setting CENSUS_SDC]]
set libraries [lmap library [setting CENSUS_LIBS] { readable $library }]
set mode      [setting CENSUS_MODE]
set corner    [setting CENSUS_CORNER]
set out_dir   [setting CENSUS_OUT]
set pattern   [setting CENSUS_HOLD_PATTERN {^hold[0-9]+$}]
set minimum   [setting CENSUS_MIN_BUFFERS 1]
set worst_count [setting CENSUS_WORST 50]
if {$mode ni {func shift}} {
    error "hold_census.tcl: CENSUS_MODE is '$mode', not func or shift"
}
if {$corner ni {FF SS}} {
    error "hold_census.tcl: CENSUS_CORNER is '$corner', not FF or SS"
}
file mkdir $out_dir
set prefix [file join $out_dir ${mode}_$corner]

# Design and parasitics
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints as sign-off reads them
# The port budgets take the mean clock arrival from the tree, so the tree
# counts as built. The extraction is read again after the SDC, because an
# arrival asked for inside it leaves reduced net models behind.
unset -nocomplain ::env(FLOW_TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Netlist helpers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
    regexp $::pattern [$inst getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

proc is_sequential {master} {
    regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

proc load_class {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fakeram* $master]} { return sram }
    if {$master eq "lamphun_tile"} { return tile_pin }
    if {[string match SDF* $master] && $pin eq "SI"} { return scan_si }
    if {[is_sequential $master] && $pin eq "D"} { return other_d }
    return other
}

proc driver_class {driver} {
    if {[string match *dbBTerm* $driver]} { return input_port }
    set master [[[$driver getInst] getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {$master eq "lamphun_tile"} { return tile_out }
    if {[string match fakeram* $master]} { return sram_out }
    if {[is_sequential $master]} { return flop_$pin }
    if {[string match ICG* $master]} { return clock_gate }
    if {[string match TIE* $master]} { return tie }
    return logic
}

# Loads past a hold buffer, through further hold buffers and repeaters
proc terminals {inst} {
    set name [$inst getName]
    if {[info exists ::terminal_memo($name)]} { return $::terminal_memo($name) }
    set found {}
    set net [[signal_iterm $inst output] getNet]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            lappend found [list [$bterm getName] output_port port]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend found {*}[terminals $load]
            } else {
                lappend found [list [iterm_name $iterm] [load_class $iterm] [[$load getMaster] getName]]
            }
        }
    }
    set ::terminal_memo($name) [lsort -unique $found]
}

# Real driver ahead of a hold buffer, through repeaters that are no hold buffers
proc source_of {inst} {
    set through 0
    while 1 {
        set driver [net_driver [[signal_iterm $inst input] getNet]]
        if {$driver eq ""} { return [list - undriven $through] }
        if {[string match *dbBTerm* $driver]} { return [list [$driver getName] input_port $through] }
        set inst [$driver getInst]
        if {![is_repeater $inst] || [is_hold $inst]} {
            return [list [iterm_name $driver] [driver_class $driver] $through]
        }
        incr through
    }
}

proc chain_head {inst} {
    while 1 {
        set driver [net_driver [[signal_iterm $inst input] getNet]]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_hold [$driver getInst]]} {
            return $inst
        }
        set inst [$driver getInst]
    }
}

# Clock nets from a clock pin back to the root, with its leaf and gate
proc clock_branch {inst} {
    set name [$inst getName]
    if {[info exists ::branch_memo($name)]} { return $::branch_memo($name) }
    set iterm {}
    foreach pin {CLK core_clk clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} break
    }
    set nets {}
    set leaf_driver -
    set gate -
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            lappend nets [$net getName]
            set driver [net_driver $net]
            if {$driver eq "" || [string match *dbBTerm* $driver]} break
            set source [$driver getInst]
            if {$leaf_driver eq "-"} { set leaf_driver [$source getName] }
            set master [[$source getMaster] getName]
            if {[string match ICG* $master]} {
                if {$gate eq "-"} { set gate [$source getName] }
                set input [$source findITerm CLK]
            } elseif {[is_repeater $source]} {
                set input [signal_iterm $source input]
            } else {
                break
            }
            if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} break
            set net [$input getNet]
        }
    }
    set ::branch_memo($name) [list $nets $leaf_driver $gate]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Hold buffers and their chains
set buffers {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} { lappend buffers $inst }
}
if {[llength $buffers] < $minimum} {
    error "hold_census.tcl: [llength $buffers] instances match $pattern, expected at least $minimum"
}

set structure [open $prefix.buffers.tsv w]
row $structure buffer master head start_pin start_class through_repeaters terminal_count terminal_classes terminals
set heads {}
foreach inst $buffers {
    set head [chain_head $inst]
    dict set heads [$head getName] $head
    lassign [source_of $head] start_pin start_class through
    set found [terminals $inst]
    if {![llength $found]} {
        error "hold_census.tcl: [$inst getName] drives nothing"
    }
    set classes [lsort -unique [lmap terminal $found { lindex $terminal 1 }]]
    row $structure [$inst getName] [[$inst getMaster] getName] [$head getName] $start_pin $start_class $through \
        [llength $found] [join $classes ,] [join [lmap terminal $found { join $terminal : }] " "]
}
close $structure
puts "hold_census.tcl: [llength $buffers] hold buffers in [dict size $heads] chains"

# One path record: slack, hold-buffer delay on it, both clocks and both flops
# A pin property query may rebuild the timer's paths and free the path ends,
# so each query's ends are read out first and the pins asked about after.
proc path_fields {end} {
    set slack [expr {[$end slack] * 1e12}]
    set points [get_property $end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set delay 0.0
    set on_path {}
    set run_start {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set owner [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
        if {$owner ne "" && [regexp $::pattern $owner]} {
            if {$run_start eq ""} { set run_start $arrival }
            if {[lindex $on_path end] ne $owner} { lappend on_path $owner }
        } elseif {$run_start ne ""} {
            set delay [expr {$delay + $arrival - $run_start}]
            set run_start {}
        }
    }
    set launch_inst [expr {[$start_pin is_top_level_port] ? "-" : [sta::sta_to_db_inst [$start_pin instance]]}]
    set launch_name [expr {[$start_pin is_top_level_port] ? "-" : [get_full_name [$start_pin instance]]}]
    set capture_inst [expr {[$end_pin is_top_level_port] ? "-" : [sta::sta_to_db_inst [$end_pin instance]]}]
    set capture_arrival -
    set target [$end target_clk_path]
    if {$target ne "NULL" && $target ne ""} {
        set capture_arrival [ps [$target arrival]]
    }
    list [get_full_name $start_pin] [get_full_name $end_pin] [$end check_role] $slack $delay \
        $launch_inst $launch_name $capture_inst $capture_arrival [join $on_path ,]
}

proc path_record {fields} {
    lassign $fields start_name end_name role slack delay launch_inst launch_name capture_inst capture_arrival on_path
    set launch_arrival -
    if {$launch_inst ne "-"} {
        foreach name {CLK core_clk clk} {
            set clock_pin [get_pins -quiet $launch_name/$name]
            if {[llength $clock_pin]} {
                set launch_arrival [format %.3f [get_property $clock_pin arrival_min_rise]]
                break
            }
        }
    }
    set pair [list - - - - - - - -]
    set crpr -
    if {$launch_inst ne "-" && $capture_inst ne "-"} {
        set launch_db $launch_inst
        set capture_db $capture_inst
        lassign [clock_branch $launch_db] launch_nets launch_driver launch_gate
        lassign [clock_branch $capture_db] capture_nets capture_driver capture_gate
        set common -
        set launch_stages -
        set capture_stages -
        for {set at 0} {$at < [llength $launch_nets]} {incr at} {
            set found [lsearch -exact $capture_nets [lindex $launch_nets $at]]
            if {$found >= 0} {
                set common [lindex $launch_nets $at]
                set launch_stages $at
                set capture_stages $found
                break
            }
        }
        # The reconvergence credit is the spread of late and early arrival at
        # the last pin that both clock paths share, the common net's driver.
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $common]] {
            if {[sta::pin_direction $pin] eq "output"} {
                set crpr [format %.3f [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]]
            }
        }
        lassign [centre $launch_db] x1 y1
        lassign [centre $capture_db] x2 y2
        set distance [format %.2f [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]]
        set pair [list [lindex $launch_nets 0] $launch_driver $launch_gate \
                      [lindex $capture_nets 0] $capture_driver $capture_gate \
                      "$common:$launch_stages:$capture_stages" $distance]
    }
    set end_object [get_pins -quiet $end_name]
    if {![llength $end_object]} { set end_object [get_ports $end_name] }
    set endpoint_slack [get_property $end_object slack_min]
    list $start_name $end_name $role [format %.3f $slack] [format %.3f $delay] \
        [format %.3f [expr {$slack - $delay}]] [format %.3f $endpoint_slack] \
        $launch_arrival $capture_arrival $crpr {*}$pair $on_path
}

set columns {start end role slack hold_delay slack_without endpoint_slack launch_clock capture_clock crpr
             launch_leaf launch_leaf_driver launch_gate capture_leaf capture_leaf_driver capture_gate
             common_net distance_um hold_buffers}

# Worst hold path per endpoint through each chain
set timing [open $prefix.paths.tsv w]
row $timing mode corner head {*}$columns
set unchecked 0
dict for {name head} $heads {
    set input [get_pins [$head getName]/[[[signal_iterm $head input] getMTerm] getName]]
    set ends [sta::find_timing_paths -path_delay min -through $input -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        incr unchecked
        row $timing $mode $corner $name - - none
        continue
    }
    set fields [lmap end $ends { path_fields $end }]
    foreach field $fields {
        row $timing $mode $corner $name {*}[path_record $field]
    }
}
close $timing
puts "hold_census.tcl: [expr {[dict size $heads] - $unchecked}] chains timed, $unchecked without a hold check"

# Worst hold paths of the design
set worst [open $prefix.worst.tsv w]
row $worst mode corner rank {*}$columns
set ends [sta::find_timing_paths -path_delay min -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
set fields [lmap end [lrange $ends 0 [expr {$worst_count - 1}]] { path_fields $end }]
set rank 0
foreach field $fields {
    row $worst $mode $corner [incr rank] {*}[path_record $field]
}
close $worst

set done [open $prefix.done w]
row $done buffers [llength $buffers] chains [dict size $heads] unchecked $unchecked
close $done

} message]} {
    puts "Error: $message"
    exit 1
}
exit 0
