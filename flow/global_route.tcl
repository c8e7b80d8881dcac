# hga_tile global routing

source flow/settings.tcl
source flow/reroute.tcl
set_thread_count 8
read_db $layout_dir/cts.odb
read_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $layout_dir/reports
set timing_report $report_dir/route_timing.rpt
file delete $timing_report

# Global route
# M3 keeps a quarter of its tracks back for the ways into the cell pins. M2
# and M4 run at 10 to 20% use, and the strip between the bank row and the
# south edge, where the fill pins come in past banks 3 and 4, needs every
# track on them. M5 to M7 reach no pin but the macros' and the port pins.
foreach {layers share} {M2 0 M3 0.25 M4 0 M5-M7 0} {
  set_global_routing_layer_adjustment $layers $share
}
# M6 over the macros
# M1 to M4 are blocked over the SRAMs, so every horizontal wire that crosses one takes M6.
# The plan keeps M6 over each macro to 60% of its tracks, and the router is given a little
# less so that detailed routing can stray from its guides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMax]) / $dbu}]] -layer M6 -adjustment $macro_m6_adjustment
  }
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
report_wire_length -summary -global_route > $report_dir/global_route_wire.rpt

estimate_parasitics -global_routing
report_slack $timing_report "global route"

write_db $layout_dir/global_route.odb
write_def $layout_dir/global_route.def
