# ==========================================================================
# keepout_area.tcl : keep-out of lamphun_gemm from the tile LEF
# ==========================================================================
#
# tclsh keepout_area.tcl TILE.lef  prints "X0 Y0 X1 Y1" in um.

set lef [lindex $argv 0]
set handle [open $lef]
set text [read $handle]
close $handle

if {![regexp {MACRO\s+lamphun_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> tile_width tile_height]} {
    puts stderr "no lamphun_tile SIZE in $lef"
    exit 1
}
source [file join [file dirname [info script]] geometry.tcl]
puts [format "%.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
