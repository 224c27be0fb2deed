# ==========================================================================
# pdn.tcl : lamphun_gemm power grid, M6 to M9 mesh
# ==========================================================================
#
# The top's signals use M1 to M7, so its mesh is on M8 and M9, at the
# widest strap (2.0 um) and the spacing that this width asks for (1.0 um).
# Every connection joins two neighbouring layers: a stacked via through M6
# or M7 leaves a pad as wide as the strap above it, over the 640 nm limit
# of those layers, and pdngen gives the inner cuts of a stack its default
# pitch, under V6's 45 nm spacing. Narrow M6 and M7 straps therefore carry
# the current from M5 and from the tiles' M6 pins up to M8.
#
# Strap widths on M6 and M7 are odd multiples of 32 nm, as the deck asks.
# The first M5 pair stands 1.26 um in from the west edge: at 0.3 um the M4
# pads of its vias to the followpins came within corner and end-of-line
# spacing of the port pins on that edge.

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
set cut_pitch {0.12 0.12}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.260
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.712 -pitch 12.0 -offset 2.856
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.456 -pitch 6.0  -offset 4.728
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# --------------------------------------------------------------------------
# SRAM macros: M4 straps to own M5 stripes, up to the core's M6
# --------------------------------------------------------------------------
# Each macro draws 3 to 6 mW at sign-off, and the core grid's 10.8 um M5
# pitch gave a macro one or two stripes (the 5.5 um wide 64x21 none, so the
# layout tool added one). Each macro therefore gets a stripe pair every
# 2.16 um, and M6 stripes every 4.32 um. Over a B macro M6 is the only free
# horizontal layer, and the B feed crosses the west macros on it, so there
# the M6 stripes stand 8.64 um apart: at 4.32 um, global route had 3,263
# over-full edge tracks over those macros, and 196 at 8.64. The memory
# columns keep 4.32 um, since at 8.64 the exponent macro, 11.2 um tall, was
# left with one M6 pair and dropped 2.87% on VDD.
foreach {grid cells m6_spacing m6_pitch} {
    sram      {fakeram_256x64 fakeram_256x128 fakeram7_64x21} 1.872 4.32
    sram_band {fakeram7_64x256}                               4.032 8.64
} {
    define_pdn_grid -name $grid -macro -voltage_domains CORE -cells $cells -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.6
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing $m6_spacing -pitch $m6_pitch -offset 0.6
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch $cut_pitch
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch
}

# --------------------------------------------------------------------------
# Tiles: M6 pins to the core's M7 straps
# --------------------------------------------------------------------------
define_pdn_grid -name tile -macro -voltage_domains CORE -cells {lamphun_tile} \
    -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch
