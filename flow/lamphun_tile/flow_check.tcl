# ==============================================================================
# flow_check.tcl : constraint, placement, scan and supply checks of the tile
# ==============================================================================

set findings {}
proc finding {kind text} {
    lappend ::findings $kind
    puts "FINDING $kind: $text"
}

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The SDC is read in functional mode, with the test ports held by case
# analysis. Every message of the reader counts, because a pattern that
# matches nothing is only a warning there.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(LAYOUT_SDC)} read_error]
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
        finding sdc [string trim $line]
    }
}
if {$read_failed} {
    finding sdc "read_sdc stopped: $read_error"
}

# Unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_report [sta::redirect_string_end]
# Under -verbose each warning is a title line followed by its pins.
set titles {}
set before [llength $findings]
foreach line [split $setup_report \n] {
    set line [string trim $line]
    if {[string match Warning:* $line]} {
        puts $line
        lappend titles $line
    } elseif {$line ne ""} {
        finding timing $line
    }
}
if {[llength $findings] == $before} {
    foreach title $titles {
        finding timing $title
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# After global placement the standard cells overlap and sit off the rows, so
# they are held only to being placed inside the core. Macros must be fixed,
# on the manufacturing grid and clear of one another.
proc box_inside {inner outer} {
    return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin]
                  && [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {![$inst isPlaced]} {
        finding placement "$name is $status"
        continue
    }
    if {![box_inside [$inst getBBox] $core]} {
        finding placement "$name lies outside the core"
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {![$inst isFixed]} {
            finding placement "macro $name is $status, not FIXED"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            finding placement "macro $name is off the manufacturing grid"
        }
    }
}

# Macros that only touch are legal
proc boxes_overlap {first second} {
    return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                  && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        if {[boxes_overlap [$first getBBox] [$second getBBox]]} {
            finding placement "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Scan outputs in functional mode
# ------------------------------------------------------------------------------
# With test_mode held at 0 by case analysis, the gate at each chain's end must
# hold its scan output at 0.
set scan_outputs 0
foreach port [get_ports {scan_out[*]}] {
    incr scan_outputs
    set name [get_full_name $port]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value ne "0"} {
        finding scan "$name is $value in functional mode, not 0"
    }
}
if {$scan_outputs == 0} {
    finding scan "no scan_out port"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# Every power pin must be on a power net and every ground pin on a ground
# net. Cells made after global_connect, such as the scan output gates, are
# left open unless it runs again.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            finding supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $kind} {
            finding supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set counts {}
foreach kind {sdc timing placement scan supply} {
    lappend counts "$kind [llength [lsearch -all -exact $findings $kind]]"
}
puts "flow_check.tcl: [llength $findings] findings ([join $counts {, }])"
if {[llength $findings]} {
    exit 1
}
