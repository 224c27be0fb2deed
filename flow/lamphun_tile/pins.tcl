# ==============================================================================
# pins.tcl : tile pin placement on the west, east and north edges
# ==============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_depth 0.240
set edge_clearance 2.0

# Hooks run inside a procedure, so the procedures below fetch the database
# themselves.
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Track coordinates of a layer, in um, between two limits
proc tracks_between {layer_name axis low high} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set found {}
    foreach coordinate $coordinates {
        set position [microns $coordinate]
        if {$position >= $low && $position <= $high} {
            lappend found $position
        }
    }
    return $found
}

# Spread a list of pins evenly over a list of tracks
proc spread {pins tracks} {
    set count [llength $pins]
    set last [expr {[llength $tracks] - 1}]
    if {$count > [llength $tracks]} {
        error "pins.tcl: $count pins for [llength $tracks] tracks"
    }
    set placed {}
    for {set index 0} {$index < $count} {incr index} {
        set track [expr {$count == 1 ? $last / 2 : int(round($index * double($last) / ($count - 1)))}]
        lappend placed [lindex $pins $index] [lindex $tracks $track]
    }
    return $placed
}

# ------------------------------------------------------------------------------
# West and east edges, M4
# ------------------------------------------------------------------------------
# Row r of the array holds A digit bits 8r+7:8r and the drain byte of the same
# row, so each row's pins are grouped from south (row 0) to north (row 7), with
# the op pins between rows 3 and 4. Every east pin takes the track of its west
# partner, so the nets between tiles cross the channel straight.
set west_pins {}
set east_pins {}
for {set row 0} {$row < 8} {incr row} {
    if {$row == 4} {
        lappend west_pins op_west_in[0] op_west_in[1]
        lappend east_pins op_east_out[0] op_east_out[1]
    }
    for {set bit [expr {8 * $row}]} {$bit < 8 * $row + 8} {incr bit} {
        lappend west_pins a_west_in[$bit] drain_west_out[$bit]
        lappend east_pins a_east_out[$bit] drain_east_in[$bit]
    }
}

set die_south [microns [$die yMin]]
set die_north [microns [$die yMax]]
set die_west [microns [$die xMin]]
set die_east [microns [$die xMax]]
set side_tracks [tracks_between M4 y [expr {$die_south + $edge_clearance}] [expr {$die_north - $edge_clearance}]]

foreach {west_pin y} [spread $west_pins $side_tracks] east_pin $east_pins {
    place_pin -pin_name $west_pin -layer M4 -pin_size [list $pin_depth 0.024] \
        -location [list [expr {$die_west + $pin_depth / 2}] $y]
    place_pin -pin_name $east_pin -layer M4 -pin_size [list $pin_depth 0.024] \
        -location [list [expr {$die_east - $pin_depth / 2}] $y]
}

# ------------------------------------------------------------------------------
# North edge, M5
# ------------------------------------------------------------------------------
# The B digits run from column 0 in the west to the last column in the east,
# with clock and controls in the middle. Scan chain q enters and leaves above
# the quarter of the tile that it covers.
set b_bits 0
set chains 0
foreach bterm [$block getBTerms] {
    if {[string match {b_north_in\[*} [$bterm getName]]} {
        incr b_bits
    }
    if {[string match {scan_in\[*} [$bterm getName]]} {
        incr chains
    }
}
set columns [expr {$b_bits / 8}]
set north_pins {}
for {set bit 0} {$bit < 8 * $columns} {incr bit} {
    if {$bit == 4 * $columns} {
        lappend north_pins rst_n array_en core_clk drain_shift scan_en test_mode
    }
    lappend north_pins b_north_in[$bit]
}

for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set index [expr {int(round(($chain + 0.5) * [llength $north_pins] / $chains))}]
    set north_pins [linsert $north_pins $index scan_in[$chain] scan_out[$chain]]
}

# M5 tracks under the power straps are left out (pdn.tcl draws the straps).
set strap_offset  $::env(TILE_M5_STRAP_OFFSET)
set strap_width   $::env(TILE_M5_STRAP_WIDTH)
set strap_spacing $::env(TILE_M5_STRAP_SPACING)
set strap_pitch   $::env(TILE_M5_STRAP_PITCH)
set core_west [microns [$core xMin]]
set free_tracks {}
foreach x [tracks_between M5 x [expr {$die_west + $edge_clearance}] [expr {$die_east - $edge_clearance}]] {
    set phase [expr {fmod($x - $core_west - $strap_offset, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    set covered [expr {2 * $strap_width + $strap_spacing}]
    if {$phase < $covered + 0.1 || $phase > $strap_pitch - 0.1} {
        continue
    }
    lappend free_tracks $x
}

foreach {pin x} [spread $north_pins $free_tracks] {
    place_pin -pin_name $pin -layer M5 -pin_size [list 0.024 $pin_depth] \
        -location [list $x [expr {$die_north - $pin_depth / 2}]]
}
