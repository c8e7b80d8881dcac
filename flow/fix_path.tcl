# Slack of the metal fix's new path, from the res_valid flop to the read data register of
# bit 4, and of the paths that end at the res_valid port, at one corner

source flow/settings.tcl
set_thread_count 4
read_physical
read_def $layout_dir/final.def
set corner $::env(CORNER)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics
read_spef $::env(SPEF)

set from [get_pins {u_fuse.res_valid$_SDFFE_PP0P_/CLK}]
set to [get_pins {u_ctrl.axil_rdata[4]$_SDFFE_PP0P_/D}]
if {[llength $from] != 1 || [llength $to] != 1} {
  error "the new path's ends are not in $layout_dir/final.def"
}
set report $::env(REPORT)
set kind [expr {$corner eq "slow" ? "max" : "min"}]
# Bit 4 reads res_valid over the fix's spares only, so the one path between the two is theirs
report_checks -from $from -to $to -path_delay $kind -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -to [get_ports res_valid] -path_delay $kind -digits 1 >> $report
set path [find_timing_paths -from $from -to $to -path_delay $kind]
if {[llength $path] != 1} {
  error "no timed path from the res_valid flop over the fix to bit 4"
}
set slack [get_property $path slack]
puts "fix path $corner $kind slack [format %.1f $slack] ps"
if {$slack < 0} {
  error "the fix's path misses [expr {$kind eq "max" ? "setup" : "hold"}] at $corner"
}
