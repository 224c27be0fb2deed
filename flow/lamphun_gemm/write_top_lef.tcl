# ==========================================================================
# write_top_lef.tcl : LEF abstract of the routed top
# ==========================================================================

read_db $::env(VIEW_ODB)
set lef_file $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef_file

# --------------------------------------------------------------------------
# Keep-out opened in the abstract
# --------------------------------------------------------------------------
# The keep-out for the thermal sensor and process monitor is held in the
# layout as one obstruction a layer on M1 to M7. The abstract bloats every
# occupied layer over the whole block, so the chip's tools would see no
# room there. Each OBS rectangle on M1 to M7 is cut round the keep-out,
# which the M8 and M9 mesh still crosses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} {
        continue
    }
    dict lappend keepouts [$layer getName] [list \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# A keep-out on the die's edge also clears the bloat beyond that edge
set die [$block getDieArea]
lassign [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] die_x0 die_y0 die_x1 die_y1
dict for {name boxes} $keepouts {
    set holes {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {abs($x0 - $die_x0) < 0.01} { set x0 [expr {$x0 - 1.0}] }
        if {abs($y0 - $die_y0) < 0.01} { set y0 [expr {$y0 - 1.0}] }
        if {abs($x1 - $die_x1) < 0.01} { set x1 [expr {$x1 + 1.0}] }
        if {abs($y1 - $die_y1) < 0.01} { set y1 [expr {$y1 + 1.0}] }
        lappend holes [list $x0 $y0 $x1 $y1]
    }
    dict set keepouts $name $holes
}
foreach name $keepout_layers {
    if {![dict exists $keepouts $name]} {
        error "no keep-out obstruction on $name in $::env(VIEW_ODB)"
    }
}

# Parts of a rectangle outside a hole
proc rect_minus {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    set ix0 [expr {max($x0, $hx0)}]
    set iy0 [expr {max($y0, $hy0)}]
    set ix1 [expr {min($x1, $hx1)}]
    set iy1 [expr {min($y1, $hy1)}]
    if {$ix0 >= $ix1 || $iy0 >= $iy1} {
        return [list $rect]
    }
    set parts {}
    if {$y0 < $iy0} { lappend parts [list $x0 $y0 $x1 $iy0] }
    if {$iy1 < $y1} { lappend parts [list $x0 $iy1 $x1 $y1] }
    if {$x0 < $ix0} { lappend parts [list $x0 $iy0 $ix0 $iy1] }
    if {$ix1 < $x1} { lappend parts [list $ix1 $iy0 $x1 $iy1] }
    return $parts
}

set source [open $lef_file]
set lines [split [read $source] "\n"]
close $source

set design [$block getName]
set in_macro 0
set in_obs 0
set layer ""
set opened 0
set result {}
foreach line $lines {
    set text [string trim $line]
    if {$text eq "MACRO $design"} {
        set in_macro 1
    } elseif {$in_macro && $text eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;} $text -> found]} {
        set layer $found
    } elseif {$in_obs && [dict exists $keepouts $layer] &&
              [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text -> x0 y0 x1 y1]} {
        set parts [list [list $x0 $y0 $x1 $y1]]
        foreach hole [dict get $keepouts $layer] {
            set cut {}
            foreach part $parts {
                lappend cut {*}[rect_minus $part $hole]
            }
            set parts $cut
        }
        if {[llength $parts] != 1} {
            incr opened
        }
        foreach part $parts {
            lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$part]
        }
        continue
    }
    lappend result $line
}
if {$opened != [llength $keepout_layers]} {
    error "the keep-out opened $opened OBS rectangles, expected one on each of $keepout_layers"
}
dict for {name boxes} $keepouts {
    foreach box $boxes {
        puts [format "keep-out on %s: opened at %.3f %.3f %.3f %.3f" $name {*}$box]
    }
}

set target [open $lef_file w]
puts -nonewline $target [join $result "\n"]
close $target
