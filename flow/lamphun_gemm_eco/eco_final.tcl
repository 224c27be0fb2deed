# ==============================================================================
# eco_final.tcl : database of the ID fix from the spliced DEF
# ==============================================================================

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# State that DEF does not carry
# ------------------------------------------------------------------------------
set source [open $::env(ECO_STATE) r]
set restored 0
foreach line [split [string trim [read $source]] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        dont_touch {
            lassign $fields - kind name
            set owner [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
            if {$owner eq "NULL"} {
                error "eco_final: no $kind $name"
            }
            $owner setDoNotTouch 1
        }
        status {
            lassign $fields - name status
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_final: no instance $name"
            }
            $inst setPlacementStatus $status
        }
        default {
            error "eco_final: unparsed state line: $line"
        }
    }
    incr restored
}
close $source
puts "eco_final: $restored flags and places restored"

# ------------------------------------------------------------------------------
# Wiring and rule checks on the whole layout
# ------------------------------------------------------------------------------
set faults [check_wiring]
if {$faults != 0} {
    error "eco_final: check_wiring finds $faults faults"
}
# The start layout has markers of its own between the tiles' abstracts and
# the top's supply, which the GDS checks do not show. The fix passes when
# the markers are exactly those of the start.
detailed_route -check_only -output_drc $::env(ECO_FINAL_DRC)
proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}
if {[read_file $::env(ECO_FINAL_DRC)] ne [read_file $::env(ECO_START_DRC)]} {
    error "eco_final: routing markers differ from the start layout's ($::env(ECO_START_DRC))"
}

write_db $::env(ECO_FINAL_ODB)
