# ==============================================================================
# picture.tcl : the fix's region with used spares and new wires
# ==============================================================================

# The GUI session stays open after an error, so every error ends it here.
if {[catch {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Used spares and the flops whose D pins moved
    set marked {}
    foreach name [regexp -all -inline {\S+} $::env(PICTURE_CELLS)] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no instance $name"
        }
        lappend marked $inst
    }
    set nets {}
    foreach name [regexp -all -inline {\S+} $::env(PICTURE_NETS)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "picture: no net $name"
        }
        lappend nets $net
    }

    # Region around the cells and the rerouted wires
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
    set margin [expr {3 * $dbu}]
    set area [list [expr {max(0, $x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
                  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
    puts "picture: [llength $marked] cells and [llength $nets] nets in $area um"

    # Cell outlines and signal wiring, supply and fill left out
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst $marked {
        gui::highlight_inst [$inst getName] 0
    }
    foreach net $nets {
        gui::highlight_net [$net getName] 1
    }
    save_image -area $area -width 1600 $::env(PICTURE_PNG)
} message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
