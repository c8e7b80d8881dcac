# Layout settings for hga_tile, shared by every stage

set_thread_count 4

set design hga_tile
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set netlist_file build/synth/hga_tile.v
if {[info exists ::env(NETLIST)]} {
  set netlist_file $::env(NETLIST)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
file mkdir $layout_dir/reports

# Physical libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set site_name asap7sc7p5t

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Timing libraries
# LVT is the base library and SLVT is allowed where placed timing needs it.
# Setup is judged at the slow corner (SS) and hold at both. The SRAMs have a
# typical view only, so it serves both corners.
set lib_dir $platform_dir/lib/NLDM
set corner_libs(slow) {}
set corner_libs(fast) {}
foreach vt {LVT SLVT} {
  foreach corner {slow fast} tag {SS FF} {
    lappend corner_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
foreach master $macro_masters {
  lappend corner_libs(slow) $lib_dir/$master.lib
  lappend corner_libs(fast) $lib_dir/$master.lib
}

# The platform's bars, plus DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}

proc read_timing {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Parasitics
# Clock wires are estimated on M5 (about 19 ohm/um), not at the platform's
# 51 ohm/um, which overstates the tree's insertion delay by half.
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  # The platform leaves M8 and M9 at zero resistance, which stops the grid
  # analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Via resistance for extraction
# The technology LEF gives the cut layers no resistance, so without these the extractor takes
# every via as a short, which left the nets with 53% of the sign-off's resistance. These are
# the platform's per-cut values (setRC.tcl, in ohms), and V9 takes V8's value.
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Routing layers
# M8 and M9 carry the power mesh and nothing else.
set signal_layers M2-M7
set clock_layers M4-M7
# Share of M6 tracks over a macro that global routing keeps back
set macro_m6_adjustment 0.3

# Floorplan
# The outline is frozen at RTL freeze: 394 rows of 6,895 sites make the core
# 372.330 x 106.380 um and the die 379.890 x 108.540 um, which 46% gave then.
set frozen_core_rows 394
set frozen_core_sites 6895
set target_utilization 0.46
set target_aspect 3.5
# Core margin in rows at the north and south edges. The west and east margins
# are 3.5 times as wide, so the die keeps the core's aspect ratio.
set core_margin_rows 4
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 2.0
set channel_height 10.0
# Fetcher, crossbar port registers, segment buffer and fill entry registers
set centre_width 40.0
# Macros from west to east; those west of the centre face east and the rest face west
set bank_row_order {bank0 bank1 bank2 bank3 weight centre bank4 bank5 bank6 bank7 ring}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Each SRAM input gets room for five hold buffers in the channel on its pin side
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_L
set channel_density 0.6

# Placement
set place_density 0.65
# Spare clusters of 16 gates and flops by unit, those of 1.3, where 1.5% of the function
# cells at placement gave 53, so that a fix planned on one base fits the other. The MAC
# array's count holds one cluster for each lane.
set spare_clusters {u_mac 19 u_fuse 14 u_attn 10 u_ctrl 4 u_xbar 4 u_fetch 2}
set port_buffer_master BUFx4_ASAP7_75t_L

# Hold repair
# Sign-off's extraction read about 9 ps less hold slack at the fast corner than the layout's
# own estimate on the first routed pass, so the clock tree, routing and ECO stages all aim
# hold 12 ps past zero.
set hold_margin 12.0

# A layout of another configuration, such as the 32-lane derivative, gives its own settings in
# the file named by LAYOUT_CONFIG, read after these
if {[info exists ::env(LAYOUT_CONFIG)] && $::env(LAYOUT_CONFIG) ne ""} {
  source $::env(LAYOUT_CONFIG)
}
