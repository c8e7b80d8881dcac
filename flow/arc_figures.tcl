# Port arcs of the tile at one corner, timed flat or read from a timing view

# sta has no thread setting, which the settings call
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source flow/settings.tcl
source flow/view_libs.tcl
set corner $::env(CORNER)
set figures_file $::env(FIGURES)

if {[info exists ::env(VIEW)]} {
  # Timing view in a small top
  # The top's ports get the drive and load of the project's constraints, and no margins,
  # which the view leaves to the accelerator.
  foreach lib [view_lib_files $corner] {
    read_liberty $lib
  }
  read_liberty $::env(VIEW)
  read_verilog tests/cases/timing_model/top.v
  link_design top
  # The configuration's clocks, as in constraints/func.sdc
  set core_period 833
  if {[info exists ::env(HGA_CORE_PERIOD_PS)] && $::env(HGA_CORE_PERIOD_PS) ne ""} {
    set core_period $::env(HGA_CORE_PERIOD_PS)
  }
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_outputs]
  # The accelerator's own 5% OCV, which also derates the view's delay arcs but not its checks
  if {[info exists ::env(TOP_OCV)]} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  }
  set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" {fill_* task_* res_*}]
  set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" {fill_* task_* res_*}]
  set_input_delay 0 -clock cfg_clk [get_ports -filter "direction == input" axil_*]
  set_output_delay 0 -clock cfg_clk [get_ports -filter "direction == output" axil_*]
} else {
  # Flat block with the project's constraints
  read_physical
  suppress_message STA 1212
  foreach lib [view_lib_files $corner] {
    read_liberty $lib
  }
  read_verilog $layout_dir/final.v
  link_design $design
  read_spef $layout_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Setup or hold at an input
# The figure is what the capture asks of the data at the port against the clock at its port:
# the delay from the port to the check, plus the check's own time, less the capture clock's
# latency. Port delays and clock margins drop out, so the flat block and the view compare.
proc input_check {port side} {
  set end [worst_end [sta::find_timing_paths -from [get_ports $port] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} {
    return missing
  }
  set external [get_property [lindex [get_property $end points] 0] arrival]
  set delay [expr {[ps [$end data_arrival_time]] - $external}]
  set check [ps [$end margin]]
  set latency [ps [$end target_clk_delay]]
  if {$side eq "max"} {
    return [format %.2f [expr {$delay + $check - $latency}]]
  }
  return [format %.2f [expr {$latency + $check - $delay}]]
}

# Clock to output, from the clock's edge at its port to the output port
proc output_arrival {port side} {
  set end [worst_end [sta::find_timing_paths -to [get_ports $port] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} {
    return missing
  }
  format %.2f [ps [$end data_arrival_time]]
}

# Clock uncertainty that the timer applies from one clock to another
proc uncertainty {from to side} {
  # The report runs in the scope of with_output_to_variable, so it gets no variables of ours
  with_output_to_variable report \
    [list report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -format full_clock]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-)?clock uncertainty} $report -> value]} {
    return ""
  }
  expr {abs($value)}
}

set figures {}
foreach {port clock} {fill_data[0] core_clk task_data[0] core_clk axil_wdata[0] cfg_clk} {
  lappend figures "$port setup $clock" [input_check $port max]
  lappend figures "$port hold $clock" [input_check $port min]
}
foreach {port clock} {res_data[0] core_clk axil_rdata[0] cfg_clk} {
  lappend figures "$port clock_to_output_max $clock" [output_arrival $port max]
  lappend figures "$port clock_to_output_min $clock" [output_arrival $port min]
}

# Clock pin skew
# The view carries it as a max_skew check between the clock pins. The flat block carries it
# as the extra uncertainty on the paths between the clocks.
if {[info exists ::env(VIEW)]} {
  with_output_to_variable report {
    report_check_types -max_skew -verbose
  }
  set skew missing
  regexp {(-?[0-9.]+)\s+allowable skew} $report -> skew
  lappend figures "cfg_clk pin_skew core_clk" $skew
} else {
  foreach side {max min} name {setup hold} {
    set crossing [uncertainty core_clk cfg_clk $side]
    set own [uncertainty core_clk core_clk $side]
    set skew missing
    if {$crossing ne "" && $own ne ""} {
      set skew [format %.2f [expr {$crossing - $own}]]
    }
    lappend figures "cfg_clk pin_skew_$name core_clk" $skew
  }
}

set out [open $figures_file w]
foreach {arc figure} $figures {
  puts $out "$arc\t$figure"
}
close $out
