# ==========================================================================
# scan_order.tcl : lamphun_tile scan chains ordered along the clock tree
# ==========================================================================
#
# The chains are stitched by location before the tree exists, so that
# neighbours often sit on different leaf nets and need hold buffers on the
# shift path. Once the tree is built, the flops are taken in the order of a
# walk down it and the four chains are stitched again, so that neighbours
# mostly share a leaf net. The chain file is written anew for the scan
# shift simulation.

source [file join [file dirname [info script]] .. scan_tree.tcl]
source [file join [file dirname [info script]] .. scan_gate.tcl]

proc scan_restitch {} {
    set block [ord::get_db_block]
    set chain_count 4
    set chain_limit 700

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && ![spare::is_spare $inst]} {
            lappend flops $inst
        }
    }

    # The scan ports sit on the north edge.
    set die [$block getDieArea]
    set position [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMax]]
    set ordered [tree_order [[$block findBTerm core_clk] getNet] position]
    if {[llength $ordered] != [llength $flops]} {
        error "scan_order.tcl: the tree reaches [llength $ordered] of [llength $flops] scan flops"
    }
    set per_chain [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]
    if {$per_chain > $chain_limit} {
        error "scan_order.tcl: [llength $ordered] flops need more than $chain_limit a chain"
    }

    # Chains from scan_in to the test_mode gate of each scan_out
    set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
    set links 0
    set shared 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        set previous_clock {}
        set position 0
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
            }
            set previous [$output getNet]
            set clock [[$flop findITerm CLK] getNet]
            if {$previous_clock ne ""} {
                incr links
                if {$clock eq $previous_clock} {
                    incr shared
                }
            }
            set previous_clock $clock
            puts $chain_file "$chain $position [$flop getName]"
            incr position
        }
        set gate [scan_gate::port_gate $block scan_out\[$chain\]]
        if {$gate eq ""} {
            error "scan_order.tcl: scan_out\[$chain\] has no test_mode gate"
        }
        [scan_gate::chain_input $gate] connect $previous
        puts "scan_order.tcl: chain $chain has $position flops"
    }
    close $chain_file

    # Buffers left without a load by the old links
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match clk* [$inst getName]] || [spare::is_spare $inst] ||
                ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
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
    puts "scan_order.tcl: $shared of $links scan links within one leaf net, $removed dead buffers removed"
}
