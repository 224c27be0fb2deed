# ==============================================================================
# vt_leakage.tcl : leakage that the SLVT cells add, at TT
# ==============================================================================
# Run in the layout tool with VT_ODB (a routed level), VT_LIBS (the TT
# Liberty of the three flavours, and of any macro or block in the level) and
# VT_OUT (a folder for the power reports).
# The level's leakage is reported as built, then with every SLVT cell
# swapped for its LVT twin of the same footprint; the difference is what the
# SLVT cells cost in leakage. The swap stays in this session.

foreach lib $::env(VT_LIBS) {
    read_liberty $lib
}
read_db $::env(VT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc leakage_uw {} {
    set path [file join $::env(VT_OUT) power.rpt]
    file delete $path
    tee -file $path {report_power -digits 6}
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set total ""
    foreach line $lines {
        if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> leakage]} {
            set total [expr {$leakage * 1e6}]
        }
    }
    if {$total eq ""} {
        puts stderr "vt_leakage.tcl: no Total line in report_power"
        exit 1
    }
    return $total
}

# Cells by flavour, fill, decap and taps aside
set counts [dict create L 0 R 0 SL 0]
set slvt {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
        if {$flavour eq "SL"} {
            lappend slvt $inst
        }
    }
}
set as_built [leakage_uw]

# SLVT cells as LVT. The clock tree's cells are kept from the flow's steps,
# so each is freed for the swap in this session alone.
set missing 0
foreach inst $slvt {
    $inst setDoNotTouch 0
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin eq "NULL"} {
        incr missing
        continue
    }
    $inst swapMaster $twin
}
if {$missing} {
    puts stderr "vt_leakage.tcl: $missing SLVT cells have no LVT twin"
    exit 1
}
set as_lvt [leakage_uw]

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "vt_leakage: %s cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" [$block getName] $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
puts [format "vt_leakage: leakage at TT %.2f uW as built, %.2f uW with the SLVT cells as LVT, %.2f uW added by SLVT" \
    $as_built $as_lvt [expr {$as_built - $as_lvt}]]
