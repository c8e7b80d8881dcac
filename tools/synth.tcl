# Usage: gatesyn tools/synth.tcl [LANES] [OUT_DIR] [RTL_DIR]
lassign $argv lanes out_dir rtl_dir
if {$lanes eq ""} { set lanes 16 }
if {$out_dir eq ""} { set out_dir build/synth }
if {$rtl_dir eq ""} { set rtl_dir rtl }
file mkdir $out_dir
set_thread_count 4

# Slow corner, LVT first so that its units and cells lead, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# Cells barred as in the platform's flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops are mapped to DFFHQN only, each of which has an SDFH twin for the scan swap after the
# floorplan. DFFHQx4 (Q output), the falling-edge, set-reset and latch cells have none, and
# scan flops come only from that swap.
set_dont_use {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*}

# Registers
# Layout and the sign-off comparison pair registers by name, so none is merged, dropped as
# constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n}

# Units
# Cells carry the name of the module they are grouped into, but logic is optimized across the
# unit borders. Kept as walls, the borders held the true value of every register that drives
# a unit output, which cost an inverter on the QN of 2,086 registers. Logic shared by two
# units is grouped into the top and counts as other.
set_keep_hierarchy -all -across

# Sources
set sources [list $rtl_dir/hga_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
    if {[file tail $file] ne "hga_pkg.sv"} {
        lappend sources $file
    }
}
read_rtl -top hga_tile -parameter LANES=$lanes -define HGA_TIE_CELLS $sources

# Constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# An always-enabled clock gate would otherwise be dissolved into its clock
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
# Both tie cells of each map version bit stay, so that a metal fix can choose either one
set version_ties [get_cells -hierarchical -filter "ref_name =~ TIE*" *]
if {[llength $version_ties] != 16} {
    error "expected 16 tie cells of the map version, found [llength $version_ties]"
}
set_dont_touch $version_ties

# Inferred clock gates
# An enable shared by 64 register bits or more gets a gate of the kit in place of a hold
# multiplexer on every bit. At 16 and 32 bits the deeper clock tree and the hold buffers
# between gated groups cost the layout more than the multiplexers saved. These gates come
# with their test enable tied low, and the scan swap moves it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 64

# Aim
# A configuration may aim synthesis at a share of the period (SYNTH_AIM), for what placement adds
# to its deepest logic paths beyond the estimate. The 16-lane products aim at the whole period.
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
    set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
    puts "aim $::env(SYNTH_AIM) of the period"
}

synthesize -stages $out_dir/stages

# Netlist and reports
# The hints pair each inferred gate with the enable that it stands for in the equivalence check.
write_hints $out_dir/stages
write_netlist -flat -paths $out_dir/hga_tile.v
report_results > $out_dir/results.txt
report_checks -path_count 10 -format end > $out_dir/worst_ends.txt
report_checks -path_count 10 > $out_dir/worst_paths.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/design_rules.txt
puts "instantiated clock gates: [llength $clock_gates]"

# Cell count by unit, from the top-level instance that each cell's name begins with
set units {u_fetch u_xbar u_mac u_attn u_fuse u_ctrl}
foreach unit [concat $units other] {
    set count($unit) 0
    set area($unit) 0.0
    set flops($unit) 0
    set slvt($unit) 0
}
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    regexp {^[^./]*} [get_full_name $cell] unit
    if {$unit ni $units} {
        set unit other
    }
    set master [get_property $cell ref_name]
    incr count($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        incr flops($unit)
    }
    if {[string match *_SL $master]} {
        incr slvt($unit)
    }
}
set report [open $out_dir/unit_cells.tsv w]
puts $report "unit\tcells\tarea_um2\tflops\tslvt"
set total 0
set total_slvt 0
foreach unit [concat $units other] {
    puts $report [format "%s\t%d\t%.1f\t%d\t%d" $unit $count($unit) $area($unit) $flops($unit) $slvt($unit)]
    incr total $count($unit)
    incr total_slvt $slvt($unit)
}
puts $report [format "total\t%d\t-\t-\t%d" $total $total_slvt]
puts $report [format "macros\t%d\t-\t-\t-" $macros]
close $report
puts "LANES=$lanes cells=$total slvt=$total_slvt worst_slack=[worst_slack -max]"
