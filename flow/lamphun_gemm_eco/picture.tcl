# ==========================================================================
# picture.tcl : the ECO's region with its new cells marked
# ==========================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New cells: the ECO's prefix and the new registers, fill left out
set marked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_irq_fill* $name]} {
        continue
    }
    if {[string match eco_irq* $name] || [regexp {^u_register_port\.(events\\\[5\\\]|irq_enable|reg_irq)} $name]} {
        lappend marked $inst
    }
}
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach inst $marked {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {4 * $dbu}]
set area [list [expr {max(0, $x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
              [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "picture: [llength $marked] new cells in $area um"

# Cell outlines only, so that the marked cells stand out from the routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach inst $marked {
    gui::highlight_inst [$inst getName] 0
}
save_image -area $area -width 1600 $::env(PICTURE_PNG)
exit
