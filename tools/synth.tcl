# ==============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ==============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES...

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first and sets the units. SLVT is offered for the late paths and
# held under 35% of the cells by its leakage price.
set lib_dir [env_or ASAP7_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro_lib [env_or SYNTH_MACRO_LIBS ""] {
    read_liberty $macro_lib
}
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) stay out, so
# that every flop can be swapped for SDFH or SDFL after the floorplan. Scan
# flops and the narrow xp cells are barred as in the layout flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
# SYNTH_AIM is the share of the period that the build aims at.
set_layout_estimate -figures [list leak_price [env_or SYNTH_LEAK_PRICE 0.04] aim [env_or SYNTH_AIM 1]]
set_thread_count [env_or SYNTH_THREADS 8]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and stored polarity, and none is merged, so that
# the netlist pairs register by register with the RTL. SYNTH_REGISTER_POLICY
# (keep or free) and SYNTH_KEEP_REGISTERS (1 or 0) serve only to see the check
# of the tile's operation-code copies fail on a netlist whose equal registers
# are joined (make tile-opcode-fault); every netlist of the flow is built with
# keep and 1.
set_design_rules -same_polarity
set register_policy [env_or SYNTH_REGISTER_POLICY keep]
set keep_registers [env_or SYNTH_KEEP_REGISTERS 1]
if {$register_policy ni {keep free} || $keep_registers ni {0 1}} {
    error "SYNTH_REGISTER_POLICY is keep or free and SYNTH_KEEP_REGISTERS 1 or 0,\
        not '$register_policy' and '$keep_registers'"
}
set_register_policy $register_policy
if {$keep_registers} {
    set_keep_registers
}
# Modules built in place, so that the cells can be counted by module
set keep_modules [env_or SYNTH_KEEP_MODULES ""]
if {$keep_modules ne ""} {
    set_keep_hierarchy -in_place {*}$keep_modules
}
# Hardened blocks stay instances, timed by their own Liberty
set blackboxes {}
foreach module [env_or SYNTH_BLACKBOXES ""] {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
synthesize -effort [env_or SYNTH_EFFORT medium]
write_netlist -flat -paths $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cell_usage.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
report_estimate -path_count 5 > $out_dir/synth_estimate.rpt

# ------------------------------------------------------------------------------
# Cells by module
# ------------------------------------------------------------------------------
# report_cell_usage lists each built variant of a kept module (name$1, ...)
# with its own cells and the submodules that it instantiates. The table sums
# the variants of each module, times the places where they stand.
set usage [open $out_dir/synth_cell_usage.rpt]
set module ""
set own [dict create]
set children [dict create]
set flavours [dict create L 0 R 0 SL 0]
while {[gets $usage line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
    } elseif {$module eq "" && [regexp {^\s+(\d+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavour]} {
        dict incr flavours $flavour $count
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
        dict set own $module [list $count $area]
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ni {ports submodules}} {
        dict lappend children $module $child $count
    }
}
close $usage

proc add_places {module places} {
    global own children totals
    if {![dict exists $own $module]} {
        return
    }
    lassign [dict get $own $module] count area
    regsub {\$\d+$|__[0-9a-f]+$} $module "" base
    lassign [expr {[dict exists $totals $base] ? [dict get $totals $base] : {0 0 0.0}}] instances cells total_area
    dict set totals $base [list [expr {$instances + $places}] [expr {$cells + $places * $count}] [expr {$total_area + $places * $area}]]
    if {[dict exists $children $module]} {
        foreach {child number} [dict get $children $module] {
            add_places $child [expr {$places * $number}]
        }
    }
}
set totals [dict create]
add_places $top 1

set table [open $out_dir/synth_cells_by_module.rpt w]
puts $table [format "%-28s %9s %9s %12s" module instances cells area_um2]
set all_cells 0
dict for {base figures} $totals {
    lassign $figures instances cells area
    puts $table [format "%-28s %9d %9d %12.1f" $base $instances $cells $area]
    incr all_cells $cells
}
puts $table [format "%-28s %9s %9d" total "" $all_cells]
puts $table ""
foreach flavour {L R SL} {
    set count [dict get $flavours $flavour]
    puts $table [format "%-28s %9s %9d %11.1f%%" "Vt $flavour" "" $count [expr {100.0 * $count / $all_cells}]]
}
close $table
