# ==========================================================================
# scan_tree.tcl : scan flops in the order of a clock tree walk
# ==========================================================================

# Spare flops are in no chain.
source [file join [file dirname [info script]] spare_plan.tcl]

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Scan flops clocked from a net, and the nets that its buffers, inverters
# and clock gates drive. Macros and tiles end the walk.
proc tree_children {net} {
    set flops {}
    set nets {}
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK" && ![spare::is_spare $inst]} {
                lappend flops $inst
            }
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {Y GCLK} {
            set output [$inst findITerm $name]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                break
            }
        }
    }
    return [list $flops $nets]
}

# Sum of x, sum of y and count of the scan flops below a net
proc tree_weight {net} {
    global tree_weights
    set key [$net getName]
    if {[info exists tree_weights($key)]} {
        return $tree_weights($key)
    }
    lassign [tree_children $net] flops nets
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach child $nets {
        lassign [tree_weight $child] x y n
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count $n
    }
    set tree_weights($key) [list $sum_x $sum_y $count]
    return $tree_weights($key)
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Depth-first walk: the net's own flops nearest first from the current
# position, then its subtrees, the one with the nearest centre first.
proc tree_order {net position_name} {
    upvar $position_name position
    lassign [tree_children $net] flops nets
    set ordered {}

    while {[llength $flops] > 0} {
        set best 0
        set best_distance {}
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set d [distance $position [[lindex $flops $i] getLocation]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ordered $inst
        set position [$inst getLocation]
    }

    set subtrees {}
    foreach child $nets {
        lassign [tree_weight $child] x y count
        if {$count > 0} {
            lappend subtrees [list $child [list [expr {$x / $count}] [expr {$y / $count}]]]
        }
    }
    while {[llength $subtrees] > 0} {
        set best 0
        set best_distance {}
        for {set i 0} {$i < [llength $subtrees]} {incr i} {
            set d [distance $position [lindex $subtrees $i 1]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set child [lindex $subtrees $best 0]
        set subtrees [lreplace $subtrees $best $best]
        set ordered [concat $ordered [tree_order $child position]]
    }
    return $ordered
}

