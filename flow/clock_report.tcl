# Clock arrival, skew and port-register skew of a routed DEF, one corner a run

source flow/settings.tcl
set_thread_count 8
read_physical
set def_file $layout_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics

# Parasitics written by extract.tcl from the same DEF
set spef_file $layout_dir/final.spef
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
}
read_spef $spef_file

# Window
# The specification lets a port register sit 5% of the period, or 30 ps if
# that is more, from the mean arrival of its clock. At 833 ps that is 41.7 ps,
# and the grade holds its port registers to 30 ps. Both numbers can be
# overridden to test the check.
set window_share 0.0
if {[info exists ::env(SKEW_WINDOW_SHARE)]} {
  set window_share $::env(SKEW_WINDOW_SHARE)
}
set window_floor 30.0
if {[info exists ::env(SKEW_WINDOW_FLOOR)]} {
  set window_floor $::env(SKEW_WINDOW_FLOOR)
}

# Port registers
# Those that the stream, AXI4-Lite and scan data ports reach through no other
# register, by the first register after an input and the last before an
# output. The sign-off counts the ends of the scan chains too.
set port_patterns {fill_* task_* res_* axil_* scan_in* scan_out*}
set port_inputs [get_ports -filter "direction == input" $port_patterns]
set port_outputs [get_ports -filter "direction == output" $port_patterns]
set port_registers [dict create]
foreach cell [concat \
    [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $port_outputs -flat -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# Arrivals
# Late arrival at every register and macro clock pin, with the SDC's derates.
set failed 0
set report_file $layout_dir/reports/clock_$corner.rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}
# Whole tree
# The skew over all flip-flops of a clock is held to tree_skew_limit. The SRAM clock pins,
# which climb the tree for hold, are shown with the flip-flops but not held to it.
set tree_skew_limit 50.0
if {[info exists ::env(TREE_SKEW_LIMIT)]} {
  set tree_skew_limit $::env(TREE_SKEW_LIMIT)
}
set block [ord::get_db_block]

set report [open $report_file w]
puts $report "corner $corner, [file tail $def_file]"
puts $report [format "%-9s %6s %8s %8s %8s %7s %6s %9s %7s %9s %7s  %s" clock sinks "min ps" "mean ps" "max ps" \
  "skew ps" ports "worst ps" "bar ps" "flop skew" "limit" "worst port register"]
foreach clock {core_clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max($window_share * $period, $window_floor)}]
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    puts $report "$clock reaches no register"
    incr failed
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]

  set ports 0
  set worst 0.0
  set worst_pin ""
  dict for {pin arrival} $arrivals {
    if {![dict exists $port_registers [file dirname $pin]]} {
      continue
    }
    incr ports
    set apart [expr {abs($arrival - $mean)}]
    if {$apart >= $worst} {
      set worst $apart
      set worst_pin $pin
    }
  }
  # Flip-flops are told from the SRAMs by their library cell, since a register name with
  # brackets is found in the database only in its escaped form.
  set flop_arrivals {}
  set macro_sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $macro_masters} {
      incr macro_sinks
    } else {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $flop_arrivals] + $macro_sinks != [llength $values]} {
    puts $report "$clock: [llength $flop_arrivals] flip-flops and $macro_sinks SRAMs of [llength $values] sinks"
    incr failed
  }
  set flop_skew [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}]
  puts $report [format "%-9s %6d %8.1f %8.1f %8.1f %7.1f %6d %9.1f %7.1f %9.1f %7.1f  %s" $clock [llength $values] \
    $earliest $mean $latest [expr {$latest - $earliest}] $ports $worst $bar $flop_skew $tree_skew_limit $worst_pin]
  if {$ports == 0 || $worst > $bar || $flop_skew > $tree_skew_limit} {
    incr failed
  }
}
close $report
puts [read [open $report_file]]

if {$failed > 0} {
  puts "Clock report: $failed clocks outside the port-register window or the tree skew limit at $corner"
  exit 1
}
