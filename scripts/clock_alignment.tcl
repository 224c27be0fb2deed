# ==============================================================================
# clock_alignment.tcl : tile and top clock arrivals in the flat session
# ==============================================================================

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {!$::clock_tree_built} {
    error "the top has no clock tree at this stage, so there is nothing to align"
}

# Early and late arrival of the rising edge, in ps
proc arrival {pin} {
    set times {}
    foreach side {min max} {
        set value [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $value] || abs([ps $value]) > 1e6} {
            error "core_clk does not reach [get_full_name $pin] ($value)"
        }
        lappend times [ps $value]
    }
    return $times
}

proc domain {pin} {
    if {[regexp {^(g_tile\[[0-9]+\]\.u_tile)/} [get_full_name $pin] -> tile]} {
        return $tile
    }
    return top
}

# ------------------------------------------------------------------------------
# Register clock pins by domain
# ------------------------------------------------------------------------------
# The sinks are those of the port budgets' mean: macros and the clock gates
# that drive the tree are left out.
set sums [dict create]
set tile_pins [dict create]
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property [$instance liberty_cell] is_memory]} {
        continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        continue
    }
    lassign [arrival $pin] early late
    set name [domain $pin]
    if {$name ne "top"} {
        dict lappend tile_pins $name $pin
    }
    foreach {key value} [list count 1 early $early late $late] {
        dict set sums $name $key [expr {[dict exists $sums $name $key] ? [dict get $sums $name $key] + $value : $value}]
    }
}

proc domain_mean {name key} {
    expr {[dict get $::sums $name $key] / [dict get $::sums $name count]}
}

# ------------------------------------------------------------------------------
# Tile clock pins
# ------------------------------------------------------------------------------
# The cells on the tile's core_clk net just inside stand for its pin.
set pins [dict create]
foreach tile $tiles {
    set early {}
    set late {}
    foreach pin [get_pins -of_objects [get_nets $tile/core_clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        lassign [arrival $pin] pin_early pin_late
        lappend early $pin_early
        lappend late $pin_late
    }
    if {![llength $early]} {
        error "no cell on the core_clk net of $tile"
    }
    dict set pins $tile [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# ------------------------------------------------------------------------------
# Stages at the tile pins
# ------------------------------------------------------------------------------
# The top's stages in front of each tile's pin (tile_clock_N_a, _b, ...,
# where N is the tile's index): their cells, their late delay, and the
# arrival at the first one's input, which is the top's own tree.
set stages [dict create]
set stage_instances [dict create]
foreach tile $tiles {
    regexp {\[([0-9]+)\]} $tile -> index
    set cells [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
        [get_cells -quiet "tile_clock_${index}_*"]]
    if {![llength $cells]} {
        error "no stage of the top in front of $tile"
    }
    set tree_late [lindex [arrival [get_pins [get_full_name [lindex $cells 0]]/A]] 1]
    set last_late [lindex [arrival [get_pins [get_full_name [lindex $cells end]]/Y]] 1]
    dict set stages $tile [list $tree_late [expr {$last_late - $tree_late}] \
        [join [lmap cell $cells {get_property [$cell liberty_cell] name}] ,]]
    dict set stage_instances $tile $cells
}

# ------------------------------------------------------------------------------
# References
# ------------------------------------------------------------------------------
# The flat reference is the mean over every register of the block, as the
# port budgets take it here; the top's own is the mean over its registers.
set all_count 0
set all_mid 0.0
set all_late 0.0
dict for {name values} $sums {
    incr all_count [dict get $values count]
    set all_mid [expr {$all_mid + ([dict get $values early] + [dict get $values late]) / 2}]
    set all_late [expr {$all_late + [dict get $values late]}]
}
set flat_mid [expr {$all_mid / $all_count}]
set flat_late [expr {$all_late / $all_count}]
set top_mid [expr {([domain_mean top early] + [domain_mean top late]) / 2}]
set top_late [domain_mean top late]
set budget_mean [ps [mean_clock_arrival core_clk]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set handle [open $out_dir/alignment.rpt w]
set summary [open $out_dir/summary.txt w]
puts $handle "lamphun_gemm core_clk alignment, flat: $::env(FLAT_LABEL)"
puts $handle ""
puts $handle [format "%-18s %6s %8s %8s %8s %9s %9s %9s" domain regs early late mid "late-top" "pin late" insertion]
foreach name [concat top $tiles] {
    set early [domain_mean $name early]
    set late [domain_mean $name late]
    set offset [expr {$late - $top_late}]
    if {$name eq "top"} {
        puts $handle [format "%-18s %6d %8.1f %8.1f %8.1f %9s" $name [dict get $sums $name count] \
            $early $late [expr {($early + $late) / 2}] -]
        continue
    }
    lassign [dict get $pins $name] pin_early pin_late
    set insertion [expr {$late - $pin_late}]
    puts $handle [format "%-18s %6d %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f" $name [dict get $sums $name count] \
        $early $late [expr {($early + $late) / 2}] $offset $pin_late $insertion]
    puts $summary [format "%s_late_less_top %.1f" $name $offset]
    puts $summary [format "%s_pin_late %.1f" $name $pin_late]
    puts $summary [format "%s_insertion_late %.1f" $name $insertion]
    lassign [dict get $stages $name] tree_late stage_late stage_cells
    puts $summary [format "%s_tree_late %.1f" $name $tree_late]
    puts $summary [format "%s_stage_late %.1f" $name $stage_late]
    puts $summary [format "%s_stage_cells %s" $name $stage_cells]
}
set tile_offsets [lmap tile $tiles { expr {[domain_mean $tile late] - $top_late} }]
set worst_offset [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $tile_offsets] end]
set tile_late [expr {[tcl::mathop::+ {*}[lmap tile $tiles { domain_mean $tile late }]] / [llength $tiles]}]
set pin_late [expr {[tcl::mathop::+ {*}[lmap tile $tiles { lindex [dict get $pins $tile] 1 }]] / [llength $tiles]}]
puts $handle ""
puts $handle [format "top registers, mean late          %8.1f ps" $top_late]
puts $handle [format "tile registers, mean late         %8.1f ps" $tile_late]
puts $handle [format "tile less top, mean of the tiles  %8.1f ps (largest %.1f)" [expr {$tile_late - $top_late}] $worst_offset]
puts $handle [format "tile pins, mean late              %8.1f ps" $pin_late]
puts $handle [format "top mean less tile pins           %8.1f ps (the lead as built)" [expr {$top_late - $pin_late}]]
puts $handle [format "tile insertion, mean late         %8.1f ps" [expr {$tile_late - $pin_late}]]
puts $handle ""
puts $handle [format "%-18s %9s %9s  %s" domain "tree late" "stages" "stage cells"]
foreach name $tiles {
    lassign [dict get $stages $name] tree_late stage_late stage_cells
    puts $handle [format "%-18s %9.1f %9.1f  %s" $name $tree_late $stage_late $stage_cells]
}
puts $handle ""
puts $handle [format "flat reference, midpoint mean     %8.1f ps over %d registers (budget helper %.1f)" $flat_mid $all_count $budget_mean]
puts $handle [format "top-only reference, midpoint mean %8.1f ps over %d registers" $top_mid [dict get $sums top count]]
puts $handle [format "flat less top-only                %8.1f ps" [expr {$flat_mid - $top_mid}]]
close $handle

puts $summary [format "top_late %.1f" $top_late]
puts $summary [format "tile_late %.1f" $tile_late]
puts $summary [format "tile_less_top %.1f" [expr {$tile_late - $top_late}]]
puts $summary [format "tile_less_top_largest %.1f" $worst_offset]
puts $summary [format "pin_late %.1f" $pin_late]
puts $summary [format "lead_built %.1f" [expr {$top_late - $pin_late}]]
puts $summary [format "insertion_late %.1f" [expr {$tile_late - $pin_late}]]
puts $summary [format "flat_reference %.1f" $flat_mid]
puts $summary [format "budget_reference %.1f" $budget_mean]
puts $summary [format "top_reference %.1f" $top_mid]
puts $summary [format "flat_less_top %.1f" [expr {$flat_mid - $top_mid}]]

# ------------------------------------------------------------------------------
# Stage thresholds
# ------------------------------------------------------------------------------
# What a change of one stage's threshold does to its tile's mean late
# arrival, for the trim of the routed top (scripts/tile_clock_trim.py). The
# cells of one size share their layout in every threshold, so a change
# leaves the routes as they are.
proc pins_late {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex [arrival $pin] 1]}]
    }
    expr {$sum / [llength $pins]}
}

set handle [open $out_dir/stage_deltas.txt w]
puts $handle "# tile stage threshold change_of_the_tiles_mean_late_ps"
foreach tile $tiles {
    set pins [dict get $tile_pins $tile]
    set base [pins_late $pins]
    foreach cell [dict get $stage_instances $tile] {
        set lib_cell [get_property [$cell liberty_cell] name]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $lib_cell -> stem flavour]} {
            error "stage [get_full_name $cell] is $lib_cell, of no known threshold"
        }
        puts $handle [format "%s %s %s 0.00" $tile [get_full_name $cell] $flavour]
        foreach other {R L SL} {
            if {$other eq $flavour} {
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$stem$other] 0]
            puts $handle [format "%s %s %s %.2f" $tile [get_full_name $cell] $other [expr {[pins_late $pins] - $base}]]
        }
        replace_cell $cell [lindex [get_lib_cells */$lib_cell] 0]
    }
}
close $handle

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The limit binds where ALIGN_BINDING is 1 (the slow corner); elsewhere the
# figures are reported only.
set limit $::env(ALIGN_LIMIT_PS)
set failures {}
foreach tile $tiles offset $tile_offsets {
    if {abs($offset) > $limit} {
        lappend failures [format "%s less top %.1f ps" $tile $offset]
    }
}
if {abs($flat_mid - $top_mid) > $limit} {
    lappend failures [format "flat reference less top-only %.1f ps" [expr {$flat_mid - $top_mid}]]
}
if {!$::env(ALIGN_BINDING)} {
    set verdict REPORTED
} elseif {[llength $failures]} {
    set verdict FAIL
} else {
    set verdict PASS
}
set handle [open $out_dir/alignment.rpt a]
puts $handle ""
foreach failure $failures {
    puts $handle "over $limit ps: $failure"
}
puts $handle "alignment: $verdict"
close $handle
puts $summary "verdict $verdict"
close $summary
puts [format "alignment %s: tiles less top %.1f ps (largest %.1f), flat reference less top-only %.1f ps" \
    $::env(FLAT_LABEL) [expr {$tile_late - $top_late}] $worst_offset [expr {$flat_mid - $top_mid}]]
