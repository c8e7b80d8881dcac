# hga_tile timing and electrical ECO on the finished database

source flow/settings.tcl
source flow/reroute.tcl
set_thread_count 8
read_db $layout_dir/final.odb
read_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set eco_dir $layout_dir/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir
set eco_report $eco_dir/eco.rpt
file delete $eco_report

# Parasitics
# Those of sign-off's extraction, one file for each corner (ECO_SPEF_SLOW,
# ECO_SPEF_FAST), or else the file that extract.tcl writes from the final DEF
# with the same rules.
foreach corner {slow fast} {
  set spef_file $layout_dir/final.spef
  set variable ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)]} {
    set spef_file $::env($variable)
  }
  if {![file exists $spef_file]} {
    error "no parasitics for the $corner corner: $spef_file"
  }
  read_spef -corner $corner $spef_file
}
report_slack $eco_report "before"

# Misses
set misses [routed_misses]

set report [open $eco_report a]
if {[dict size $misses] == 0} {
  puts $report "nothing fails: the database is passed on unchanged"
  close $report
  foreach view {odb def v} {
    file copy -force $layout_dir/final.$view $eco_dir/final.$view
  }
  exit 0
}
dict for {check value} $misses {
  puts $report [format "miss %-12s %s" $check $value]
}
close $report

# Repair and reroute
# Fillers come out first so that repair cells find room, and go back at the
# end.
remove_fillers
set rerouted [repair_routed $hold_margin $eco_dir/eco_drc.rpt]
set violations [drc_count $eco_dir/eco_drc.rpt]

set fill_masters {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $eco_dir/final.v

read_routed_parasitics $eco_dir/eco.spef
report_slack $eco_report "after, router's extraction"
set report [open $eco_report a]
puts $report "nets routed again  $rerouted"
puts $report "router violations  $violations"
close $report
if {$violations > 0} {
  error "$violations routing violations remain after the ECO"
}
