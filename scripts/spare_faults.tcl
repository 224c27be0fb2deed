# ==============================================================================
# spare_faults.tcl : spare rules of the floorplan check on faulty layouts
# ==============================================================================

source [file join [file dirname [info script]] .. flow spare_plan.tcl]
set check_script [file join [file dirname [file normalize [info script]]] check_floorplan.tcl]

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_FAULT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPARE_FAULT_OUT)
file mkdir $out

proc stop {message} {
    puts "spare_faults: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Changes and their undo
# ------------------------------------------------------------------------------
# Each change puts its undo in front of the list, so that the layout is
# restored newest first before the next fault.
set undo {}

proc attach {iterm net} {
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc reconnect {iterm net} {
    global undo
    set old [$iterm getNet]
    attach $iterm $net
    set undo [linsert $undo 0 [list attach $iterm $old]]
}

# The database moves no FIRM or FIXED cell, so the status is lifted for the
# move and put back.
proc place_cell {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

proc shift_cell {inst dx dy} {
    global undo
    lassign [$inst getLocation] x y
    place_cell $inst [expr {$x + $dx}] [expr {$y + $dy}]
    set undo [linsert $undo 0 [list place_cell $inst $x $y]]
}

proc remove_cell {inst} {
    global undo block
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set saved [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getGroup] $pins]
    odb::dbInst_destroy $inst
    set undo [linsert $undo 0 [list apply {{block name master location orient status group pins} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        place_cell $inst {*}$location
        $inst setPlacementStatus $status
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
    }} $block {*}$saved]]
}

proc new_net {name} {
    global undo block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    set undo [linsert $undo 0 [list odb::dbNet_destroy $net]]
    return $net
}

proc spare_cell {group key} {
    set inst [[ord::get_db_block] findInst ${group}_$key]
    if {$inst eq "NULL"} {
        stop "no ${group}_$key in [file tail $::env(SPARE_FAULT_DEF)]"
    }
    return $inst
}

# ------------------------------------------------------------------------------
# Check runs
# ------------------------------------------------------------------------------
# Returns {status verdicts}, verdicts a dict of rule -> "PASS line" or
# "FAIL line". The log goes beside the DEF.
proc run_check {def} {
    global check_script
    set ::env(CHECK_DEF) $def
    set status 0
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $check_script 2>@1} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            stop "check on [file tail $def] did not run: $output"
        }
        set status [lindex $code 2]
    }
    set handle [open [file rootname $def].log w]
    puts $handle $output
    close $handle
    set verdicts [dict create]
    foreach line [split $output \n] {
        if {[regexp {^(PASS|FAIL)\s+(\S+)} $line -> verdict rule]} {
            dict set verdicts $rule $line
        }
    }
    if {![regexp {check_floorplan: \d+ rule\(s\) failed} $output]} {
        stop "check on [file tail $def] ended early, see [file rootname $def].log"
    }
    return [list $status $verdicts]
}

proc verdict_of {verdicts rule} {
    if {![dict exists $verdicts $rule]} {
        return NONE
    }
    return [lindex [dict get $verdicts $rule] 0]
}

# ------------------------------------------------------------------------------
# Cells the faults use
# ------------------------------------------------------------------------------
set grid [spare::grid $block]
set group [lindex $grid 0 0]

# A functional scan flop in a chain: its D and SI nets
set victim ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![spare::is_spare $inst] &&
        [[$inst findITerm D] getNet] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    stop "no functional scan flop with D and SI connected"
}

# Clock fault: a group on a port's clock if there is one, else the first,
# moved to a clock that does not fit it (an ungated root in the tile)
set clock_group [lindex $grid 0]
foreach point $grid {
    if {[lindex $point 3] ne "nearest"} {
        set clock_group $point
        break
    }
}
lassign $clock_group clock_name clock_x clock_y clock_rule
set clock_flop [spare_cell $clock_name ff0]
set clock_source [spare::clock_source [[$clock_flop findITerm CLK] getNet]]
set functional [spare::functional_flops $block]
set boxes [spare::source_boxes $functional]
set candidates [dict keys $boxes]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [$bterm getSigType] eq "CLOCK"} {
        lappend candidates [$bterm getName]
    }
}
foreach entry $functional {
    lappend candidates [spare::clock_port [[[lindex $entry 0] findITerm CLK] getNet]]
}
set other_clock ""
foreach source [lsort -unique $candidates] {
    if {$source eq "" || $source eq $clock_source} {
        continue
    }
    set net [spare::source_net $block $source]
    if {![spare::clock_fits $functional $boxes $clock_x $clock_y $clock_rule $source [spare::clock_port $net]]} {
        set other_clock $net
        break
    }
}
if {$other_clock eq ""} {
    stop "no clock that fails to fit $clock_name"
}

# ------------------------------------------------------------------------------
# Faults: name, rule that must fail, what is done
# ------------------------------------------------------------------------------
set faults [list \
    group_moved spare_grid_point "$group moved 1 um east" {
        foreach {key cell row} $spare::cells {
            shift_cell [spare_cell $group $key] $dbu 0
        }
    } \
    cell_removed spare_groups "${group}_nand1 removed" {
        remove_cell [spare_cell $group nand1]
    } \
    input_off_tie spare_ties "${group}_nand0/A moved to [[[$victim findITerm D] getNet] getName]" {
        reconnect [[spare_cell $group nand0] findITerm A] [[$victim findITerm D] getNet]
    } \
    output_to_sink spare_outputs "${group}_nand0/Y drives [$victim getName]/D" {
        set net [new_net ${group}_fault]
        reconnect [[spare_cell $group nand0] findITerm Y] $net
        reconnect [$victim findITerm D] $net
    } \
    flop_in_chain spare_scan "${group}_ff0 put into the chain ahead of [$victim getName]" {
        set net [new_net ${group}_fault]
        reconnect [[spare_cell $group ff0] findITerm SI] [[$victim findITerm SI] getNet]
        reconnect [[spare_cell $group ff0] findITerm QN] $net
        reconnect [$victim findITerm SI] $net
    } \
    clock_moved spare_clocks "${clock_name}_ff0/CLK ($clock_rule rule, on $clock_source) moved to [$other_clock getName] of [spare::clock_source $other_clock]" {
        reconnect [[spare_cell $clock_name ff0] findITerm CLK] $other_clock
    } \
    group_deleted spare_reach "all 16 cells of $group deleted" {
        foreach {key cell row} $spare::cells {
            remove_cell [spare_cell $group $key]
        }
    } \
    tie_overloaded spare_ties "two pins of ${group}_lo1 moved to ${group}_lo0, which then drives 17" {
        set moved 0
        foreach iterm [[$block findNet ${group}_lo1] getITerms] {
            if {[$iterm isInputSignal] && $moved < 2} {
                reconnect $iterm [$block findNet ${group}_lo0]
                incr moved
            }
        }
    } \
]

# ------------------------------------------------------------------------------
# Good layout
# ------------------------------------------------------------------------------
puts "spare_faults: [$block getName] from $::env(SPARE_FAULT_DEF)"
write_def $out/good.def
lassign [run_check $out/good.def] status good
set unproven {}
foreach {name rule description body} $faults {
    if {[verdict_of $good $rule] ne "PASS"} {
        lappend unproven $rule
    }
}
set unproven [lsort -unique $unproven]
set summary {}
dict for {rule line} $good {
    if {[string match spare_* $rule]} {
        lappend summary "$rule [lindex $line 0]"
    }
}
puts "good layout: [join $summary {, }]"

# ------------------------------------------------------------------------------
# One fault at a time
# ------------------------------------------------------------------------------
set inconclusive {}
foreach {name rule description body} $faults {
    set undo {}
    eval $body
    write_def $out/$name.def
    foreach step $undo {
        eval $step
    }
    lassign [run_check $out/$name.def] status verdicts
    set changed {}
    dict for {other line} $verdicts {
        if {$other ne $rule && [verdict_of $good $other] eq "PASS" && [lindex $line 0] eq "FAIL"} {
            lappend changed $other
        }
    }
    set also [expr {[llength $changed] ? ", also [join $changed {, }]" : ""}]
    if {[verdict_of $verdicts $rule] ne "FAIL" || $status != 1} {
        stop "$name ($description): $rule [verdict_of $verdicts $rule], exit $status; the rule misses this fault"
    }
    if {$rule in $unproven} {
        puts "$name: $description -> $rule FAIL, exit 1, but $rule fails on the good layout too: not shown"
        lappend inconclusive $name
        continue
    }
    puts "$name: $description -> $rule FAIL, exit 1$also: seen to fail"
    puts "    [dict get $verdicts $rule]"
}

# ------------------------------------------------------------------------------
# Layout restored
# ------------------------------------------------------------------------------
write_def $out/restored.def
lassign [run_check $out/restored.def] status restored
foreach {rule line} $good {
    if {[verdict_of $restored $rule] ne [lindex $line 0]} {
        stop "restored layout: $rule [verdict_of $restored $rule], on the good layout [lindex $line 0]"
    }
}
puts "restored layout: the verdicts of the good layout"

if {[llength $inconclusive] > 0} {
    stop "[llength $inconclusive] fault(s) not shown, their rules fail on the good layout: $inconclusive"
}
puts "spare_faults: [expr {[llength $faults] / 4}] faults, each seen to fail"
