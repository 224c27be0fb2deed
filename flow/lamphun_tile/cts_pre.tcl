# ==============================================================================
# cts_pre.tcl : clock wire values and the tile's own tree
# ==============================================================================

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 (M5 has 19).
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_tree.tcl]
