# ==============================================================================
# spares.tcl : spare-cell groups placed and fixed after global placement
# ==============================================================================

source [file join [file dirname [info script]] spare_plan.tcl]

read_db $::env(SPARE_ODB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tolerance [expr {round($spare::point_tolerance_um * $dbu)}]

foreach inst [$block getInsts] {
    if {[spare::is_spare $inst]} {
        error "spares.tcl: [$inst getName] is already in the database"
    }
}

# ------------------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------------------
# Row levels by their lower edge: {x0 x1 orient site_width origin_x} for
# each row at that height.
set levels [dict create]
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set row_height [$site getHeight]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [lindex [$row getOrigin] 0]]
}
set level_ys [lsort -integer [dict keys $levels]]

# Fixed cells, blocks and hard blockages: {x0 y0 x1 y1}
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free spans of one row level near x: {x0 x1} pieces of the rows at y less
# the obstacles, with the row's orientation and site grid
proc free_spans {y x reach} {
    global levels obstacles row_height
    set spans {}
    if {![dict exists $levels $y]} {
        return {}
    }
    foreach row [dict get $levels $y] {
        lassign $row r0 r1 orient site_width origin
        set r0 [expr {max($r0, $x - $reach)}]
        set r1 [expr {min($r1, $x + $reach)}]
        if {$r1 <= $r0} {
            continue
        }
        set pieces [list [list $r0 $r1]]
        foreach box $obstacles {
            lassign $box o0 oy0 o1 oy1
            if {$oy1 <= $y || $oy0 >= $y + $row_height || $o1 <= $r0 || $o0 >= $r1} {
                continue
            }
            set next {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$o1 <= $p0 || $o0 >= $p1} {
                    lappend next $piece
                    continue
                }
                if {$o0 > $p0} {
                    lappend next [list $p0 $o0]
                }
                if {$o1 < $p1} {
                    lappend next [list $o1 $p1]
                }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lappend spans [list {*}$piece $orient $site_width $origin]
        }
    }
    return $spans
}

# Cells of one row laid from x0 eastward on the site grid, stepping over the
# gaps between free spans: a list of x, or {} if they don't fit
proc lay_row {spans widths x0} {
    set places {}
    set x $x0
    foreach width $widths {
        set placed 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span s0 s1 orient site_width origin
            set start [expr {max($x, $s0)}]
            set start [expr {$origin + int(ceil(double($start - $origin) / $site_width)) * $site_width}]
            if {$start + $width <= $s1} {
                lappend places $start
                set x [expr {$start + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            return {}
        }
    }
    return $places
}

# ------------------------------------------------------------------------------
# One group
# ------------------------------------------------------------------------------
proc cell_width {cell} {
    global db
    set master [$db findMaster [spare::master_name $cell]]
    if {$master eq "NULL"} {
        error "spares.tcl: no master [spare::master_name $cell]"
    }
    return [$master getWidth]
}

# Places of a group's cells near (px, py): a dict key -> {x y orient width},
# and the distance of the group's bounding-box centre from the point. The
# group is tried on the row levels nearest to centring it on py, and shifted
# east and west by whole sites, each row's cells centred on px and stepping
# over fixed cells such as taps; the nearest fit wins.
proc group_places {px py} {
    global level_ys row_height dbu
    set rows $spare::group_rows
    set by_row [dict create]
    foreach {key cell row} $spare::cells {
        dict lappend by_row $row [list $key [cell_width $cell]]
    }
    set reach [expr {4 * $dbu}]
    set best {}
    set best_error 0
    set ideal [expr {$py - $rows * $row_height / 2.0}]
    set candidates [lsort -real -index 1 [lmap y $level_ys {list $y [expr {abs($y - $ideal)}]}]]
    foreach candidate [lrange $candidates 0 3] {
        set y0 [lindex $candidate 0]
        set row_spans {}
        for {set row 0} {$row < $rows} {incr row} {
            lappend row_spans [free_spans [expr {$y0 + $row * $row_height}] $px $reach]
        }
        if {[lsearch -exact $row_spans {}] >= 0} {
            continue
        }
        set site_width [lindex [lindex [lindex $row_spans 0] 0] 3]
        for {set step -12} {$step <= 12} {incr step} {
            set layout [dict create]
            set ok 1
            set bx0 inf
            set bx1 -inf
            for {set row 0} {$row < $rows} {incr row} {
                set y [expr {$y0 + $row * $row_height}]
                set spans [lindex $row_spans $row]
                set entries [dict get $by_row $row]
                set widths [lmap entry $entries {lindex $entry 1}]
                set total [tcl::mathop::+ {*}$widths]
                set x0 [expr {round($px - $total / 2.0) + $step * $site_width}]
                set places [lay_row $spans $widths $x0]
                if {$places eq {}} {
                    set ok 0
                    break
                }
                set orient [lindex [lindex $spans 0] 2]
                foreach entry $entries x $places {
                    dict set layout [lindex $entry 0] [list $x $y $orient [lindex $entry 1]]
                    set bx0 [expr {min($bx0, $x)}]
                    set bx1 [expr {max($bx1, $x + [lindex $entry 1])}]
                }
            }
            if {!$ok} {
                continue
            }
            set cx [expr {($bx0 + $bx1) / 2.0}]
            set cy [expr {$y0 + $rows * $row_height / 2.0}]
            set error [expr {hypot($cx - $px, $cy - $py)}]
            if {$best eq {} || $error < $best_error} {
                set best $layout
                set best_error $error
            }
        }
    }
    return [list $best $best_error]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
set flops [spare::functional_flops $block]
set boxes [spare::source_boxes $flops]
set regions {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
}

set report [open $::env(SPARE_REPORT) w]
puts $report "# Spare groups of [$block getName], placed by flow/spares.tcl"
puts $report [format "%-12s %10s %10s %8s %-12s %-10s %s" group x_um y_um error_um region clock_net clock_source]
set created 0
set worst 0.0
foreach point [spare::grid $block] {
    lassign $point name px py rule
    lassign [group_places $px $py] layout error
    if {$layout eq {}} {
        error "spares.tcl: no free sites for $name at [format {%.3f %.3f} [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] um"
    }
    if {$error > $tolerance} {
        error "spares.tcl: $name lands [format %.3f [expr {$error / double($dbu)}]] um from its grid point"
    }
    set worst [expr {max($worst, $error)}]

    # Tie nets
    set ties {}
    foreach index {0 1} {
        set net [odb::dbNet_create $block ${name}_lo$index]
        $net setSigType SIGNAL
        lappend ties $net
    }

    # Instances, places, ties and the clock of the functional flops near
    # the point, joined before the tree so that it balances the spares
    # with them
    set group_region ""
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1 group
        if {$px >= $rx0 && $px < $rx1 && $py >= $ry0 && $py < $ry1} {
            set group_region $group
        }
    }
    set tied 0
    lassign [spare::clock_choice $flops $boxes $px $py $rule] clock_net source
    foreach {key cell row} $spare::cells {
        set master [$db findMaster [spare::master_name $cell]]
        set inst [odb::dbInst_create $block $master ${name}_$key]
        lassign [dict get $layout $key] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        # FIRM, the status that legalization and repair leave in place
        $inst setPlacementStatus FIRM
        # The detailed placer refuses a cell in a region outside its group
        if {$group_region ne ""} {
            $group_region addInst $inst
        }
        if {$cell eq "TIELOx1"} {
            [$inst findITerm L] connect [lindex $ties [expr {$key eq "tielo1"}]]
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                # Fifteen pins on each tie
                set tie [lindex $ties [expr {$tied >= $spare::tie_limit - 1}]]
                $iterm connect $tie
                incr tied
            }
        }
        # Repair must neither use, size nor remove a spare gate. The flops
        # stay free, because a dont_touch sink stops the tree builder.
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        incr created
    }
    foreach tie $ties {
        if {[llength [$tie getITerms]] - 1 > $spare::tie_limit} {
            error "spares.tcl: [$tie getName] drives more than $spare::tie_limit pins"
        }
        $tie setDoNotTouch 1
    }
    puts $report [format "%-12s %10.3f %10.3f %8.3f %-12s %-10s %s" $name [expr {$px / double($dbu)}] \
        [expr {$py / double($dbu)}] [expr {$error / double($dbu)}] \
        [expr {$group_region eq "" ? "-" : [$group_region getName]}] [$clock_net getName] $source]

    # The group is an obstacle for the next
    dict for {key place} $layout {
        lassign $place x y orient width
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
    }
}

# Supplies of the new cells by the block's own connection rules
global_connect
foreach inst [$block getInsts] {
    if {![spare::is_spare $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares.tcl: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

puts $report [format "# %d cells in %d groups, worst distance of a group's centre from its point %.3f um" \
    $created [expr {$created / ([llength $spare::cells] / 3)}] [expr {$worst / double($dbu)}]]
close $report
puts [format "spares.tcl: %d spare cells in %d groups, worst distance from a grid point %.3f um" \
    $created [expr {$created / ([llength $spare::cells] / 3)}] [expr {$worst / double($dbu)}]]

write_db $::env(SPARE_ODB_OUT)
write_def $::env(SPARE_DEF_OUT)
