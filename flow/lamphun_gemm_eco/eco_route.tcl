# ==============================================================================
# eco_route.tcl : routes the touched nets with every other net held
# ==============================================================================

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set touched [dict create]
set source [open $::env(ECO_TOUCHED) r]
foreach name [split [string trim [read $source]] "\n"] {
    dict set touched $name 1
}
close $source

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# The router moves any regular wire that is in its way, clock trunks and
# dont_touch nets too. Special wires it leaves in place, so every net
# outside the list becomes special, with its shapes as special wires.
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $boxes special shapes, [dict size $touched] nets to route"

# ------------------------------------------------------------------------------
# Route on M2 to M4
# ------------------------------------------------------------------------------
# The pins are on M1, so M1 is kept for access alone.
set_routing_layers -signal M2-M4
global_route -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -bridge_antennas -no_timing \
    -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
