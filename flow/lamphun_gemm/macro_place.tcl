# ==========================================================================
# macro_place.tcl : tiles, SRAM macros, keep-out and channel blockages
# ==========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Microns to database units, rounded outward, so that an obstruction
# covers a box whose edges fall between units
proc um_down {value} {
    upvar dbu dbu
    return [expr {int(floor($value * $dbu + 1e-6))}]
}

proc um_up {value} {
    upvar dbu dbu
    return [expr {int(ceil($value * $dbu - 1e-6))}]
}

# Last decimal number in an instance name (plane or copy index)
proc name_index {name} {
    set numbers [regexp -all -inline {[0-9]+} $name]
    if {$numbers eq ""} {
        return 0
    }
    return [lindex $numbers end]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Find the blocks by master
# --------------------------------------------------------------------------
set tiles {}
set operand_macros {}
set result_macros {}
set b_macros {}
set exp_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        lamphun_tile     { lappend tiles $inst }
        fakeram_256x64   { lappend operand_macros $inst }
        fakeram_256x128  { lappend result_macros $inst }
        fakeram7_64x256  { lappend b_macros $inst }
        fakeram7_64x21   { lappend exp_macros $inst }
    }
}
if {[llength $tiles] != 8 || [llength $operand_macros] != 2 || [llength $result_macros] != 1
        || [llength $b_macros] != 9 || [llength $exp_macros] != 1} {
    error "expected 8 tiles and 2 + 1 + 9 + 1 macros, found [llength $tiles], [llength $operand_macros],\
        [llength $result_macros], [llength $b_macros], [llength $exp_macros]"
}

set operand_macros [lsort -command {apply {{a b} {
    expr {[name_index [$a getName]] - [name_index [$b getName]]}
}}} $operand_macros]
set b_macros [lsort -command {apply {{a b} {
    expr {[name_index [$a getName]] - [name_index [$b getName]]}
}}} $b_macros]

# --------------------------------------------------------------------------
# Order the tiles along the A chain
# --------------------------------------------------------------------------
# Tile 0 is the one whose a_west_in is driven by no other tile, and each
# next tile takes the previous one's a_east_out.
proc tile_driving {tile tiles} {
    set net [[$tile findITerm {a_west_in[0]}] getNet]
    foreach other $tiles {
        set out [$other findITerm {a_east_out[0]}]
        if {[$out getNet] ne "NULL" && [$out getNet] eq $net} {
            return $other
        }
    }
    return {}
}

set ordered {}
foreach tile $tiles {
    if {[tile_driving $tile $tiles] eq ""} {
        lappend ordered $tile
    }
}
if {[llength $ordered] != 1} {
    error "cannot find the first tile of the A chain"
}
while {[llength $ordered] < [llength $tiles]} {
    set next {}
    foreach tile $tiles {
        if {[tile_driving $tile $tiles] eq [lindex $ordered end]} {
            set next $tile
        }
    }
    if {$next eq ""} {
        error "A chain breaks after [[lindex $ordered end] getName]"
    }
    lappend ordered $next
}

# --------------------------------------------------------------------------
# Geometry from the tile's outline
# --------------------------------------------------------------------------
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
source [file join [file dirname [info script]] geometry.tcl]

puts [format "lamphun_gemm: tile %.3f x %.3f um, pitch %.3f, channel %.3f, die %.3f x %.3f um" \
    $tile_width $tile_height $tile_pitch $channel_width $die_width $die_height]

# --------------------------------------------------------------------------
# Tile row along the south edge
# --------------------------------------------------------------------------
for {set t 0} {$t < $tile_count} {incr t} {
    place_fixed [lindex $ordered $t] [expr {$tile_origin_x + $t * $tile_pitch}] 0.0 R0
}

# --------------------------------------------------------------------------
# Memory columns, back to back
# --------------------------------------------------------------------------
place_fixed [lindex $result_macros 0] $memory_x $result_y R0
place_fixed [lindex $exp_macros 0] $exp_x $exp_y R0
place_fixed [lindex $operand_macros 0] $memory_east_x $a0_y MY
place_fixed [lindex $operand_macros 1] $memory_east_x $a1_y MY

# --------------------------------------------------------------------------
# B band
# --------------------------------------------------------------------------
foreach place $b_places {
    lassign $place index x orientation
    place_fixed [lindex $b_macros $index] $x $b_band_y $orientation
}

# --------------------------------------------------------------------------
# Plain channels between tiles
# --------------------------------------------------------------------------
for {set t 0} {$t < $tile_count - 1} {incr t} {
    set x0 [expr {$tile_origin_x + $t * $tile_pitch + $tile_width}]
    set x1 [expr {$tile_origin_x + ($t + 1) * $tile_pitch}]
    create_blockage -region [list $x0 0.0 $x1 $tile_height]
}

# --------------------------------------------------------------------------
# Keep-out for the thermal sensor and process monitor
# --------------------------------------------------------------------------
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer \
        [um_down $keepout_x0] [um_down $keepout_y0] [um_up $keepout_x1] [um_up $keepout_y1]
}

# --------------------------------------------------------------------------
# West logic west of the memory columns
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] regions.tcl]
