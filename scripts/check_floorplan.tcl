# ==========================================================================
# check_floorplan.tcl : placed layout of either level against its floorplan
# ==========================================================================
#
# openroad -exit scripts/check_floorplan.tcl with CHECK_DEF (a placed or
# later DEF), CHECK_LEFS (technology LEF first) and CHECK_CONFIG (the
# flow's config.mk). The DEF's design name selects the rules of the tile or
# of the top. Prints one line a rule and exits 1 if any fails.
# CHECK_SPARES_USED, if set, names the spare list of a metal-only fix: the
# spares it marks used are judged by spare_used alone.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc verdict {rule ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $rule $detail]
    } else {
        puts [format "FAIL  %-22s %s" $rule $detail]
        incr failures
    }
}

proc finish {} {
    global failures
    puts "check_floorplan: $failures rule(s) failed"
    exit [expr {$failures > 0}]
}

# Fill and decap cells fill the rows after routing and hold no logic
proc physical_only {master} {
    return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# A routed layout has wires on its signal nets
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# SLVT share of the standard cells that hold logic, at most 35%
proc slvt_verdict {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
    verdict slvt_share [expr {$cells > 0 && $share <= 35.0}] \
        [format "%d of %d cells SLVT, %.1f%% (at most 35%%)" $slvt $cells $share]
}

# Segments of routed signal wires by layer, read from the DEF's NETS
# section, since the database's Tcl interface gives no shapes of a wire
proc routed_layer_counts {path} {
    set counts [dict create]
    set in_nets 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*NETS\s+\d+} $line]} {
            set in_nets 1
            continue
        }
        if {[regexp {^\s*END\s+NETS} $line]} {
            break
        }
        if {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)\s} $line -> layer]} {
            dict incr counts $layer
        }
    }
    close $handle
    return $counts
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc is_scan {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Sinks of a net through buffers and inverters
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend sinks {*}[net_sinks $out]
            }
        } else {
            lappend sinks $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

# Ports reached through the test_mode gate at a chain's end, where the sink
# is that gate's chain input
source [file join [file dirname [info script]] .. flow scan_gate.tcl]

proc gated_ports {sink} {
    set inst [$sink getInst]
    if {[scan_gate::chain_input $inst] ne $sink} {
        return {}
    }
    set ports {}
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
        foreach end [net_sinks $out] {
            if {[string match *dbBTerm* $end]} {
                lappend ports [$end getName]
            }
        }
    }
    return $ports
}

# ==========================================================================
# Spare cells
# ==========================================================================
source [file join [file dirname [info script]] .. flow spare_plan.tcl]

# Instances and ports that drive a net
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend drivers $bterm
        }
    }
    return $drivers
}

# A spare input is tied if one tie-low cell of its own group alone drives it
proc tied_in_group {net group} {
    if {$net eq "NULL"} {
        return 0
    }
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1 || [string match *dbBTerm* [lindex $drivers 0]]} {
        return 0
    }
    set tie [lindex $drivers 0]
    return [expr {[[$tie getMaster] getName] eq [spare::master_name TIELOx1] &&
        [spare::is_spare $tie] && [spare::group_of $tie] eq $group}]
}

# Net driven by a spare tie-low cell, or named as a group's tie net
proc on_tie_net {net} {
    if {[regexp {^spare_\w+_lo[01]$} [$net getName]]} {
        return 1
    }
    foreach driver [net_drivers $net] {
        if {![string match *dbBTerm* $driver] && [spare::is_spare $driver] &&
            [[$driver getMaster] getName] eq [spare::master_name TIELOx1]} {
            return 1
        }
    }
    return 0
}

# A port or an input pin on the net
proc has_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    return 0
}

# What shows a spare in use: an input off its group's tie, an output on a
# net, or a tie-low net that reaches beyond its group
proc spare_in_use {inst} {
    set group [spare::group_of $inst]
    set master [$inst getMaster]
    set tie [expr {[$master getName] eq [spare::master_name TIELOx1]}]
    set signs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && !([$master isSequential] && $pin eq "CLK")} {
            if {![tied_in_group $net $group]} {
                lappend signs "$pin off its tie"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {!$tie} {
                lappend signs "$pin on [$net getName]"
                continue
            }
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && (![spare::is_spare [$sink getInst]] ||
                    [spare::group_of [$sink getInst]] ne $group)} {
                    lappend signs "$pin reaches [[$sink getInst] getName]"
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend signs "$pin reaches a port"
            }
        }
    }
    return $signs
}

# Spare list of a metal-only fix: instance -> {state group cell}. Lines
# starting with # are comments; the first other line names the columns.
proc read_spare_states {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set header {}
    set states [dict create]
    foreach line $lines {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set fields [split $line ,]
        if {$header eq ""} {
            set header $fields
            foreach column {group instance cell state} {
                set index($column) [lsearch -exact $header $column]
                if {$index($column) < 0} {
                    error "$path has no column $column"
                }
            }
            continue
        }
        if {[llength $fields] != [llength $header]} {
            error "$path: [llength $fields] fields where the header has [llength $header]: $line"
        }
        set name [lindex $fields $index(instance)]
        set state [lindex $fields $index(state)]
        if {$state ni {used free}} {
            error "$path: $name in state '$state', not used or free"
        }
        if {[dict exists $states $name]} {
            error "$path: $name listed twice"
        }
        dict set states $name [list $state [lindex $fields $index(group)] [lindex $fields $index(cell)]]
    }
    if {[dict size $states] == 0} {
        error "$path lists no spare cells"
    }
    return $states
}

# Without CHECK_SPARES_USED every spare is judged as unused. An unreadable
# list leaves every spare judged as unused and fails spare_used.
set spare_states [dict create]
set spare_states_error ""
if {[info exists ::env(CHECK_SPARES_USED)]} {
    if {[catch {read_spare_states $::env(CHECK_SPARES_USED)} spare_states]} {
        set spare_states_error $spare_states
        set spare_states [dict create]
    }
}

proc marked_used {inst} {
    global spare_states
    set name [$inst getName]
    return [expr {[dict exists $spare_states $name] && [lindex [dict get $spare_states $name] 0] eq "used"}]
}

# Rules of the spare groups on either level. in_chain holds the flops that
# the chain walk from the scan_in ports has found.
proc spare_rules {block in_chain} {
    global dbu spare_states spare_states_error
    set rules {spare_groups spare_grid_point spare_ties spare_outputs spare_scan spare_clocks spare_reach}
    set listed [info exists ::env(CHECK_SPARES_USED)]
    set aside [expr {$listed ? ", used spares aside" : ""}]

    # Grid points of the level
    if {[catch {spare::grid $block} grid]} {
        foreach rule $rules {
            verdict $rule 0 "no grid points: $grid"
        }
        return
    }
    set grid_names [lmap point $grid {lindex $point 0}]

    # Cells by group and key
    set masters [dict create]
    set flop_keys {}
    foreach {key cell row} $spare::cells {
        dict set masters $key [spare::master_name $cell]
        if {[string match SDF* $cell]} {
            lappend flop_keys $key
        }
    }
    set groups [dict create]
    set strays {}
    set wrong_masters {}
    foreach inst [$block getInsts] {
        if {![spare::is_spare $inst]} {
            continue
        }
        set group [spare::group_of $inst]
        set key [string range [$inst getName] [string length $group]+1 end]
        if {$group ni $grid_names || ![dict exists $masters $key] || [dict exists $groups $group $key]} {
            lappend strays [$inst getName]
            continue
        }
        if {[[$inst getMaster] getName] ne [dict get $masters $key]} {
            lappend wrong_masters "[$inst getName] [[$inst getMaster] getName]"
        }
        dict set groups $group $key $inst
    }
    set missing_groups {}
    set missing_cells {}
    set complete 0
    foreach name $grid_names {
        if {![dict exists $groups $name]} {
            lappend missing_groups $name
            continue
        }
        set gaps [llength $missing_cells]
        dict for {key master} $masters {
            if {![dict exists $groups $name $key]} {
                lappend missing_cells ${name}_$key
            }
        }
        if {[llength $missing_cells] == $gaps} {
            incr complete
        }
    }
    # Every rule of a group fails while a group is missing.
    set absent {}
    if {[llength $missing_groups] > 0} {
        lappend absent "groups missing: [lrange $missing_groups 0 3]"
    }

    # ----------------------------------------------------------------------
    # spare_groups
    # ----------------------------------------------------------------------
    verdict spare_groups [expr {[llength $grid] > 0 && [llength $missing_groups] == 0 &&
        [llength $missing_cells] == 0 && [llength $wrong_masters] == 0 && [llength $strays] == 0}] \
        "$complete of [llength $grid] grid points with a group of [dict size $masters] cells;\
        missing groups [llength $missing_groups], missing cells [llength $missing_cells],\
        wrong masters [llength $wrong_masters], spare instances outside a group [llength $strays]\
        [lrange [concat $missing_groups $missing_cells $wrong_masters $strays] 0 3]"

    # ----------------------------------------------------------------------
    # spare_grid_point: centre of the group's box on its point
    # ----------------------------------------------------------------------
    set centres {}
    set problems $absent
    set worst -1.0
    set worst_group ""
    foreach point $grid {
        lassign $point name px py
        if {![dict exists $groups $name]} {
            continue
        }
        set x0 inf
        set y0 inf
        set x1 -inf
        set y1 -inf
        dict for {key inst} [dict get $groups $name] {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        lappend centres $name $cx $cy
        set distance [expr {hypot($cx - $px, $cy - $py) / $dbu}]
        if {[dict size [dict get $groups $name]] != [dict size $masters]} {
            lappend problems "$name incomplete"
        }
        if {$distance > $spare::point_tolerance_um} {
            lappend problems [format "%s %.3f um off" $name $distance]
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_group $name
        }
    }
    verdict spare_grid_point [expr {[llength $problems] == 0 && $worst >= 0.0}] \
        [format "worst %s (at most %.1f um) %s" [expr {$worst_group eq "" ? "not measured" : \
            [format "%s %.3f um from its grid point" $worst_group $worst]}] $spare::point_tolerance_um [lrange $problems 0 3]]

    # ----------------------------------------------------------------------
    # spare_ties: inputs on their group's tie-low cells
    # ----------------------------------------------------------------------
    set problems $absent
    set tied 0
    set tie_nets 0
    set most 0
    dict for {group cells} $groups {
        dict for {key inst} $cells {
            if {[marked_used $inst]} {
                continue
            }
            set sequential [[$inst getMaster] isSequential]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || ($sequential && $pin eq "CLK")} {
                    continue
                }
                if {[tied_in_group [$iterm getNet] $group]} {
                    incr tied
                } else {
                    lappend problems "[$inst getName]/$pin untied"
                }
            }
            if {[[$inst getMaster] getName] ne [spare::master_name TIELOx1]} {
                continue
            }
            set net [[$inst findITerm L] getNet]
            if {$net eq "NULL"} {
                continue
            }
            incr tie_nets
            set pins 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr pins
                set sink [$iterm getInst]
                if {![spare::is_spare $sink] || [spare::group_of $sink] ne $group} {
                    lappend problems "[$net getName] reaches [$sink getName]"
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend problems "[$net getName] reaches a port"
            }
            if {$pins > $spare::tie_limit} {
                lappend problems "[$net getName] drives $pins pins"
            }
            set most [expr {max($most, $pins)}]
        }
    }
    verdict spare_ties [expr {[llength $problems] == 0 && $tied > 0}] \
        "$tied inputs on $tie_nets tie nets of their own groups, at most $most pins a tie (limit $spare::tie_limit)$aside [lrange $problems 0 3]"

    # ----------------------------------------------------------------------
    # spare_outputs: open
    # ----------------------------------------------------------------------
    set problems $absent
    set outputs 0
    set driving 0
    dict for {group cells} $groups {
        dict for {key inst} $cells {
            if {[marked_used $inst]} {
                continue
            }
            set tie [expr {[[$inst getMaster] getName] eq [spare::master_name TIELOx1]}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || ($tie && [[$iterm getMTerm] getName] eq "L")} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
                    incr driving
                }
            }
        }
    }
    verdict spare_outputs [expr {[llength $problems] == 0 && $outputs > 0}] \
        "$outputs spare outputs, $driving reaching a pin or port$aside [lrange $problems 0 3]"

    # ----------------------------------------------------------------------
    # spare_scan: no spare flop in a chain
    # ----------------------------------------------------------------------
    set problems $absent
    set flops 0
    dict for {group cells} $groups {
        foreach key $flop_keys {
            if {![dict exists $cells $key]} {
                lappend problems "${group}_$key missing"
                continue
            }
            set inst [dict get $cells $key]
            if {[marked_used $inst]} {
                continue
            }
            incr flops
            if {[dict exists $in_chain $inst]} {
                lappend problems "[$inst getName] in chain [dict get $in_chain $inst]"
            }
            foreach pin {SI SE} {
                if {![tied_in_group [[$inst findITerm $pin] getNet] $group]} {
                    lappend problems "[$inst getName]/$pin off its tie"
                }
            }
            set net [[$inst findITerm QN] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend problems "[$inst getName]/QN drives [$net getName]"
            }
        }
    }
    verdict spare_scan [expr {[llength $problems] == 0 && $flops > 0}] \
        "$flops spare flip-flops, SI and SE on their tie, QN open, in no chain$aside [lrange $problems 0 3]"

    # ----------------------------------------------------------------------
    # spare_clocks: a source whose flops lie around the grid point
    # ----------------------------------------------------------------------
    set problems $absent
    set by_source [dict create]
    set functional [spare::functional_flops $block]
    set boxes [spare::source_boxes $functional]
    foreach point $grid {
        lassign $point name px py rule
        if {![dict exists $groups $name]} {
            continue
        }
        foreach key $flop_keys {
            if {![dict exists $groups $name $key]} {
                lappend problems "${name}_$key missing"
                continue
            }
            set inst [dict get $groups $name $key]
            if {[marked_used $inst]} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName] unclocked"
                continue
            }
            set found [spare::clock_source $net]
            dict incr by_source [expr {$found eq "" ? "(none)" : $found}]
            if {![spare::clock_fits $functional $boxes $px $py $rule $found [spare::clock_port $net]]} {
                lappend problems "[$inst getName] on [expr {$found eq "" ? "no source" : $found}][expr {$rule eq "nearest" ? ", not a source of the flops around it" : ", not from $rule"}]"
            }
        }
    }
    set clocked [tcl::mathop::+ 0 {*}[dict values $by_source]]
    verdict spare_clocks [expr {[llength $problems] == 0 && $clocked > 0}] \
        "$clocked spare flip-flops on the clock sources of the flops around their grid points, [dict size $by_source] sources$aside [lrange $problems 0 2]"
    foreach {source count} [lsort -stride 2 -index 0 $by_source] {
        puts [format "      %-22s %3d %s" "" $count $source]
    }

    # ----------------------------------------------------------------------
    # spare_used: the spares that a metal-only fix uses, by its list
    # ----------------------------------------------------------------------
    if {$listed} {
        set problems {}
        if {$spare_states_error ne ""} {
            lappend problems "no list: $spare_states_error"
        }

        # Each used spare in place, off the ties, on nets with loads
        set by_group [dict create]
        dict for {name entry} $spare_states {
            lassign $entry state group cell
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "$name listed but not in the layout"
                continue
            }
            if {$state ne "used"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {$master ne $cell || [spare::group_of $inst] ne $group} {
                lappend problems "$name listed as $cell in $group, placed as $master"
                set group [spare::group_of $inst]
            }
            regsub {_ASAP7_.*$} $master "" kind
            set count [expr {[dict exists $by_group $group $kind] ? [dict get $by_group $group $kind] + 1 : 1}]
            dict set by_group $group $kind $count
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                    continue
                }
                if {$net eq "NULL"} {
                    lappend problems "$name/$pin open"
                } elseif {[$iterm isInputSignal] && [on_tie_net $net]} {
                    lappend problems "$name/$pin on tie net [$net getName]"
                } elseif {[$iterm isOutputSignal] && ![has_load $net]} {
                    lappend problems "$name/$pin drives [$net getName], which has no load"
                }
            }
        }

        # Each spare in use marked used, and every spare listed
        set free 0
        set unlisted 0
        foreach inst [$block getInsts] {
            if {![spare::is_spare $inst] || [marked_used $inst]} {
                continue
            }
            incr free
            if {![dict exists $spare_states [$inst getName]]} {
                incr unlisted
            }
            set signs [spare_in_use $inst]
            if {[llength $signs] > 0} {
                lappend problems "[$inst getName] in use, not marked used: [lindex $signs 0]"
            }
        }
        if {$unlisted > 0 && $spare_states_error eq ""} {
            lappend problems "$unlisted spares of the layout not in the list"
        }

        # A metal-only fix takes at most 16 spare cells
        set used 0
        dict for {group kinds} $by_group {
            incr used [tcl::mathop::+ {*}[dict values $kinds]]
        }
        if {$used > 16} {
            lappend problems "$used spares used, at most 16"
        }

        set summary {}
        foreach group [lsort [dict keys $by_group]] {
            set kinds [dict get $by_group $group]
            set counts [lmap kind [lsort [dict keys $kinds]] {format "%s %d" $kind [dict get $kinds $kind]}]
            lappend summary [format "%d used in %s: %s" [tcl::mathop::+ {*}[dict values $kinds]] $group [join $counts ", "]]
        }
        if {[llength $summary] == 0} {
            lappend summary "none used"
        }
        verdict spare_used [expr {[llength $problems] == 0}] \
            "[join $summary {; }]; $free not marked used [lrange $problems 0 3]"
    }

    # ----------------------------------------------------------------------
    # spare_reach: every logic cell near a group
    # ----------------------------------------------------------------------
    set reach [expr {$spare::reach_um * $dbu}]
    set logic 0
    set beyond 0
    set worst -1.0
    set worst_cell ""
    set worst_group ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master] || [string match TAPCELL* [$master getName]] ||
            [spare::is_tie_master $master] || [spare::is_spare $inst]} {
            continue
        }
        incr logic
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest inf
        set nearest_group ""
        foreach {name cx cy} $centres {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $name
            }
        }
        if {$nearest > $reach} {
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $inst
            set worst_group $nearest_group
        }
    }
    if {$worst_cell eq "" || [llength $centres] == 0} {
        verdict spare_reach 0 "$logic logic cells, [expr {[llength $centres] / 3}] groups: nothing to measure"
    } else {
        set box [$worst_cell getBBox]
        verdict spare_reach [expr {$beyond == 0}] [format \
            "%d logic cells, %d beyond %.0f um of a group; worst %s at %.2f %.2f um, %.2f um from %s" \
            $logic $beyond $spare::reach_um [$worst_cell getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um $worst] $worst_group]
    }

    # ----------------------------------------------------------------------
    # spare_cells: counts for the documents
    # ----------------------------------------------------------------------
    set placed 0
    set spares 0
    set used 0
    set spare_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[spare::is_spare $inst]} {
            incr spares
            incr used [marked_used $inst]
            set spare_area [expr {$spare_area + $area}]
        } else {
            incr placed
        }
    }
    verdict spare_cells 1 [format "%d placed cells without the spares (fill and decap left out), %d spare cells in %d groups, %.2f um2 (%.2f%% of the cell area)%s" \
        $placed $spares [dict size $groups] $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] \
        [expr {$listed ? ", $used marked used" : ""}]]
}

# Flow settings: NAME = VALUE lines of config.mk
set settings [dict create]
set handle [open $::env(CHECK_CONFIG)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

# Tile pins: west/east pairs and the north edge
set pairs {}
for {set i 0} {$i < 64} {incr i} {
    lappend pairs "a_west_in\[$i\]" "a_east_out\[$i\]" "drain_west_out\[$i\]" "drain_east_in\[$i\]"
}
lappend pairs {op_west_in[0]} {op_east_out[0]} {op_west_in[1]} {op_east_out[1]}

# Five columns of B digits, and the scan chains that the tile's flop count
# asks for
set b_north_bits 40
set north_names {array_en drain_shift rst_n core_clk scan_en test_mode}
for {set i 0} {$i < $b_north_bits} {incr i} {
    lappend north_names "b_north_in\[$i\]"
}
set tile_abstract [[ord::get_db] findMaster lamphun_tile]
set tile_terms [expr {$tile_abstract eq "NULL" ? [$block getBTerms] : [$tile_abstract getMTerms]}]
foreach term $tile_terms {
    if {[string match {scan_[io]*\[*\]} [$term getName]]} {
        lappend north_names [$term getName]
    }
}

# ==========================================================================
# lamphun_tile
# ==========================================================================
if {[$block getName] eq "lamphun_tile"} {
    set core [$block getCoreArea]

    # ----------------------------------------------------------------------
    # Outline: tall, about 1:1.7 (specification, section 9.1)
    # ----------------------------------------------------------------------
    # The die adds CORE_MARGIN on every side of a core of CORE_ASPECT_RATIO,
    # so it reads a little squarer than the core. 3% covers that and the
    # rounding to rows and sites.
    set ratio [expr {double([$die dy]) / [$die dx]}]
    set core_ratio [expr {double([$core dy]) / [$core dx]}]
    verdict outline [expr {abs($ratio / 1.7 - 1.0) <= 0.03}] \
        [format "die %.3f x %.3f um, 1:%.3f (core 1:%.3f), 1:1.7 within 3%%" \
            [um [$die dx]] [um [$die dy]] $ratio $core_ratio]

    # ----------------------------------------------------------------------
    # Utilization
    # ----------------------------------------------------------------------
    # The core is sized for CORE_UTILIZATION of the synthesized cells. With
    # the scan swap and the taps taken out again, the placed cells must still
    # fill that share, less 1 point for rounding and plus up to 3 points of
    # buffers from placement. All cells together must stay under the
    # specification's 60% there, which the clock tree and repair only raise.
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set cell_area 0.0
    set tap_area 0.0
    set swap_area 0.0
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + $area}]
        }
        if {[regexp {^SDF([HL])x(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
            set twin [$db findMaster DFF${edge}QNx${drive}_$flavour]
            if {$twin ne "NULL"} {
                set swap_area [expr {$swap_area + $area - double([$twin getWidth]) * [$twin getHeight]}]
            }
        }
    }
    set placed [expr {100.0 * $cell_area / $core_area}]
    set sized [expr {100.0 * ($cell_area - $tap_area - $swap_area) / $core_area}]
    # After routing the tree and repair have added their cells, and the
    # specification's 60% must be met within a point. Before routing the
    # placed cells must leave the tree and repair room under 60%; where the
    # flow sizes the core (CORE_UTILIZATION), they must also fit that setting.
    # A fixed outline (DIE_AREA) has no such setting.
    if {$routed} {
        verdict utilization [expr {$placed >= 59.0 && $placed <= 61.0}] \
            [format "%.1f%% of %.0f um2 after routing, fill left out (59 to 61%%)" $placed [expr {$core_area / $dbu / $dbu}]]
    } elseif {![dict exists $settings CORE_UTILIZATION]} {
        verdict utilization [expr {[dict exists $settings DIE_AREA] && $placed <= 60.0}] \
            [format "%.1f%% of %.0f um2 placed (at most 60%%), %.1f%% without scan swap and taps, outline fixed by DIE_AREA%s" \
                $placed [expr {$core_area / $dbu / $dbu}] $sized \
                [expr {[dict exists $settings DIE_AREA] ? "" : ", which config.mk does not set"}]]
    } else {
        set target [dict get $settings CORE_UTILIZATION]
        verdict utilization [expr {$sized >= $target - 1.0 && $sized <= $target + 3.0 && $placed <= 60.0}] \
            [format "%.1f%% of %.0f um2 placed (at most 60%%), %.1f%% without scan swap and taps (CORE_UTILIZATION %s, -1 to +3)" \
                $placed [expr {$core_area / $dbu / $dbu}] $sized $target]
    }

    # ----------------------------------------------------------------------
    # Signal pins: west/east pairs on M4 tracks, north pins on M5 tracks
    # ----------------------------------------------------------------------
    proc port_shape {name} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
            return {}
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return {}
    }

    set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
    set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]

    set unpaired {}
    foreach {west east} $pairs {
        set w [port_shape $west]
        set e [port_shape $east]
        if {$w eq "" || $e eq "" || [lindex $w 0] ne "M4" || [lindex $e 0] ne "M4" ||
            [lindex $w 1] != [$die xMin] || [lindex $e 3] != [$die xMax] ||
            [lindex $w 2] != [lindex $e 2] || [lindex $w 4] != [lindex $e 4] ||
            ([lindex $w 2] + [lindex $w 4]) / 2 ni $m4_tracks} {
            lappend unpaired $west
        }
    }
    verdict pin_pairs [expr {[llength $unpaired] == 0}] \
        "[expr {[llength $pairs] / 2 - [llength $unpaired]}] of [expr {[llength $pairs] / 2}] west pins with the east partner on one M4 track [lrange $unpaired 0 2]"

    set north_bad {}
    foreach name $north_names {
        set shape [port_shape $name]
        if {$shape eq "" || [lindex $shape 0] ne "M5" || [lindex $shape 4] != [$die yMax] ||
            ([lindex $shape 1] + [lindex $shape 3]) / 2 ni $m5_tracks} {
            lappend north_bad $name
        }
    }
    set strays {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ni {POWER GROUND} && $name ni $pairs && $name ni $north_names} {
            lappend strays $name
        }
    }
    verdict pin_north [expr {[llength $north_bad] == 0 && [llength $strays] == 0}] \
        "[expr {[llength $north_names] - [llength $north_bad]}] of [llength $north_names] north pins on an M5 track at the north edge, [llength $strays] other ports [lrange $north_bad 0 2] [lrange $strays 0 2]"

    # ----------------------------------------------------------------------
    # Supply pins: M6 straps across the core
    # ----------------------------------------------------------------------
    set supply_detail {}
    set supply_ok 1
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set straps 0
        set other 0
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$core xMin] &&
                        [$box xMax] >= [$core xMax] && [$box getDX] > [$box getDY]} {
                        incr straps
                    } else {
                        incr other
                    }
                }
            }
        }
        if {$straps == 0 || $other > 0} {
            set supply_ok 0
        }
        lappend supply_detail "$name $straps straps, $other other shapes"
    }
    verdict supply_pins $supply_ok "[join $supply_detail {; }]"

    # ----------------------------------------------------------------------
    # Routing layers: signals and supplies up to M6
    # ----------------------------------------------------------------------
    set max_layer [dict get $settings MAX_ROUTING_LAYER]
    set high_pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 6} {
                    incr high_pins
                }
            }
        }
    }
    set high_wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
                    incr high_wires
                }
            }
        }
    }
    dict for {layer count} [routed_layer_counts $::env(CHECK_DEF)] {
        set tech_layer [[$block getTech] findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > 6} {
            incr high_wires $count
        }
    }
    verdict routing_layers [expr {$max_layer eq "M6" && $high_pins == 0 && $high_wires == 0}] \
        "MAX_ROUTING_LAYER $max_layer, pin shapes above M6: $high_pins, wires above M6: $high_wires"

    slvt_verdict $block

    # ----------------------------------------------------------------------
    # Operation code of the accumulate stage: one copy a row
    # ----------------------------------------------------------------------
    # op_accumulate_row[r] (rows 0 to 7, 2 bits each) drives the addend
    # select and enable of row r's five cells, and op_accumulate (2 bits) the
    # emission load. The copies equal op_accumulate from reset on, so a
    # synthesis that may join equal registers folds them into one, which then
    # drives all 40 cells. Each copy's flip-flop must be there once, and
    # op_accumulate's two. Names are read without the DEF's escapes and with
    # the synthesis tag ($_SDFF_PP0_ and the like) dropped.
    set opcode_copies [dict create]
    set opcode_kept [dict create]
    set opcode_strays {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match op_accumulate* $name] || ![[$inst getMaster] isSequential]} {
            continue
        }
        if {[regexp {^op_accumulate_row\[(\d+)\]\[(\d+)\](?:\$.*)?$} $name -> row bit]} {
            if {$row < 8 && $bit < 2} {
                dict incr opcode_copies "$row $bit"
            } else {
                lappend opcode_strays $name
            }
        } elseif {[regexp {^op_accumulate\[(\d+)\](?:\$.*)?$} $name -> bit]} {
            if {$bit < 2} {
                dict incr opcode_kept $bit
            } else {
                lappend opcode_strays $name
            }
        }
    }
    set opcode_problems {}
    set opcode_once 0
    for {set row 0} {$row < 8} {incr row} {
        for {set bit 0} {$bit < 2} {incr bit} {
            set count [expr {[dict exists $opcode_copies "$row $bit"] ? [dict get $opcode_copies "$row $bit"] : 0}]
            if {$count == 1} {
                incr opcode_once
            } else {
                lappend opcode_problems "op_accumulate_row\[$row\]\[$bit\] $count times"
            }
        }
    }
    set kept_once 0
    for {set bit 0} {$bit < 2} {incr bit} {
        set count [expr {[dict exists $opcode_kept $bit] ? [dict get $opcode_kept $bit] : 0}]
        if {$count == 1} {
            incr kept_once
        } else {
            lappend opcode_problems "op_accumulate\[$bit\] $count times"
        }
    }
    foreach name $opcode_strays {
        lappend opcode_problems "$name beyond the rows or bits"
    }
    verdict opcode_copies [expr {[llength $opcode_problems] == 0}] \
        "$opcode_once of 16 row copies, op_accumulate [expr {$kept_once == 2 ? {kept} : "$kept_once of 2 bits"}]\
        [lrange $opcode_problems 0 3]"

    # ----------------------------------------------------------------------
    # Scan: chains of at most 700 flip-flops, every flip-flop on one, each
    # ending in the test_mode gate of its port
    # ----------------------------------------------------------------------
    set chain_ports 0
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in\[*\]} [$bterm getName]]} {
            incr chain_ports
        }
    }
    set in_chain [dict create]
    set chain_problems {}
    set lengths {}
    for {set c 0} {$c < $chain_ports} {incr c} {
        set bterm [$block findBTerm "scan_in\[$c\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set ended 0
        set ungated 0
        while {$net ne "NULL" && $length <= 2000} {
            set next {}
            foreach sink [net_sinks $net] {
                if {[string match *dbBTerm* $sink]} {
                    if {[$sink getName] eq "scan_out\[$c\]"} {
                        set ungated 1
                    }
                } elseif {"scan_out\[$c\]" in [gated_ports $sink]} {
                    set ended 1
                } elseif {[[$sink getMTerm] getName] eq "SI" && [is_scan [$sink getInst]]} {
                    set next [$sink getInst]
                }
            }
            if {$ended || $ungated || $next eq "" || [dict exists $in_chain $next]} {
                break
            }
            incr length
            dict set in_chain $next $c
            set net [[$next findITerm QN] getNet]
        }
        lappend lengths $length
        if {$ungated} {
            lappend chain_problems "chain $c reaches scan_out\[$c\] without a test_mode gate"
        } elseif {!$ended} {
            lappend chain_problems "chain $c does not reach scan_out\[$c\] through a test_mode gate"
        }
        if {$length == 0 || $length > 700} {
            lappend chain_problems "chain $c holds $length flip-flops"
        }
    }
    # Spare flops are scan cells that no chain takes; the spare rules judge them.
    set scan_flops {}
    set spare_flops {}
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[is_scan $inst] && [spare::is_spare $inst]} {
            lappend spare_flops $inst
        } elseif {[is_scan $inst]} {
            lappend scan_flops $inst
        } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend plain_flops "[$inst getName] $master_name"
        }
    }
    set unchained 0
    foreach inst $scan_flops {
        if {![dict exists $in_chain $inst]} {
            incr unchained
        }
    }
    if {$unchained != 0} {
        lappend chain_problems "$unchained of [llength $scan_flops] scan flip-flops in no chain"
    }

    # The chain count follows the flop count: the fewest chains of 700.
    set chains_needed [expr {([llength $scan_flops] + 699) / 700}]
    if {$chain_ports != $chains_needed} {
        lappend chain_problems "$chain_ports chains for [llength $scan_flops] flip-flops, which need $chains_needed"
    }

    # Scan enable: every scan flip-flop's SE on scan_en
    set enabled [dict create]
    set enable_port [$block findBTerm scan_en]
    if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
        foreach sink [net_sinks [$enable_port getNet]] {
            if {![string match *dbBTerm* $sink] && [[$sink getMTerm] getName] eq "SE"} {
                dict set enabled [$sink getInst] 1
            }
        }
    }
    set unenabled 0
    foreach inst $scan_flops {
        if {![dict exists $enabled $inst]} {
            incr unenabled
        }
    }
    if {$unenabled != 0} {
        lappend chain_problems "$unenabled scan flip-flops with SE off scan_en"
    }
    verdict scan_chains [expr {[llength $chain_problems] == 0}] \
        "chains 0 to [expr {$chain_ports - 1}]: $lengths, at most 700, each ending in a test_mode gate; outside them: [llength $spare_flops] spare flip-flops, kept out as spares [lrange $chain_problems 0 2]"
    verdict scan_flops [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
        "[llength $scan_flops] scan flip-flops and [llength $spare_flops] spare ones, [llength $plain_flops] others [lrange $plain_flops 0 2]"

    spare_rules $block $in_chain
    finish
}

# ==========================================================================
# lamphun_gemm
# ==========================================================================

# --------------------------------------------------------------------------
# Blocks by master
# --------------------------------------------------------------------------
set tiles {}
set column_macros {}
set b_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lamphun_tile"} {
        lappend tiles $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend b_macros $inst
    } elseif {[string match fakeram* $master]} {
        lappend column_macros $inst
    }
}
verdict blocks [expr {[llength $tiles] == 8 && [llength $b_macros] == 9 && [llength $column_macros] == 4}] \
    "[llength $tiles] tiles, [llength $b_macros] B macros, [llength $column_macros] column macros"

# --------------------------------------------------------------------------
# Tile row: south edge, west to east along the A chain, plain channels
# --------------------------------------------------------------------------
set tiles [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $tiles]
set row_ok 1
set chain_ok 1
set channels {}
set channel_widths {}
for {set t 0} {$t < [llength $tiles]} {incr t} {
    set tile [lindex $tiles $t]
    set box [$tile getBBox]
    if {[$box yMin] != [$die yMin] || [$tile getOrient] ne "R0"} {
        set row_ok 0
    }
    if {$t > 0} {
        set previous [lindex $tiles [expr {$t - 1}]]
        set left [[$previous getBBox] xMax]
        lappend channels [list $left [$box yMin] [$box xMin] [$box yMax]]
        lappend channel_widths [format %.3f [um [expr {[$box xMin] - $left}]]]
        set net [[$tile findITerm {a_west_in[0]}] getNet]
        if {$net eq "NULL" || $net ne [[$previous findITerm {a_east_out[0]}] getNet]} {
            set chain_ok 0
        }
    }
}
verdict tile_row $row_ok "one row of R0 tiles on the south edge"
verdict tile_order $chain_ok "A chain runs from the west tile to the east tile"
set widest 0.0
foreach width $channel_widths {
    set widest [expr {max($widest, $width)}]
}
verdict channel_width [expr {$widest <= 10.0}] "channels $channel_widths um, at most 10"

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach channel $channels {
        if {[overlaps [$inst getBBox] {*}$channel]} {
            incr intruders
        }
    }
}
verdict channel_cells [expr {$intruders == 0}] "$intruders cells in the channels"

# --------------------------------------------------------------------------
# Keep-out: 30 x 30 um on the north edge over the channel of tiles 3 and 4
# --------------------------------------------------------------------------
lassign [lindex $channels 3] cx0 cy0 cx1 cy1
set center [expr {($cx0 + $cx1) / 2.0}]
set half [expr {15.0 * $dbu}]
set kx0 [expr {round($center - $half)}]
set kx1 [expr {round($center + $half)}]
set ky1 [$die yMax]
set ky0 [expr {$ky1 - round(30.0 * $dbu)}]

set blockage_ok 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([$box xMin] - $kx0) <= 2 && abs([$box xMax] - $kx1) <= 2 &&
        [$box yMin] <= $ky0 && [$box yMax] >= $ky1} {
        set blockage_ok 1
    }
}
verdict keepout_blockage $blockage_ok [format "hard placement blockage %.3f %.3f %.3f %.3f" \
    [um $kx0] [um $ky0] [um $kx1] [um $ky1]]

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box xMax] >= $kx1 && [$box yMin] <= $ky0 && [$box yMax] >= $ky1} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
        lappend missing $layer
    }
}
# The final DEF keeps no routing obstructions, so on a routed layout the
# rule is judged by keepout_wires below.
if {$routed} {
    puts [format "N/A   %-22s %s" keepout_routing "routed layout: judged by keepout_wires"]
} else {
    verdict keepout_routing [expr {[llength $missing] == 0}] "routing obstructions on M1 to M7, missing: [expr {$missing eq {} ? {none} : $missing}]"
}

set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend inside [$inst getName]
    }
}
verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances in the keep-out [lrange $inside 0 2]"

# Wires in the keep-out: only the mesh on M8 and M9
set low_shapes 0
set mesh [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || ![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} {
                dict set mesh "[$net getName] $layer" 1
            } else {
                incr low_shapes
            }
        }
    }
}

# Signal routing, read from the DEF's NETS section, since the database's
# Tcl interface gives no shapes of a routed wire
proc routed_segments_in_box {path x0 y0 x1 y1 layers} {
    set count 0
    set in_nets 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*NETS\s+\d+} $line]} {
            set in_nets 1
            continue
        }
        if {[regexp {^\s*END\s+NETS} $line]} {
            break
        }
        if {!$in_nets || ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
            continue
        }
        if {$layer ni $layers} {
            continue
        }
        regsub -all {RECT\s*\([^)]*\)} $rest {} rest
        regsub -all {VIRTUAL\s*\([^)]*\)} $rest {} rest
        set points {}
        foreach {-> px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
            lappend points $px $py
        }
        set last_x {}
        set last_y {}
        set previous {}
        foreach {px py} $points {
            if {$px eq "*"} {set px $last_x}
            if {$py eq "*"} {set py $last_y}
            if {![string is double -strict $px] || ![string is double -strict $py]} {
                continue
            }
            if {$previous ne {}} {
                lassign $previous ax ay
                set sx0 [expr {min($ax, $px)}]
                set sx1 [expr {max($ax, $px)}]
                set sy0 [expr {min($ay, $py)}]
                set sy1 [expr {max($ay, $py)}]
                if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
                    incr count
                }
            }
            set previous [list $px $py]
            set last_x $px
            set last_y $py
        }
        if {[llength $points] == 2 && $previous ne {}} {
            lassign $previous ax ay
            if {$ax >= $x0 && $ax <= $x1 && $ay >= $y0 && $ay <= $y1} {
                incr count
            }
        }
    }
    close $handle
    return $count
}
incr low_shapes [routed_segments_in_box $::env(CHECK_DEF) $kx0 $ky0 $kx1 $ky1 {M1 M2 M3 M4 M5 M6 M7}]
verdict keepout_wires [expr {$low_shapes == 0}] "$low_shapes shapes on M1 to M7 in the keep-out"
verdict keepout_mesh [expr {[dict size $mesh] == 4}] "mesh across it: [lsort [dict keys $mesh]]"

# --------------------------------------------------------------------------
# Ports: every signal port on the west edge, on M4
# --------------------------------------------------------------------------
set off_edge {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    set on_edge [expr {[llength $pins] > 0}]
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne "M4"} {
                set on_edge 0
            }
        }
    }
    if {!$on_edge} {
        lappend off_edge [$bterm getName]
    }
}
verdict port_side [expr {[llength $off_edge] == 0}] "[llength $off_edge] ports off the west edge or M4 [lrange $off_edge 0 3]"

# --------------------------------------------------------------------------
# Tile pins: sides, layers, and east partners on the west pins' tracks
# --------------------------------------------------------------------------
proc pin_shape {master name} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        return {}
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set master [[lindex $tiles 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set unpaired {}
foreach {west east} $pairs {
    set w [pin_shape $master $west]
    set e [pin_shape $master $east]
    if {$w eq "" || $e eq "" || [lindex $w 0] ne "M4" || [lindex $e 0] ne "M4" ||
        [lindex $w 1] != 0 || [lindex $e 3] != $width ||
        [lindex $w 2] != [lindex $e 2] || [lindex $w 4] != [lindex $e 4]} {
        lappend unpaired $west
    }
}
verdict tile_pin_pairs [expr {[llength $unpaired] == 0}] "[expr {[llength $pairs] / 2 - [llength $unpaired]}] of [expr {[llength $pairs] / 2}] west/east pairs on one M4 track [lrange $unpaired 0 2]"

# --------------------------------------------------------------------------
# Hop nets: each tile-to-tile net crosses its channel on one layer, straight
# --------------------------------------------------------------------------
# Read from the DEF's NETS section. A hop net joins an east-edge pin of one
# tile to the west-edge partner of the next (A, operation) or the reverse
# (drain). Inside its channel it must run as one horizontal segment on the
# pins' layer (M4, as tile_pin_pairs checks), with no via.
proc hop_net_crossings {path channels pin_layer} {
    set hop_pins {a_west_in a_east_out op_west_in op_east_out drain_west_out drain_east_in}
    set found 0
    set bad {}
    set handle [open $path]
    set in_nets 0
    set statement ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*NETS\s+\d+} $line]} {
            set in_nets 1
            continue
        }
        if {!$in_nets} {
            continue
        }
        if {[regexp {^\s*END\s+NETS} $line]} {
            break
        }
        append statement " " $line
        if {![regexp {;\s*$} $line]} {
            continue
        }
        set text $statement
        set statement ""
        if {![regexp {^\s*-\s+(\S+)\s+(.*)$} $text -> name rest]} {
            continue
        }
        set tiles {}
        foreach {-> inst pin} [regexp -all -inline {\(\s*g_tile\\\[(\d+)\\\]\.u_tile\s+(\w+)\[\d+\]\s*\)} $rest] {
            if {$pin in $hop_pins} {
                lappend tiles $inst
            }
        }
        regexp {^([^+;]*)} $rest -> terminals
        set connections [regexp -all {\(\s*\S+\s+\S+\s*\)} $terminals]
        if {[llength $tiles] != 2 || $connections != 2 || abs([lindex $tiles 0] - [lindex $tiles 1]) != 1} {
            continue
        }
        incr found
        set west [expr {min([lindex $tiles 0], [lindex $tiles 1])}]
        lassign [lindex $channels $west] cx0 cy0 cx1 cy1
        set pieces {}
        set routed 0
        foreach {-> layer body} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)\s+([^+;]*?)(?=\s+NEW\s|\s*\+|\s*;)} $rest] {
            set routed 1
            regsub -all {RECT\s*\([^)]*\)} $body {} body
            set last_x {}
            set last_y {}
            set previous {}
            foreach token [regexp -all -inline {\([^)]*\)|[A-Za-z_]\S*} $body] {
                if {[string index $token 0] ne "("} {
                    # A via at the last point
                    if {$previous ne {} && [lindex $previous 0] > $cx0 && [lindex $previous 0] < $cx1} {
                        lappend pieces [list via $layer]
                    }
                    continue
                }
                lassign [string range $token 1 end-1] px py
                if {$px eq "*"} {set px $last_x}
                if {$py eq "*"} {set py $last_y}
                if {$previous ne {}} {
                    lassign $previous ax ay
                    if {max($ax, $px) > $cx0 && min($ax, $px) < $cx1} {
                        lappend pieces [list [expr {$ay == $py ? "straight" : "jog"}] $layer $ay]
                    }
                }
                set previous [list $px $py]
                set last_x $px
                set last_y $py
            }
        }
        set kinds [lsort -unique [lmap piece $pieces {lindex $piece 0}]]
        set layers [lsort -unique [lmap piece $pieces {lindex $piece 1}]]
        set tracks [lsort -unique [lmap piece $pieces {lindex $piece 2}]]
        if {!$routed || $kinds ne "straight" || $layers ne $pin_layer || [llength $tracks] != 1} {
            lappend bad $name
        }
    }
    close $handle
    return [list $found $bad]
}

if {$routed} {
    lassign [hop_net_crossings $::env(CHECK_DEF) $channels M4] hop_found hop_bad
    set hop_expected [expr {[llength $pairs] / 2 * ([llength $tiles] - 1)}]
    verdict hop_nets [expr {$hop_found == $hop_expected && [llength $hop_bad] == 0}] \
        "$hop_found of $hop_expected tile-to-tile nets found, [llength $hop_bad] with a jog, a via or a layer other than M4 in the channel [lrange $hop_bad 0 2]"
} else {
    puts [format "N/A   %-22s %s" hop_nets "placed layout: judged after routing"]
}

set north_bad {}
foreach name $north_names {
    set shape [pin_shape $master $name]
    if {$shape eq "" || [lindex $shape 0] ne "M5" || [lindex $shape 4] != $height} {
        lappend north_bad $name
    }
}
verdict tile_pin_north [expr {[llength $north_bad] == 0}] "[llength $north_bad] north pins off the north edge or M5 [lrange $north_bad 0 2]"

# --------------------------------------------------------------------------
# Macros: memory columns back to back with pins outward, B band pins
# facing a clear channel
# --------------------------------------------------------------------------
set tile_west [[[lindex $tiles 0] getBBox] xMin]
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set macros [concat $column_macros $b_macros]

# Clear strip of 8 um in front of a macro's pin edge: {x0 x1}, or {} for an
# orientation whose pins face neither west nor east
proc pin_front {inst} {
    upvar dbu dbu
    set box [$inst getBBox]
    switch -- [$inst getOrient] {
        R0 { return [list [expr {[$box xMin] - round(8.0 * $dbu)}] [$box xMin]] }
        MY { return [list [$box xMax] [expr {[$box xMax] + round(8.0 * $dbu)}]] }
    }
    return {}
}

set column_bad {}
set west_backs {}
set east_backs {}
foreach inst $column_macros {
    set box [$inst getBBox]
    set wanted [expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted || [$box xMax] > $tile_west} {
        lappend column_bad "[$inst getName] [$inst getOrient]"
        continue
    }
    lassign [pin_front $inst] fx0 fx1
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $fx0 [$box yMin] $fx1 [$box yMax]]} {
            lappend column_bad "[$inst getName] faces [$other getName]"
        }
    }
    if {$wanted eq "MY"} {
        lappend east_backs [$box xMin]
    } else {
        lappend west_backs [$box xMax]
    }
}
# The A macros' west edges meet the result and exponent macros' east edges.
if {[llength $west_backs] > 0 && [llength $east_backs] > 0} {
    set back_gap [expr {[tcl::mathfunc::min {*}$east_backs] - [tcl::mathfunc::max {*}$west_backs]}]
    if {$back_gap < 0 || $back_gap > round(1.0 * $dbu)} {
        lappend column_bad [format "columns %.3f um apart" [expr {$back_gap / double($dbu)}]]
    }
}
verdict memory_column [expr {[llength $column_bad] == 0}] \
    "A macros MY (pins east to tile 0), result and exponent R0 (pins west), back to back, west of tile 0 [lrange $column_bad 0 1]"

set band_bad {}
set west_count 0
set east_count 0
foreach inst $b_macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set front [pin_front $inst]
    if {$front eq ""} {
        lappend band_bad "[$inst getName] $orient"
        continue
    }
    lassign $front fx0 fx1
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $fx0 [$box yMin] $fx1 [$box yMax]]} {
            lappend band_bad "[$inst getName] faces [$other getName]"
        }
    }
    if {[$box yMin] < $tile_top} {
        lappend band_bad "[$inst getName] below the feed strip"
    }
    if {[$box xMax] <= $kx0} {
        incr west_count
    } elseif {[$box xMin] >= $kx1} {
        incr east_count
    } else {
        lappend band_bad "[$inst getName] across the keep-out"
    }
}
verdict b_band [expr {[llength $band_bad] == 0 && $west_count == 5 && $east_count == 4}] \
    "$west_count west and $east_count east of the keep-out, R0 or MY with 8 um clear at the pin edge [lrange $band_bad 0 1]"

# --------------------------------------------------------------------------
# Utilization of the rows by standard cells
# --------------------------------------------------------------------------
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]]} {
        continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
set density [expr {100.0 * [dict get $settings PLACE_DENSITY]}]
verdict utilization [expr {$utilization <= $density}] [format "standard cells %.0f um2 in %.0f um2 of rows, %.1f%% (at most %.0f%%)" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $utilization $density]

slvt_verdict $block

# --------------------------------------------------------------------------
# Routing layers: signals up to M7, supplies up to M9, tiles below M7
# --------------------------------------------------------------------------
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set high 0
dict for {layer count} [routed_layer_counts $::env(CHECK_DEF)] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        incr high $count
    }
}
set tile_high {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getRoutingLevel] > 6} {
                lappend tile_high [$mterm getName]
            }
        }
    }
}
verdict routing_layers [expr {$max_layer eq "M7" && $high == 0 && [llength $tile_high] == 0}] \
    "MAX_ROUTING_LAYER $max_layer, $high signal shapes above M7, tile pins above M6: [llength $tile_high]"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach name {CLK A} {
                    set input [$inst findITerm $name]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return {}
}

# Chains 0 to 31 are the tiles'. The top's core_clk chains follow, and its
# cfg_clk chain is the last. The core_clk chain count follows the flop
# count: the fewest chains of 700, or one more, since the stitcher keeps
# each shift line in one chain and so cannot fill every chain to 700.
set chain_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_ports
    }
}
set cfg_chain [expr {$chain_ports - 1}]
set domain_flops [dict create core_clk 0 cfg_clk 0]
set in_chain [dict create]
set chain_problems {}
set lengths {}
set gated 0
for {set k 32} {$k < $chain_ports} {incr k} {
    set domain [expr {$k == $cfg_chain ? "cfg_clk" : "core_clk"}]
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set ended 0
    set ungated 0
    while {$net ne "NULL" && $length <= 2000} {
        set next {}
        foreach sink [net_sinks $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$k\]"} {
                    set ungated 1
                }
            } elseif {"scan_out\[$k\]" in [gated_ports $sink]} {
                set ended 1
            } elseif {[[$sink getMTerm] getName] eq "SI" && [is_scan [$sink getInst]]} {
                set next [$sink getInst]
            }
        }
        if {$ended || $ungated || $next eq ""} {
            break
        }
        incr length
        dict set in_chain $next $k
        if {[clock_port [[$next findITerm CLK] getNet]] ne $domain} {
            lappend chain_problems "chain $k leaves $domain at [$next getName]"
        }
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {$ungated} {
        lappend chain_problems "chain $k reaches scan_out\[$k\] without a test_mode gate"
    } elseif {!$ended} {
        lappend chain_problems "chain $k does not reach scan_out\[$k\] through a test_mode gate"
    } else {
        incr gated
    }
    if {$length > 700} {
        lappend chain_problems "chain $k holds $length flip-flops"
    }
}
# Spare flops are scan cells that no chain takes; the spare rules judge them.
set scan_count 0
set spare_count 0
set unchained 0
foreach inst [$block getInsts] {
    if {![is_scan $inst]} {
        continue
    }
    if {[spare::is_spare $inst]} {
        incr spare_count
        continue
    }
    incr scan_count
    dict incr domain_flops [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $in_chain $inst]} {
        incr unchained
    }
}
if {$unchained != 0} {
    lappend chain_problems "$unchained of $scan_count scan flip-flops in no chain"
}
set core_needed [expr {([dict get $domain_flops core_clk] + 699) / 700}]
if {$cfg_chain - 32 < $core_needed || $cfg_chain - 32 > $core_needed + 1} {
    lappend chain_problems "[expr {$cfg_chain - 32}] core_clk chains for [dict get $domain_flops core_clk] flip-flops, which need $core_needed or one more"
}
verdict top_chains [expr {[llength $chain_problems] == 0}] \
    "chains 32 to $cfg_chain: $lengths, $gated ending in a test_mode gate; outside them: $spare_count spare flip-flops, kept out as spares [lrange $chain_problems 0 2]"

set tile_chain_count [llength [lsearch -all $north_names {scan_in*}]]
set tile_problems {}
for {set t 0} {$t < [llength $tiles]} {incr t} {
    set tile [lindex $tiles $t]
    for {set c 0} {$c < $tile_chain_count} {incr c} {
        set k [expr {$tile_chain_count * $t + $c}]
        set found 0
        foreach sink [net_sinks [[$block findBTerm "scan_in\[$k\]"] getNet]] {
            if {![string match *dbBTerm* $sink] && [$sink getInst] eq $tile &&
                [[$sink getMTerm] getName] eq "scan_in\[$c\]"} {
                set found 1
            }
        }
        set out [[$tile findITerm "scan_out\[$c\]"] getNet]
        set reaches 0
        if {$out ne "NULL"} {
            foreach sink [net_sinks $out] {
                if {[string match *dbBTerm* $sink] && [$sink getName] eq "scan_out\[$k\]"} {
                    set reaches 1
                }
            }
        }
        if {!$found || !$reaches} {
            lappend tile_problems "chain $k"
        }
    }
}
verdict tile_chains [expr {[llength $tile_problems] == 0}] "chains 0 to 31 through the tiles' north pins [lrange $tile_problems 0 3]"

spare_rules $block $in_chain
finish
