# hga_tile placement and placed timing

source flow/settings.tcl
read_db $layout_dir/pdn.odb
read_timing
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
# Stitching needs the flops' places and frees the room of the scan tie cells,
# so the placer goes on incrementally from there.
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Map version ties
# Each bit of ID[15:8] has a tie-high and a tie-low cell, and only one drives the bit. Both
# stay as they are through repair, and the open one stands beside the other, so that a metal
# fix can move the bit to it.
source flow/version_bits.tcl
set block [ord::get_db_block]
dict for {bit tie} [version_ties $block] {
  set partner [version_partner $block $tie]
  $partner setLocation {*}[$tie getLocation]
  $tie setDoNotTouch 1
  $partner setDoNotTouch 1
}

# Each remaining tie load gets its own tie cell beside it, because repair
# would otherwise buffer the shared tie nets.
set tie_cell [lindex [get_lib_cells */TIELOx1_ASAP7_75t_L] 0]
set tie_library [get_name [get_property $tie_cell library]]
repair_tie_fanout $tie_library/TIELOx1_ASAP7_75t_L/L

# Port buffers
# Sign-off wants a buffer at every port that switches.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master

# Electrical repair
# scan_en is held by case analysis in the functional constraints, and a net
# under case analysis keeps all its loads through repair. Lift the case for
# the repair so that the enable gets a buffer tree, then put it back.
set scan_case [get_ports scan_en]
unset_case_analysis $scan_case
repair_design
set_case_analysis 0 $scan_case

source flow/spares.tcl
detailed_placement
check_placement

# Placed timing at the slow corner
estimate_parasitics -placement
set timing_report $layout_dir/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -format end >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $layout_dir/reports/place_paths.rpt

# Long paths of the plan, by register name
proc long_path {report label from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts $report [format "%-28s %9s" $label "no match"]
    return
  }
  foreach path_end [find_timing_paths -from $from -to $to -path_delay max -corner slow \
      -group_path_count 1] {
    puts $report [format "%-28s %9.1f  %s -> %s" $label [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

set report [open $layout_dir/reports/place_long_paths.rpt w]
puts $report [format "%-28s %9s  %s" path "slack ps" "start -> end"]
set request [get_cells u_fetch.rq_*]
for {set bank 0} {$bank < 8} {incr bank} {
  set pins [get_pins -of_objects [get_cells u_feat.u_bank$bank] -filter "direction == input"]
  long_path $report "request to bank $bank" $request $pins
}
long_path $report "bank read to port" [get_cells u_xbar.g_bank*.read_q*] [get_cells u_xbar.op_data*]
long_path $report "port to lane operand" [get_cells u_xbar.op_data*] [get_cells u_mac.ar_data*]
long_path $report "lane operand to lanes" [get_cells u_mac.ar_data*] [all_registers]
long_path $report "weight buffer to row" [get_cells u_weight.u_ram] [get_cells u_mac.weight_row*]
long_path $report "weight row to lanes" [get_cells u_mac.weight_row*] [all_registers]
long_path $report "lane row to lanes" [get_cells u_mac.row_last*] [all_registers]
long_path $report "accumulate loop" [get_cells u_mac.g_lane*.acc*] [get_cells u_mac.g_lane*.acc*]
close $report

# Area and Vt mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set area_report [open $layout_dir/reports/place_area.rpt w]
puts $area_report [format "placed cells  %d (taps and macros aside)" $cells]
puts $area_report [format "SLVT cells    %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $area_report [format "utilization   %.2f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $area / $core_area}]]
close $area_report

# Repair may have buffered the links, so the chain record is written again.
write_scan_chains
write_db $layout_dir/placed.odb
write_def $layout_dir/placed.def
write_verilog $layout_dir/placed.v
