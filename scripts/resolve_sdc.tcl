# ==============================================================================
# resolve_sdc.tcl : stand-alone constraints with the port budgets resolved
# ==============================================================================
# The project's SDC takes each port budget from the clock arrival at a
# reference register, found on the layout by the sign-off command's SDC
# helper. Chip integration has no such helper, so this script writes a copy
# of the SDC in which every budget is a number, for one layout, one mode and
# one corner, and lists the slack at every port, so that the two can be
# compared.
#
#   RESOLVE_STEP=write    read the project's SDC, write the stand-alone copy
#                         (RESOLVE_OUT) and the slacks under it (RESOLVE_SLACKS)
#   RESOLVE_STEP=compare  read the stand-alone copy, list the slacks
#                         (RESOLVE_SLACKS) and compare them with the first
#                         step's (RESOLVE_REFERENCE); any difference fails
#
# OpenSTA counts an input delay with a reference pin from that pin's late
# clock arrival for -max and its early arrival for -min, and an output
# delay's required time the same way, with no reconvergence credit. So:
#   input  -max D  ->  D + late        output -max D  ->  D - late
#   input  -min D  ->  D + early       output -min D  ->  D - early
# The compare step checks the result on the same layout.

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) is missing"
    }
    return $::env($name)
}

# Times in the libraries' unit, as picoseconds
proc ps {time} {
    expr {$time * [sta::unit_scale time] / 1e-12}
}

set step $::env(RESOLVE_STEP)
if {$step ni {write compare}} {
    error "RESOLVE_STEP must be write or compare, not $step"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach library [concat $::env(RESOLVE_LIBS) $::env(RESOLVE_BLOCK_LIBS)] {
    if {![file readable $library]} {
        error "library $library is missing"
    }
    read_liberty $library
}
read_verilog [input_file RESOLVE_NETLIST]
link_design $::env(RESOLVE_TOP)

set black_boxes {}
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $instance]
    }
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no library cell, among them [lrange $black_boxes 0 4]"
}
read_spef [input_file RESOLVE_SPEF]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set source_sdc [input_file RESOLVE_SDC]

if {$step eq "write"} {
    set handle [open $source_sdc]
    set source_lines [split [read $handle] "\n"]
    close $handle

    # Each 'set NAME [at_mean_arrival CLOCK]' is read through a procedure
    # that keeps the words it returns, and the copy is read as the SDC.
    proc kept_arrival {name clock} {
        set words [at_mean_arrival $clock]
        set ::reference($name) $words
        return $words
    }
    # Top-level values that query nothing of the design (the speed grade,
    # the period and the budgets derived from it) are kept as well, so that
    # the copy can give them as numbers.
    set traced {}
    foreach line $source_lines {
        if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent name clock]} {
            lappend traced "${indent}set $name \[kept_arrival $name $clock\]"
        } elseif {[regexp {^set (\w+) } $line -> name] && ![string match "*get_*" $line]} {
            lappend traced $line "set ::kept_value($name) \$$name"
        } else {
            lappend traced $line
        }
    }
    set traced_sdc [file rootname $::env(RESOLVE_OUT)].traced.sdc
    set handle [open $traced_sdc w]
    puts $handle [join $traced "\n"]
    close $handle
    read_sdc $traced_sdc
} else {
    set handle [open $source_sdc]
    set text [read $handle]
    close $handle
    if {[string match "*at_mean_arrival*" $text] || [regexp {(?n)^\s*source } $text]} {
        error "$source_sdc is not stand-alone: it sources a file or asks for a clock arrival"
    }
    read_sdc $source_sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack at every port
# ------------------------------------------------------------------------------
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    set worst ""
    foreach path $paths {
        set slack [ps [get_property $path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

set slacks {}
foreach side {max min} {
    set value [worst_slack -$side]
    if {![string is double -strict $value] || abs([ps $value]) > 1e6} {
        error "worst $side slack is not a number: $value"
    }
    lappend slacks [format "all %s %.3f" $side [ps $value]]
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    foreach side {max min} {
        lappend slacks "from $port $side [worst $side -from [get_ports $port]]"
    }
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    foreach side {max min} {
        lappend slacks "to $port $side [worst $side -to [get_ports $port]]"
    }
}
set handle [open $::env(RESOLVE_SLACKS) w]
puts $handle [join $slacks "\n"]
close $handle
puts "slacks: [llength $slacks] lines in $::env(RESOLVE_SLACKS)"

# ------------------------------------------------------------------------------
# Write: the stand-alone copy
# ------------------------------------------------------------------------------
# Early and late arrival of the clock's rising edge at a register's clock pin
proc arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $early $late]
        }
    }
    error "no rising clock arrival at [get_full_name $pin]: $text"
}

proc resolved {direction side delay early late} {
    set arrival [expr {$side eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    return [format %.3f $value]
}

if {$step eq "write"} {
    set corner $::env(RESOLVE_CORNER)
    # The copy is written under a temporary name and renamed once its
    # compare has passed; the header names the delivered file.
    set delivered [file tail [regsub {\.new$} $::env(RESOLVE_OUT) ""]]
    set header [list \
        "# ==============================================================================" \
        "# $delivered : [file tail $source_sdc] with its port budgets resolved" \
        "# ==============================================================================" \
        "# Generated by scripts/resolve_sdc.tcl; do not edit." \
        "# Layout:  $::env(RESOLVE_LAYOUT)" \
        "# Corner:  $corner, parasitics [file tail $::env(RESOLVE_SPEF)]" \
        "# Each budget of the source, counted there from the clock arrival at a" \
        "# reference register, is written here from the clock's edge at its port:" \
        "# an input delay adds the arrival, an output delay subtracts it, the late" \
        "# arrival for -max and the early one for -min. The numbers hold for this" \
        "# layout at this corner only." \
        ""]
    set out_lines $header
    set arrivals {}
    set numbers {}
    foreach {name value} [array get ::kept_value] {
        if {[string is double -strict $value]} {
            lappend numbers $name $value
        }
    }
    set in_grade 0
    foreach line $source_lines {
        # The speed grade's table and choice become one comment; the period
        # and the values derived from it are written as numbers.
        if {[regexp {^set grade_periods } $line]} {
            set in_grade 1
            continue
        }
        if {$in_grade} {
            if {[regexp {^set core_period } $line]} {
                set in_grade 0
                set grade [expr {[info exists ::LAMPHUN_GRADE] ? $::LAMPHUN_GRADE : $::env(LAMPHUN_GRADE)}]
                lappend out_lines "# Speed grade $grade: core_clk period $::kept_value(core_period) ps"
            }
            continue
        }
        if {[regexp {^set (\w+) } $line -> name] && [dict exists $numbers $name]} {
            lappend out_lines "# $name = [dict get $numbers $name]"
            continue
        }
        foreach {name value} $numbers {
            regsub -all "\\\$${name}(?!\\w)" $line $value line
        }
        set trimmed [string trim $line]
        if {[regexp {^source\s} $trimmed]} {
            lappend out_lines "# (the source's helper for clock arrivals is not needed here)"
            continue
        }
        if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]$} $line -> indent name clock]} {
            set words $::reference($name)
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                error "$name: the helper returned '$words', no reference register"
            }
            set pin [lindex $words 3]
            lassign [arrival $pin] early late
            dict set arrivals $name [list $clock $early $late]
            lappend out_lines [format "%s# %s: %s at %s, early %.3f ps, late %.3f ps" \
                $indent $name $clock [get_full_name $pin] $early $late]
            continue
        }
        if {[regexp {\{\*\}\$(\w+)} $line -> name]} {
            if {![dict exists $arrivals $name]} {
                error "unresolved reference \$$name in: $line"
            }
            if {![regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} $line \
                    -> indent direction name side delay rest]} {
                error "line not understood: $line"
            }
            lassign [dict get $arrivals $name] clock early late
            lappend out_lines "${indent}set_${direction}_delay -clock $clock -$side [resolved $direction $side $delay $early $late] $rest"
            continue
        }
        if {[string match "*at_mean_arrival*" $line] || [string match "*reference_pin*" $line]} {
            error "line not understood: $line"
        }
        lappend out_lines $line
    }
    if {$in_grade} {
        error "the speed grade's table in $source_sdc has no 'set core_period' after it"
    }
    set handle [open $::env(RESOLVE_OUT) w]
    puts $handle [join $out_lines "\n"]
    close $handle
    file delete $traced_sdc
    puts "resolved: $::env(RESOLVE_OUT)"
    exit 0
}

# ------------------------------------------------------------------------------
# Compare with the project's SDC
# ------------------------------------------------------------------------------
proc read_slacks {path} {
    set handle [open $path]
    set found {}
    foreach line [split [string trim [read $handle]] "\n"] {
        set words [split $line]
        dict set found [join [lrange $words 0 end-1]] [lindex $words end]
    }
    close $handle
    return $found
}
set reference [read_slacks [input_file RESOLVE_REFERENCE]]
set measured [read_slacks $::env(RESOLVE_SLACKS)]
set tolerance 0.01
set differences 0
set largest 0.0
dict for {key value} $reference {
    if {![dict exists $measured $key]} {
        puts "DIFF $key: $value with the source, missing here"
        incr differences
        continue
    }
    set other [dict get $measured $key]
    if {$value eq "none" || $other eq "none"} {
        if {$value ne $other} {
            puts "DIFF $key: $value with the source, $other here"
            incr differences
        }
        continue
    }
    set gap [expr {abs($value - $other)}]
    set largest [expr {max($largest, $gap)}]
    if {$gap > $tolerance} {
        puts "DIFF $key: $value ps with the source, $other ps here"
        incr differences
    }
}
if {[dict size $measured] != [dict size $reference]} {
    puts "DIFF [dict size $reference] slacks with the source, [dict size $measured] here"
    incr differences
}
puts [format "compare: %d slacks, largest difference %.3f ps, %d beyond %.3f ps" \
    [dict size $reference] $largest $differences $tolerance]
if {$differences} {
    puts "resolve-compare: FAIL"
    exit 1
}
puts "resolve-compare: PASS"
