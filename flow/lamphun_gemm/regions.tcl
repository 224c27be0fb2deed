# ==========================================================================
# regions.tcl : lamphun_gemm west logic held west of the memories
# ==========================================================================
#
# The converter's beats go to the staging beside every B macro, and that
# pull drew the converter, the exponent registers, the lane registers and
# the A staging out of the west logic into the feed strip above tiles 0 to
# 3. There their buses met the B feed's partial selects, and their nets
# back to the operand port and the A macros crossed the band over B macro
# 1 again. The west logic is therefore held west of the memory columns by
# an inclusive region for the placement, which cts_pre.tcl removes. The
# placer keeps other cells out of a region, so the region takes every
# unit that belongs there, not the loader alone. Synthesis keeps names on
# registers only: the region takes the units' registers (the B staging
# aside) and every gate whose loads all lie in their fan-in cones.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc is_gate {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
        && ![string match ICG* [$master getName]] && ![string match TIE* [$master getName]]}]
}

proc west_register {inst} {
    set name [$inst getName]
    if {[string match u_loader.b_macro* $name]} {
        return 0
    }
    foreach unit {u_loader u_readout u_result_port u_register_port u_core_reset u_result_memory u_exponent_memory} {
        if {[string match $unit.* $name]} {
            return 1
        }
    }
    return 0
}

# Gates in the fan-in of the given pins, through gates only
proc fan_in {iterms seen_name} {
    upvar $seen_name seen
    set stack $iterms
    while {[llength $stack] > 0} {
        set iterm [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen $inst] || ![is_gate $inst]} {
                continue
            }
            dict set seen $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend stack $input
                }
            }
        }
    }
}

# Inputs of the west logic's registers, and of everything else that ends a path
set west_pins {}
set other_pins {}
set west_registers {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        continue
    }
    set west [west_register $inst]
    if {$west} {
        lappend west_registers $inst
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$west} {
            lappend west_pins $iterm
        } else {
            lappend other_pins $iterm
        }
    }
}
set output_drivers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        lappend other_pins $input
                    }
                }
            }
        }
    }
}

set west_cone [dict create]
fan_in $west_pins west_cone
set other_cone [dict create]
fan_in $other_pins other_cone

# --------------------------------------------------------------------------
# Region west of the memory columns
# --------------------------------------------------------------------------
set west_edge [expr {int(round(($memory_x - 2.16) * $dbu))}]
set region [odb::dbRegion_create $block west_logic]
odb::dbBox_create $region [$die xMin] [$die yMin] $west_edge [$die yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_logic]

set gates 0
foreach inst $west_registers {
    $group addInst $inst
}
dict for {inst unused} $west_cone {
    if {![dict exists $other_cone $inst]} {
        $group addInst $inst
        incr gates
    }
}
puts [format "lamphun_gemm: %d registers and %d gates of the west logic held west of x = %.2f um" \
    [llength $west_registers] $gates [expr {$west_edge / double($dbu)}]]
