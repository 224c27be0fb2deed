# ==============================================================================
# scan_gate.tcl : test_mode gates at the ends of the scan chains
# ==============================================================================

# Each chain that a level stitches itself ends in a two-input AND gate whose
# other input is test_mode, so that scan_out stays 0 in functional mode. The
# gates are named scan_out_gate_CHAIN. Repair may size the gate, change its
# Vt or swap its inputs, and may buffer the nets on either side, so the
# procedures find a gate by its function, not by its name or pin.

namespace eval scan_gate {
    variable master AND2x2_ASAP7_75t_L
    variable prefix scan_out_gate_

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return {}
    }

    proc is_buffer {inst} {
        return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    }

    # Port that drives a net through buffers alone, or nothing
    proc source_port {net} {
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set output [driver $net]
            if {$output eq "" || ![is_buffer [$output getInst]]} {
                return {}
            }
            set net [[[$output getInst] findITerm A] getNet]
        }
        return {}
    }

    # Chain input of a gate: the input that test_mode does not drive, or
    # nothing where the instance is no such gate
    proc chain_input {inst} {
        if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
            return {}
        }
        set chain {}
        set modes 0
        foreach name {A B} {
            set iterm [$inst findITerm $name]
            set net [$iterm getNet]
            if {$net ne "NULL" && [source_port $net] eq "test_mode"} {
                incr modes
            } else {
                set chain $iterm
            }
        }
        return [expr {$modes == 1 ? $chain : {}}]
    }

    # Gate that drives a port through buffers alone, or nothing
    proc port_gate {block port} {
        set bterm [$block findBTerm $port]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set output [driver $net]
            if {$output eq ""} {
                return {}
            }
            set inst [$output getInst]
            if {[chain_input $inst] ne ""} {
                return $inst
            }
            if {![is_buffer $inst]} {
                return {}
            }
            set net [[$inst findITerm A] getNet]
        }
        return {}
    }
}
