# ==========================================================================
# picture.tcl : lamphun_gemm layout picture from a DEF
# ==========================================================================
#
# openroad -gui picture.tcl, with QT_QPA_PLATFORM=offscreen and
# PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS (technology LEF first) set.
# PICTURE_GRID_PNG adds a picture of the power grid.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu) - 2}] [expr {[$die yMin] / double($dbu) - 2}] \
              [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]]

# Placement view: cells, macros, blockages and signal pins
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

# Spare-cell groups
# The highlight lies under the routing of a routed layout, so each group
# also gets its name as a label, which is drawn on top.
# PICTURE_SPARE_LABELS=0 leaves them out, for the plain picture of the layout.
set spares 0
set groups [dict create]
if {![info exists ::env(PICTURE_SPARE_LABELS)] || $::env(PICTURE_SPARE_LABELS)} {
    source [file join [file dirname [file normalize [info script]]] .. spare_plan.tcl]
    set spares [select -type Inst -name ${spare::prefix}* -highlight 1]
    foreach inst [$block getInsts] {
        if {[spare::is_spare $inst]} {
            set box [$inst getBBox]
            set group [spare::group_of $inst]
            if {[dict exists $groups $group]} {
                lassign [dict get $groups $group] x0 y0 x1 y1
                dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict for {group box} $groups {
        lassign $box x0 y0 x1 y1
        gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y1 / double($dbu) + 0.5}] $group "bottom center" yellow 12
    }
    gui::set_display_controls "Misc/Labels" visible true
}
puts "picture.tcl: $spares spare instances in [dict size $groups] groups highlighted"
save_image -area $area -width $width $::env(PICTURE_PNG)

# Grid view
if {[info exists ::env(PICTURE_GRID_PNG)]} {
    gui::clear_highlights -1
    gui::clear_labels
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -area $area -width $width $::env(PICTURE_GRID_PNG)
}

exit
