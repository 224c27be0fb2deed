# ==========================================================================
# scan_order.tcl : lamphun_gemm scan chains ordered along the clock tree
# ==========================================================================
#
# The first stitch follows the placement, before there is a tree, so that
# neighbours in a chain often hang on different branches and clock gates.
# Their clocks then part near the root, where the 5% derates on both sides
# of the split outweigh the clock-to-output time, and the shift path needs
# hold buffers. Once the tree is built, each domain's flops are taken in
# the order of a walk down its tree: the flops of one leaf net together,
# then the next leaf under the same buffer, so that most neighbours share
# all but the last stage of their clock.

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] .. scan_tree.tcl]

# Shift lines in the order in which the walk meets their first member
proc groups_in_order {ordered groups} {
    set group_of [dict create]
    for {set i 0} {$i < [llength $groups]} {incr i} {
        foreach inst [lindex $groups $i] {
            dict set group_of $inst $i
        }
    }
    set taken [dict create]
    set result {}
    foreach inst $ordered {
        if {![dict exists $group_of $inst]} {
            error "[$inst getName] is in no shift line"
        }
        set i [dict get $group_of $inst]
        if {![dict exists $taken $i]} {
            dict set taken $i 1
            lappend result [lindex $groups $i]
        }
    }
    if {[dict size $taken] != [llength $groups]} {
        error "the clock tree walk reached [dict size $taken] of [llength $groups] shift lines"
    }
    return $result
}

# Buffers whose output lost its last load when the chains moved
proc remove_dead_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match clk* [$inst getName]] || [spare::is_spare $inst] ||
                ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [sink_iterms $net]] > 0 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# --------------------------------------------------------------------------
# Restitch
# --------------------------------------------------------------------------
proc scan_restitch {} {
    global tree_weights
    array unset tree_weights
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

    # The chains start on the west edge, at mid height.
    set die [$block getDieArea]
    set start [list [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]]

    set domains [scan_domains $block]
    set chains {}
    foreach {domain first count} [list core_clk $core_chain_first $core_chain_count cfg_clk $cfg_chain 1] {
        set flops [dict get $domains $domain]
        set position $start
        set ordered [tree_order [[$block findBTerm $domain] getNet] position]
        if {[llength $ordered] != [llength $flops]} {
            error "the $domain tree reaches [llength $ordered] of [llength $flops] scan flops"
        }
        set groups [groups_in_order $ordered [shift_groups $flops]]
        set domain_chains [split_chains $groups $count $chain_limit]
        set index $first
        foreach chain $domain_chains {
            stitch $block $chain $index
            lappend chains $chain
            incr index
        }
        while {$index < $first + $count} {
            stitch $block {} $index
            incr index
        }
    }
    set removed [remove_dead_buffers $block]

    # Links whose two flops share a leaf net, and the chains' lengths
    set links 0
    set shared 0
    set lengths {}
    foreach chain $chains {
        lappend lengths [llength $chain]
        for {set i 1} {$i < [llength $chain]} {incr i} {
            incr links
            set launch [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]
            set capture [[[lindex $chain $i] findITerm CLK] getNet]
            if {$launch eq $capture} {
                incr shared
            }
        }
    }
    puts "lamphun_gemm: chains along the clock tree: $lengths flip-flops"
    puts "lamphun_gemm: $shared of $links scan links within one leaf net, $removed dead buffers removed"
}
