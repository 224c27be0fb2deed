# ==============================================================================
# shift_ir.tcl : static IR drop of a routed level at given power
# ==============================================================================

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) is missing"
    }
    return $::env($name)
}

set out_dir $::env(IR_OUT)
file mkdir $out_dir
set volts $::env(IR_VOLTS)

# ------------------------------------------------------------------------------
# Layout and resistances
# ------------------------------------------------------------------------------
foreach lef $::env(IR_LEFS) {
    if {![file readable $lef]} {
        error "LEF $lef is missing"
    }
    read_lef $lef
}
read_def [input_file IR_DEF]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The kit's resistances are the platform's wire settings. They give M8 and
# M9 none, which stops the solver (PSM-0021), so those two take the
# extraction rules' values. The settings are per micron of a minimum-width
# wire in the libraries' units, so each is set on its layer as a sheet
# resistance (times the minimum width) and each via's per cut; this read the
# same drop as set_layer_rc did on the tile.
# No Liberty is read. With one read for its units, the tile read 6.6% at
# 2.7 mW and at 7.0 mW alike, so the powers set below were not the ones used.
set kilohms [dict create]
set handle [open $::env(IR_RC_SCRIPT)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set kilohms $layer $value
    }
}
close $handle
foreach {layer value} $::env(IR_LAYER_RC) {
    dict set kilohms $layer $value
}

set sheet [open [file join $out_dir resistance.txt] w]
dict for {name value} $kilohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    if {[$layer getType] eq "ROUTING"} {
        set ohms [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
    } else {
        set ohms [expr {$value * 1e3}]
    }
    $layer setResistance $ohms
    puts $sheet [format "%-4s %-8s %.4f ohm" $name [string tolower [$layer getType]] $ohms]
}
close $sheet

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# ------------------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------------------
# The DEF keeps the escapes of bus brackets in names, the table does not.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set scene [sta::cmd_scene]
set handle [open [input_file IR_WATTS]]
gets $handle
set total 0.0
set placed 0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $instances $name]} {
        error "instance $name of the power table is not in the layout"
    }
    set inst [dict get $instances $name]
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
    incr placed
}
close $handle
puts "shift_ir: $placed instances, [format %.4f [expr {$total * 1e3}]] mW"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Without a source list a net is fed over its own pins. With one, the
# solver, which feeds a net over all of its pins, gets the pins as plain
# wires and a single pin made of the source squares.
set sources [dict create]
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set handle [open [input_file IR_SOURCES]]
    while {[gets $handle line] >= 0} {
        if {[llength $line] == 4} {
            lassign $line net layer x y
            dict lappend sources $net [list $layer $x $y]
        }
    }
    close $handle
}
set half [expr {round($::env(IR_SOURCE_UM) * $dbu / 2.0)}]

proc feed_at_sources {net points} {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net [$net getName]_source]
    }
    set pin [odb::dbBPin_create $port]
    foreach point $points {
        lassign $point layer x y
        set cx [expr {round($x * $::dbu)}]
        set cy [expr {round($y * $::dbu)}]
        odb::dbBox_create $pin [$::tech findLayer $layer] \
            [expr {$cx - $::half}] [expr {$cy - $::half}] [expr {$cx + $::half}] [expr {$cy + $::half}]
    }
    $pin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Analysis per rail
# ------------------------------------------------------------------------------
set summary [open [file join $out_dir summary.txt] w]
puts $summary "power_mw [expr {$total * 1e3}]"
foreach name $::env(IR_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the layout"
    }
    if {[llength [$net getSWires]] == 0} {
        error "net $name has no grid"
    }
    set feed "its pins"
    if {[dict exists $sources $name]} {
        feed_at_sources $net [dict get $sources $name]
        set feed "[llength [dict get $sources $name]] sources"
    }
    set voltages [file join $out_dir $name.voltage.csv]
    file delete $voltages
    analyze_power_grid -net $name -voltage_file $voltages

    # Worst drop from the node voltages
    set nominal [expr {[$net getSigType] eq "GROUND" ? 0.0 : $volts}]
    set worst -1.0
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $nominal)}]
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $handle
    if {$worst < 0} {
        error "$voltages holds no node"
    }
    set line [format "drop %s %.5f %.4f %s, fed at %s" $name [expr {100.0 * $worst / $volts}] [expr {$worst * 1e3}] $where $feed]
    puts $summary $line
    puts "shift_ir: $line"
}
close $summary
