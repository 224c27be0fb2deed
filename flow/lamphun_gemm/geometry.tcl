# ==========================================================================
# geometry.tcl : lamphun_gemm floorplan coordinates from the tile size
# ==========================================================================
#
# Plain Tcl, so that make (through tclsh) and the layout scripts derive the
# same numbers. The caller sets tile_width and tile_height in um. Every
# coordinate below is in um, origin at the south-west corner of the die.
#
# Derivation for the tile of about 53.4 x 89.4 um at five columns:
#
#   x:  west logic    0      to  45     stream ports, converter, normalizer
#       west memory   45     to  61.7   result and exponent macros (R0, pins west)
#       east memory   62.2   to  78.9   two A macros (MY, pins east)
#       pin channel   78.9   to  87     A register beside tile 0, drain receiver
#       tile row      87     to  ~572   8 tiles at a pitch of tile width + 8
#       east margin   8                 ties for tile 7's unused drain input
#   y:  tile row      0      to  89.4
#       feed strip    89.4   to  106    B slice and delay registers, strip
#                                       registers, clock trunk
#       B band        106    to  152.9  nine 64x256 macros, 46.8 um tall,
#                                       five west and four east of the keep-out
#       keep-out      123.4  to  153.4  30 x 30 um over the channel 3/4
#
set grid_x 0.432
set grid_y 2.16

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# --------------------------------------------------------------------------
# Macro outlines (fakeram LEFs of the kit)
# --------------------------------------------------------------------------
set a_width      16.72
set a_height     42.0
set result_width 16.72
set result_height 84.0
set b_width      33.25
set b_height     46.8
set exp_width    5.51
set exp_height   11.2

# --------------------------------------------------------------------------
# Tile row
# --------------------------------------------------------------------------
set tile_count        8
set channel_planned   8.0
set channel_limit     10.0

# The two memory columns stand back to back with their pin edges outward,
# since each macro has its pins on one long edge and an M1 to M4
# obstruction over the rest: the west column's pins face the west logic,
# the east column's face tile 0.
set west_width        45.0
set memory_x          [snap_up $west_width $grid_x]
set memory_back_gap   $grid_x
set memory_east_x     [snap_up [expr {$memory_x + $result_width + $memory_back_gap}] $grid_x]
set memory_channel    8.0
set tile_origin_x     [snap_up [expr {$memory_east_x + $a_width + $memory_channel}] $grid_x]
set tile_pitch        [snap_up [expr {$tile_width + $channel_planned}] $grid_x]
set channel_width     [expr {$tile_pitch - $tile_width}]
if {$channel_width > $channel_limit} {
    error "tile channel of [format %.3f $channel_width] um exceeds $channel_limit um"
}
set tile_row_end      [expr {$tile_origin_x + ($tile_count - 1) * $tile_pitch + $tile_width}]

# --------------------------------------------------------------------------
# Die
# --------------------------------------------------------------------------
set east_margin       $channel_planned
set feed_strip_height 16.0
set top_margin        0.5
set die_width         [snap_up [expr {$tile_row_end + $east_margin}] $grid_x]
set die_height        [snap_up [expr {$tile_height + $feed_strip_height + $b_height + $top_margin}] $grid_y]
set b_band_y          [snap_down [expr {$die_height - $top_margin - $b_height}] $grid_y]

# --------------------------------------------------------------------------
# Keep-out over the channel between tiles 3 and 4
# --------------------------------------------------------------------------
set keepout_size      30.0
set keepout_center_x  [expr {$tile_origin_x + 4 * $tile_pitch - $channel_width / 2.0}]
set keepout_x0        [expr {$keepout_center_x - $keepout_size / 2.0}]
set keepout_x1        [expr {$keepout_center_x + $keepout_size / 2.0}]
set keepout_y0        [expr {$die_height - $keepout_size}]
set keepout_y1        $die_height

# --------------------------------------------------------------------------
# B band: pairs face a shared staging channel (MY pins east, R0 pins west)
# --------------------------------------------------------------------------
# Each 64x256 macro has its 256 read pins on every M4 track of the lowest
# 12.3 um of its pin edge, so a pin edge needs a clear channel running down
# into the feed strip. Two macros share one 16 um channel, which also holds
# their 512 staging flip-flops. Backs of neighbouring pairs stand 2.16 um
# apart. The spare width of each group goes evenly before, between and
# after its pairs.
set b_channel         16.0
set b_back_gap        2.16
set keepout_gap       2.16

proc place_b_group {first count x_start x_end} {
    upvar b_width b_width b_channel b_channel b_back_gap b_back_gap grid_x grid_x
    set pairs [expr {($count + 1) / 2}]
    set content [expr {$count * $b_width + $pairs * $b_channel + ($pairs - 1) * $b_back_gap}]
    set spare [expr {$x_end - $x_start - $content}]
    if {$spare < 0} {
        error "B macros [expr {$first}] to [expr {$first + $count - 1}] need $content um, have [expr {$x_end - $x_start}]"
    }
    set gap [expr {$spare / ($pairs + 1)}]
    set x [expr {$x_start + $gap}]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        set x [snap_up $x $grid_x]
        if {$index % 2 == 0} {
            lappend result [list [expr {$first + $index}] $x MY]
            set x [expr {$x + $b_width + $b_channel}]
        } else {
            lappend result [list [expr {$first + $index}] $x R0]
            set x [expr {$x + $b_width + $b_back_gap + $gap}]
        }
    }
    return $result
}

# Planes 0 to 3 lie in macros 0 to 4 and planes 4 to 6 in macros 5 to 8.
# The west group also spans the memory columns, which end below the band.
set b_west_count      5
set b_east_count      4
set b_places [concat \
    [place_b_group 0 $b_west_count $memory_x [expr {$keepout_x0 - $keepout_gap}]] \
    [place_b_group $b_west_count $b_east_count [expr {$keepout_x1 + $keepout_gap}] $tile_row_end]]

# --------------------------------------------------------------------------
# Memory columns: result and exponent in the west, A0 and A1 in the east
# --------------------------------------------------------------------------
# The macros of a column stand 2.16 um apart, and both columns start on the
# south edge.
set memory_gap        2.16
set a0_y              0.0
set a1_y              [snap_up [expr {$a0_y + $a_height + $memory_gap}] $grid_y]
set result_y          0.0
set exp_y             [snap_up [expr {$result_y + $result_height + $memory_gap}] $grid_y]
set exp_x             $memory_x
foreach {name top} [list A1 [expr {$a1_y + $a_height}] exponent [expr {$exp_y + $exp_height}]] {
    if {$top > $b_band_y - $memory_gap} {
        error "memory column: $name macro reaches $top um, B band starts at $b_band_y um"
    }
}
