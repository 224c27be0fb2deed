# ==============================================================================
# scan_gate_faults.tcl : chain rules of the floorplan check on faulty layouts
# ==============================================================================

source [file join [file dirname [info script]] .. flow scan_gate.tcl]
set check_script [file join [file dirname [file normalize [info script]]] check_floorplan.tcl]

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_FAULT_DEF)
set block [ord::get_db_block]
set out $::env(SCAN_FAULT_OUT)
set rule $::env(SCAN_FAULT_RULE)
set chain $::env(SCAN_FAULT_CHAIN)
file mkdir $out

proc stop {message} {
    puts "scan_gate_faults: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Changes and their undo, newest first
# ------------------------------------------------------------------------------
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

proc move_port {bterm net} {
    global undo
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    set undo [linsert $undo 0 [list apply {{bterm net} {$bterm disconnect; $bterm connect $net}} $bterm $old]]
}

# ------------------------------------------------------------------------------
# Check runs
# ------------------------------------------------------------------------------
# Returns the exit status and the line of the chain rule. The log goes
# beside the DEF.
proc run_check {def} {
    global check_script rule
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
    if {![regexp {check_floorplan: \d+ rule\(s\) failed} $output]} {
        stop "check on [file tail $def] ended early, see [file rootname $def].log"
    }
    foreach line [split $output \n] {
        if {[regexp "^(PASS|FAIL)\\s+$rule\\s" $line]} {
            return [list $status $line]
        }
    }
    stop "no rule $rule in the check on [file tail $def]"
}

# ------------------------------------------------------------------------------
# The gate of the chain under test
# ------------------------------------------------------------------------------
set port "scan_out\[$chain\]"
set gate [scan_gate::port_gate $block $port]
if {$gate eq ""} {
    stop "$port has no test_mode gate in [file tail $::env(SCAN_FAULT_DEF)]"
}
set chain_pin [scan_gate::chain_input $gate]
set chain_net [$chain_pin getNet]
set mode_pin [$gate findITerm [expr {[[$chain_pin getMTerm] getName] eq "A" ? "B" : "A"}]]
set enable_net [[$block findBTerm scan_en] getNet]

set faults [list \
    gate_bypassed "$port driven from the chain's last net, [$gate getName] left open" {
        reconnect [$gate findITerm Y] NULL
        move_port [$block findBTerm $port] $chain_net
    } \
    gate_on_scan_en "[$gate getName]/[[$mode_pin getMTerm] getName] moved from test_mode to scan_en" {
        reconnect $mode_pin $enable_net
    } \
    chain_cut "[$gate getName]/[[$chain_pin getMTerm] getName] taken off the chain" {
        reconnect $chain_pin NULL
    } \
]

# ------------------------------------------------------------------------------
# Good layout, then each fault
# ------------------------------------------------------------------------------
puts "scan_gate_faults: [$block getName] from $::env(SCAN_FAULT_DEF), chain $chain, rule $rule"
write_def $out/good.def
lassign [run_check $out/good.def] status line
if {![string match PASS* $line]} {
    stop "the good layout does not pass $rule: $line"
}
puts "good: $line"

foreach {name description change} $faults {
    eval $change
    write_def $out/$name.def
    foreach step $undo {
        eval $step
    }
    set undo {}
    lassign [run_check $out/$name.def] status line
    if {$status == 0 || ![string match FAIL* $line]} {
        stop "$name ($description): exit $status, $line; the rule misses this fault"
    }
    puts "$name: $description -> exit $status, seen to fail"
    puts "    $line"
}

write_def $out/restored.def
lassign [run_check $out/restored.def] status line
if {![string match PASS* $line]} {
    stop "the restored layout does not pass $rule: $line"
}
puts "scan_gate_faults: [expr {[llength $faults] / 3}] faults, each seen to fail"
