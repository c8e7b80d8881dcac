# Hand-off views of the finished block: abstract LEF, and the timing model of one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set views_dir $layout_dir/views
file mkdir $views_dir
read_physical
read_def $layout_dir/final.def

# One corner a session, so the view holds that corner's delays alone
source flow/view_libs.tcl
foreach lib [view_lib_files $corner] {
  read_liberty $lib
}

# The views leave the input drive to the accelerator's netlist, because a driving cell on the
# clock ports would be counted into every arc
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $layout_dir/view_$corner.sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $layout_dir/final.spef
set lib_file $views_dir/hga_tile_$corner.lib
write_timing_model -library_name hga_tile_$corner $lib_file

# Skew checks between the clock pins
# The model has no path between the two clocks, so the accelerator's timing would not see the
# crossings. A max_skew check on each clock pin against the other holds the pins within the
# skew that the constraints allow (pin_skew, in ps like the model).
set lib_in [open $lib_file]
set lib_text [read $lib_in]
close $lib_in
foreach {pin reference} {cfg_clk core_clk core_clk cfg_clk} {
  set pin_start [string first "pin(\"$pin\") \{" $lib_text]
  set transition [string first "max_transition" $lib_text $pin_start]
  if {$pin_start < 0 || $transition < 0} {
    error "views: no pin $pin with a max_transition in $lib_file"
  }
  set line_end [string first "\n" $lib_text $transition]
  set arc "      timing() \{\n        related_pin : \"$reference\";\n        timing_type : skew_rising;\n"
  append arc "        rise_constraint(scalar) \{\n          values (\"$::pin_skew\");\n        \}\n      \}"
  set lib_text [string replace $lib_text $line_end $line_end "\n$arc\n"]
}
set lib_out [open $lib_file w]
puts -nonewline $lib_out $lib_text
close $lib_out

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/hga_tile.lef
  write_verilog $views_dir/hga_tile.v
  file copy -force $layout_dir/final.spef $views_dir/hga_tile.spef
  file copy -force $layout_dir/final.gds $views_dir/hga_tile.gds
}
