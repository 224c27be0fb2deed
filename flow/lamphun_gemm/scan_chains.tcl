# ==========================================================================
# scan_chains.tcl : lamphun_gemm scan chain procedures
# ==========================================================================

# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc sink_iterms {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set input {}
        foreach name {CLK A} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Spare flops are in no chain.
source [file join [file dirname [info script]] .. spare_plan.tcl]
source [file join [file dirname [info script]] .. scan_gate.tcl]

proc is_scan_flop {inst} {
    return [expr {[string match SDF* [[$inst getMaster] getName]] && ![spare::is_spare $inst]}]
}

# Next flip-flop of a shift line: QN feeds only its D, directly or through
# one buffer or inverter.
proc shift_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return {}
    }
    set sinks [sink_iterms $net]
    if {[llength $sinks] != 1} {
        return {}
    }
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[is_scan_flop $next]} {
        if {[[$sink getMTerm] getName] eq "D"} {
            return $next
        }
        return {}
    }
    set master [[$next getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master]} {
        return {}
    }
    set out [[$next findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
        return {}
    }
    set sinks [sink_iterms $out]
    if {[llength $sinks] != 1} {
        return {}
    }
    set sink [lindex $sinks 0]
    set flop [$sink getInst]
    if {[is_scan_flop $flop] && [[$sink getMTerm] getName] eq "D"} {
        return $flop
    }
    return {}
}

# --------------------------------------------------------------------------
# Scan flip-flops by clock domain
# --------------------------------------------------------------------------
proc scan_domains {block} {
    set domains [dict create core_clk {} cfg_clk {}]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} {
            error "[$inst getName] is clocked from '$root', not core_clk or cfg_clk"
        }
        dict lappend domains $root $inst
    }
    return $domains
}

# --------------------------------------------------------------------------
# Shift lines, kept whole
# --------------------------------------------------------------------------
# Follow the shift links from a head, marking what is taken
proc walk {head next seen_name} {
    upvar $seen_name seen
    set group {}
    set current $head
    while {$current ne "" && ![dict exists $seen $current]} {
        dict set seen $current 1
        lappend group $current
        if {[dict exists $next $current]} {
            set current [dict get $next $current]
        } else {
            set current {}
        }
    }
    return $group
}

proc shift_groups {flops} {
    set members [dict create]
    foreach inst $flops {
        dict set members $inst 1
    }
    set next [dict create]
    set has_previous [dict create]
    foreach inst $flops {
        set successor [shift_successor $inst]
        if {$successor ne "" && [dict exists $members $successor] && ![dict exists $has_previous $successor]} {
            dict set next $inst $successor
            dict set has_previous $successor 1
        }
    }
    set groups {}
    set seen [dict create]
    foreach inst $flops {
        if {![dict exists $has_previous $inst]} {
            lappend groups [walk $inst $next seen]
        }
    }
    # A ring of shift registers has no head: open it anywhere.
    foreach inst $flops {
        if {![dict exists $seen $inst]} {
            lappend groups [walk $inst $next seen]
        }
    }

    # Lines of more than three stages are delay lines, not synchronizers,
    # and may end a chain anywhere: they go in one flip-flop at a time, so
    # that the chains can be filled to within a few of their share.
    set pieces {}
    foreach group $groups {
        if {[llength $group] > 3} {
            foreach inst $group {
                lappend pieces [list $inst]
            }
        } else {
            lappend pieces $group
        }
    }
    return $pieces
}

# Cut an ordered list of groups into chains of about equal length. A chain
# takes whole shift lines until it holds its share of what is left, or
# until the next line would pass the limit, so that the last chain gets
# no more than its share.
proc split_chains {groups count limit} {
    set open 0
    foreach group $groups {
        incr open [llength $group]
    }
    if {$open > $count * $limit} {
        error "$open flip-flops need more than $count chains of $limit"
    }
    set chains {}
    set chain {}
    foreach group $groups {
        set left [expr {$count - [llength $chains]}]
        set share [expr {int(ceil(double($open) / $left))}]
        if {[llength $chain] > 0 && $left > 1 &&
            ([llength $chain] >= $share || [llength $chain] + [llength $group] > $limit)} {
            lappend chains $chain
            incr open -[llength $chain]
            set chain {}
        }
        set chain [concat $chain $group]
    }
    lappend chains $chain
    foreach chain $chains {
        if {[llength $chain] > $limit} {
            error "a chain of [llength $chain] flip-flops exceeds $limit"
        }
    }
    return $chains
}

# --------------------------------------------------------------------------
# Wiring
# --------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch {block chain index} {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
        }
        set previous [$output getNet]
    }

    # Once the port buffer has given way to the test_mode gate, a chain
    # stitched again feeds the gate. Before that, a buffer that drives the
    # port alone is fed by the chain.
    set gate [scan_gate::port_gate $block "scan_out\[$index\]"]
    if {$gate ne ""} {
        [scan_gate::chain_input $gate] connect $previous
        return
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set driver [driver_iterm $old]
        if {$driver ne "" && [llength [sink_iterms $old]] == 0 &&
                [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            [[$driver getInst] findITerm A] connect $previous
            return
        }
    }

    # The RTL ties the top's scan outputs low: free the port from its tie
    # and drive it from the last flip-flop.
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [sink_iterms $old]] == 0 && [llength [$old getBTerms]] == 0} {
            set driver [driver_iterm $old]
            if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
}

