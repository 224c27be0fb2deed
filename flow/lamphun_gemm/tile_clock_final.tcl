# ==============================================================================
# tile_clock_final.tcl : tile clock stages' thresholds on the routed top
# ==============================================================================

# The stages were trimmed on estimates. TILE_CLOCK_STAGE_FLAVOURS gives
# each stage the threshold that the flat session's extraction asked for
# (scripts/tile_clock_trim.py). A cell keeps its size, and the sizes share
# one layout in every threshold, so the routes stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set changed 0
foreach entry $::env(TILE_CLOCK_STAGE_FLAVOURS) {
    if {![regexp {^(tile_clock_[0-9]+_[a-z][0-9]*)=(R|L|SL)$} $entry -> name flavour]} {
        error "tile_clock_final.tcl: $entry is no stage=threshold pair"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "tile_clock_final.tcl: no stage $name in the routed top"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem present]} {
        error "tile_clock_final.tcl: $name is $master, of no known threshold"
    }
    if {$present eq $flavour} {
        continue
    }
    set new_master [$db findMaster $stem$flavour]
    if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
        error "tile_clock_final.tcl: $name cannot become $stem$flavour"
    }
    puts "tile_clock_final.tcl: $name $master to $stem$flavour"
    incr changed
}
puts "tile_clock_final.tcl: $changed stages changed their threshold"
