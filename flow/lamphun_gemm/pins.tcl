# ==========================================================================
# pins.tcl : lamphun_gemm ports on the west edge
# ==========================================================================
#
# Every port sits on the west edge on M4, in interface groups from south to
# north. The operand stream faces the A macros and the converter, the
# result stream the result macro, and core_clk enters at the height of the
# feed strip, where its trunk runs east. The scan group follows the clock
# because chains 0 to 31 run along the strip to the tiles' north pins. The
# interrupt output reg_irq follows the register port's read data.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

set pin_layer   M4
set track_pitch 0.048
set track_start 0.012
set edge_margin 1.0
set group_gap   1.0

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc interleave {first second} {
    set bits {}
    foreach a $first b $second {
        lappend bits $a $b
    }
    return $bits
}

set chain_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_ports
    }
}

set groups [list \
    [concat [bus_bits s_axis_op_tdata 256] s_axis_op_tvalid s_axis_op_tlast s_axis_op_tready] \
    [concat [bus_bits m_axis_res_tdata 256] m_axis_res_tvalid m_axis_res_tlast m_axis_res_tready] \
    [list core_rst_n core_clk] \
    [concat scan_en test_mode [interleave [bus_bits scan_in $chain_ports] [bus_bits scan_out $chain_ports]]] \
    [list cfg_clk cfg_rst_n] \
    [concat reg_req reg_we [bus_bits reg_addr 8] [bus_bits reg_wdata 32] reg_ack reg_err [bus_bits reg_rdata 32] reg_irq]]

# --------------------------------------------------------------------------
# Pin pitch in whole M4 tracks
# --------------------------------------------------------------------------
set pin_count 0
foreach group $groups {
    incr pin_count [llength $group]
}
set span [expr {$die_height - 2 * $edge_margin - ([llength $groups] - 1) * $group_gap}]
set tracks_per_pin [expr {int(floor($span / $pin_count / $track_pitch))}]
if {$tracks_per_pin < 2} {
    error "$pin_count pins do not fit on the west edge at two M4 tracks a pin"
}
set pin_pitch [expr {$tracks_per_pin * $track_pitch}]

# --------------------------------------------------------------------------
# Place every port, checking that the list covers the netlist's ports
# --------------------------------------------------------------------------
set placed {}
set y $edge_margin
foreach group $groups {
    foreach name $group {
        if {[$block findBTerm $name] eq "NULL"} {
            error "port $name is not in the netlist"
        }
        set track [expr {int(ceil(($y - $track_start) / $track_pitch - 1e-9))}]
        set center [expr {$track_start + $track * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list 0 $center] \
            -pin_size {0.240 0.024} -force_to_die_boundary
        dict set placed $name 1
        set y [expr {$center + $pin_pitch}]
    }
    set y [expr {$y + $group_gap}]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no place on the west edge"
    }
}
puts [format "lamphun_gemm: %d ports on the west edge, %.3f um apart, top pin at %.3f um" \
    $pin_count $pin_pitch [expr {$y - $group_gap - $pin_pitch}]]
