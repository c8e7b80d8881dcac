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

# The abstract, netlist, parasitics and layout are written once, with the typical view
if {$corner ne "typical"} {
  exit
}

# Abstract
# The writer obstructs every occupied layer over the whole outline, the M9 supply straps
# included, and the accelerator must put its V9 vias on those straps. The M9 obstruction is
# therefore replaced by rectangles that cover the outline around the straps only.
set lef_file $views_dir/hga_tile.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {$straps eq {}} {
  error "views: no supply pins on M9"
}
set straps [lsort -integer -index 0 $straps]

set open_rects {}
set left [$die xMin]
foreach strap $straps {
  lassign $strap x0 y0 x1 y1
  if {$x0 < $left} {
    error "views: M9 supply pins overlap in x at [expr {$x0 / double($dbu)}] um"
  }
  if {$x0 > $left} {
    lappend open_rects [list $left [$die yMin] $x0 [$die yMax]]
  }
  if {$y0 > [$die yMin]} {
    lappend open_rects [list $x0 [$die yMin] $x1 $y0]
  }
  if {$y1 < [$die yMax]} {
    lappend open_rects [list $x0 $y1 $x1 [$die yMax]]
  }
  set left $x1
}
if {$left < [$die xMax]} {
  lappend open_rects [list $left [$die yMin] [$die xMax] [$die yMax]]
}

set lef_in [open $lef_file]
set lef_text [read $lef_in]
close $lef_in
set obs_start [string first "\n  OBS\n" $lef_text]
if {$obs_start < 0
    || ![regexp -indices -start $obs_start {\n    LAYER M9 ;\n((?:     RECT [^\n]*\n)+)} $lef_text -> m9_rects]} {
  error "views: no M9 obstruction in $lef_file"
}
set m9_text ""
foreach rect $open_rects {
  set microns {}
  foreach value $rect {
    lappend microns [string trimright [string trimright [format %.4f [expr {$value / double($dbu)}]] 0] .]
  }
  append m9_text "     RECT  [join $microns { }] ;\n"
}
set lef_text [string replace $lef_text {*}$m9_rects $m9_text]
set lef_out [open $lef_file w]
puts -nonewline $lef_out $lef_text
close $lef_out

write_verilog $views_dir/hga_tile.v
file copy -force $layout_dir/final.spef $views_dir/hga_tile.spef
file copy -force $layout_dir/final.gds $views_dir/hga_tile.gds
