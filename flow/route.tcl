# hga_tile detailed routing

source flow/settings.tcl
source flow/reroute.tcl
set_thread_count 8
read_db $layout_dir/global_route.odb
read_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $layout_dir/reports
set timing_report $report_dir/route_timing.rpt

# Detailed route
set drc_report $report_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set drc_first [drc_count $drc_report]

# A second call goes on from the wires left by the first, with the last
# knots still open, and often clears them.
if {$drc_first > 0} {
  detailed_route -output_drc $drc_report -verbose 1
  set drc_first [drc_count $drc_report]
}
write_db $layout_dir/detailed_route.odb
if {$drc_first > 0} {
  error "$drc_first routing violations remain after detailed routing, listed in $drc_report"
}

set spef_file $layout_dir/route.spef
read_routed_parasitics $spef_file
report_slack $timing_report "detailed route"

# Repair on the drawn wires
set drc_repair $report_dir/route_drc_repair.rpt
file delete $drc_repair
set rerouted [repair_routed $hold_margin $drc_repair]
set drc_last [expr {$rerouted > 0 ? [drc_count $drc_repair] : $drc_first}]

read_routed_parasitics $spef_file
report_slack $timing_report "repaired"

source flow/vt_recover.tcl
recover_vt $report_dir/vt_recover.rpt
report_slack $timing_report "SLVT recovered"

write_db $layout_dir/routed.odb
write_def $layout_dir/routed.def

# Results
set report [open $report_dir/route.rpt w]
puts $report "nets routed again after repair  $rerouted"
puts $report "violations after first route    $drc_first"
puts $report "violations at the end           $drc_last"
close $report
report_wire_length -summary -detailed_route >> $report_dir/route.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $timing_report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
if {$drc_last > 0} {
  error "$drc_last routing violations remain after the repair, listed in $drc_repair"
}
