# ==============================================================================
# scan_out_gates.tcl : test_mode gates ahead of the scan output buffers
# ==============================================================================

source [file join [file dirname [info script]] scan_gate.tcl]

read_db $::env(GATE_ODB_IN)
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $scan_gate::master]

# ------------------------------------------------------------------------------
# test_mode, after its port buffer where it has one
# ------------------------------------------------------------------------------
set mode_net [[$block findBTerm test_mode] getNet]
set mode_loads {}
foreach iterm [$mode_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend mode_loads [$iterm getInst]
    }
}
if {[llength $mode_loads] == 1 && [scan_gate::is_buffer [lindex $mode_loads 0]]} {
    set mode_net [[[lindex $mode_loads 0] findITerm Y] getNet]
}

# ------------------------------------------------------------------------------
# Gates ahead of the port buffers
# ------------------------------------------------------------------------------
# Chains below GATE_FIRST_CHAIN pass through blocks that gate their own.
# Each gate goes where the port buffer is, and legalization moves it to a
# site beside it. The buffer stays, since sign-off wants a buffer between
# every output port and the logic.
set chain $::env(GATE_FIRST_CHAIN)
set gates 0
while {[set bterm [$block findBTerm scan_out\[$chain\]]] ne "NULL"} {
    set port_net [$bterm getNet]
    set output [scan_gate::driver $port_net]
    if {$output eq "" || ![scan_gate::is_buffer [$output getInst]]} {
        error "scan_out_gates.tcl: scan_out\[$chain\] has no port buffer"
    }
    if {[llength [$port_net getITerms]] != 1} {
        error "scan_out_gates.tcl: scan_out\[$chain\] has loads inside the block"
    }
    set buffer [$output getInst]
    set buffer_input [$buffer findITerm A]
    set chain_net [$buffer_input getNet]
    lassign [$buffer getLocation] x y
    set orient [$buffer getOrient]
    set gate_net [odb::dbNet_create $block $scan_gate::prefix${chain}_net]
    $buffer_input disconnect
    $buffer_input connect $gate_net

    set gate [odb::dbInst_create $block $gate_master $scan_gate::prefix$chain]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gate_net
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
    incr chain
}
if {$gates == 0} {
    error "scan_out_gates.tcl: no scan output from chain $::env(GATE_FIRST_CHAIN) on"
}

# Supplies by the block's own connection rules
global_connect
foreach inst [$block getInsts] {
    if {![string match $scan_gate::prefix* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "scan_out_gates.tcl: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

puts "scan_out_gates.tcl: $gates scan outputs gated by [$mode_net getName], chains $::env(GATE_FIRST_CHAIN) to [expr {$chain - 1}]"
write_db $::env(GATE_ODB_OUT)
write_def $::env(GATE_DEF_OUT)
