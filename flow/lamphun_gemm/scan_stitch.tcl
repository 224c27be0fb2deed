# ==========================================================================
# scan_stitch.tcl : lamphun_gemm top scan chains, stitched by location
# ==========================================================================
#
# Chains 0 to 31 belong to the tiles and are wired in the RTL. The top's
# core_clk flip-flops take the chains from 32 up, and its cfg_clk
# flip-flops the last chain. Each chain runs from scan_in[k] to scan_out[k] on the west edge.
# Registers that form a short shift line (one flip-flop feeding only the
# next one's D, as in a synchronizer) stay together and in order, so that
# no chain ends on a synchronizer's first stage.

set block [ord::get_db_block]

set chain_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_ports
    }
}
set core_chain_first 32
set core_chain_count [expr {$chain_ports - $core_chain_first - 1}]
set cfg_chain        [expr {$chain_ports - 1}]
set chain_limit      700
set column_width     10.0

# --------------------------------------------------------------------------
# A first placement, since the pins are fixed and the flow placed nothing
# --------------------------------------------------------------------------
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_chains.tcl]

set domains [scan_domains $block]

# Serpentine order: columns west to east, up and down in turn
proc serpentine {groups column_dbu} {
    set keyed {}
    foreach group $groups {
        set location [[lindex $group 0] getLocation]
        set x [lindex $location 0]
        set y [lindex $location 1]
        set column [expr {$x / $column_dbu}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend keyed [list $column $key $group]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}


set column_dbu [expr {round($column_width * [$block getDbUnitsPerMicron])}]

set core_groups [serpentine [shift_groups [dict get $domains core_clk]] $column_dbu]
set core_chains [split_chains $core_groups $core_chain_count $chain_limit]
set index $core_chain_first
foreach chain $core_chains {
    stitch $block $chain $index
    incr index
}
# Chains left without flip-flops still pass scan_in to scan_out
while {$index < $core_chain_first + $core_chain_count} {
    stitch $block {} $index
    incr index
}

set cfg_groups [serpentine [shift_groups [dict get $domains cfg_clk]] $column_dbu]
set cfg_chains [split_chains $cfg_groups 1 $chain_limit]
stitch $block [lindex $cfg_chains 0] $cfg_chain

set lengths {}
foreach chain $core_chains {
    lappend lengths [llength $chain]
}
puts "lamphun_gemm: core chains $core_chain_first to [expr {$core_chain_first + $core_chain_count - 1}]: $lengths flip-flops"
puts "lamphun_gemm: cfg chain $cfg_chain: [llength [lindex $cfg_chains 0]] flip-flops"
