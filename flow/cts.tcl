# hga_tile clock trees and repair behind them

source flow/settings.tcl
set_thread_count 8
# The placed database, or the placed DEF named by START_DEF: OpenROAD reads no database that
# the router wrote, so it runs the stage from the DEF
if {[info exists ::env(START_DEF)]} {
  read_physical
  read_def $::env(START_DEF)
} else {
  read_db $layout_dir/placed.odb
}
read_timing
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Instances of the timer are taken to the database by sta::sta_to_db_inst, never by name: a
# register's plain name holds brackets that the database keeps escaped, and OpenROAD finds
# such an instance only by its escaped name.

# Clock wires
# Trunks and branches stay on M4 to M7, where a micron costs 12 to 20 mohm
# against 46 on M2, and the estimate takes M5 (set_parasitics). Only the last
# hop to the register pins comes down to M2 and M3. The upper half of the tree
# gets double spacing, so that neighbours couple less into it, and the nets at
# the registers keep the default rule to leave M2 and M3 tracks to the pins.
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers, and such a tree can clock an SRAM well ahead of the flops that
# launch into it, which costs hold buffers on every SRAM input. The pins are
# unhooked here and put on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# Skew window
# Registers on the port paths must lie within 5% of the period, or 30 ps if
# that is more, of the mean clock arrival at every corner. The bound on the
# whole tree is kept below the window so that routing may take some. The
# bound and the slew target reach the tree builder through PRE_CTS_TCL, where
# it takes them.
set core_period [get_property [get_clocks core_clk] period]
set skew_window [expr {max(0.05 * $core_period, 30.0)}]
set skew_bound [expr {0.6 * $skew_window}]
# Typical-corner limit on clock slew at the register pins is 60 ps, and SS
# slews run about a third higher.
set clock_slew_target 70.0

# Clock trees
# LVT buffers only, as for the flops. The sinks are clustered by 24 within
# 30 um so that a leaf net stays short on M2 and M3. No dummy loads: the kit's
# physical views lack the inverter that OpenROAD takes for one (CTS-0118).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_args [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 -apply_ndr half -dont_use_dummy_load]
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
clock_tree_synthesis {*}$cts_args

# SRAM clock pins onto the register tree
# Each macro takes the leaf net of the nearest register that no clock gate
# stands ahead of, so it is clocked with the logic around it. Its 25 fF clock
# pin makes that leaf some 40 ps slower than the others.
proc free_running {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc nearest_leaf_net {x y} {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [free_running $net]} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

foreach {pin old_net} $sram_clock_pins {
  set box [$pin getBBox]
  set leaf [nearest_leaf_net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$leaf eq ""} {
    error "no free-running leaf of the tree for [[$pin getInst] getName]"
  }
  $pin connect $leaf

  # A buffer beside the macro takes the long wire and the 25 fF pin off the leaf, whose
  # registers would otherwise see a clock slew over the sign-off limit.
  set sram [[$pin getInst] getName]
  insert_buffer -load_pins [get_pins $sram/clk] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${sram}_clk_buffer -net_name ${sram}_clk
  puts [format "Clock tree: %-24s on %s through %s" $sram [$leaf getName] ${sram}_clk_buffer]
}

# SRAM clock arrival
# Behind its buffer on a leaf net, an SRAM was clocked about 80 ps (SS) after
# the registers that launch into it, so each of its inputs took a string of
# hold buffers against its 50 ps hold time. The buffer's input is moved up the
# tree one level at a time until the SRAM is clocked no later than the
# registers' mean arrival and its inputs meet the hold margin at the fast corner. The
# second condition matters for the weight buffer, whose write data comes from
# registers behind a clock gate: its arrival passed the first at SS while its
# long clock wire left it 16 ps behind them at FF. A move that would make the
# SRAM's own setup or read paths miss is taken back. Setup into the SRAM
# loses about what the hold buffers at its pins no longer add, and its read
# paths gain.
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]
}

proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} {
    return ""
  }
  return $input_net
}

proc sram_slack {sram min_max} {
  set worst ""
  foreach pin [get_pins $sram/*] {
    if {[get_full_name $pin] eq "$sram/clk"} {
      continue
    }
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed pin on $sram"
  }
  return $worst
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [lindex [clock_arrivals core_clk] 1]
foreach {pin old_net} $sram_clock_pins {
  set sram [[$pin getInst] getName]
  set sram_clock [get_pins $sram/clk]
  set buffer_input [[[$pin getNet] getFirstOutput] getInst]
  set buffer_input [$buffer_input findITerm A]
  set levels 0
  while {[get_property $sram_clock arrival_max_rise] > $register_mean || [sram_slack $sram min] < $hold_margin} {
    set net [$buffer_input getNet]
    set parent [tree_parent $net]
    if {$parent eq ""} {
      break
    }
    set setup_before [sram_slack $sram max]
    $buffer_input disconnect
    $buffer_input connect $parent
    estimate_parasitics -placement
    if {[sram_slack $sram max] < 0 && [sram_slack $sram max] < $setup_before} {
      $buffer_input disconnect
      $buffer_input connect $net
      estimate_parasitics -placement
      break
    }
    incr levels
  }
  puts [format "Clock tree: %-24s %d levels up, arrival %.1f ps against a register mean of %.1f ps, SRAM hold %.1f ps and setup %.1f ps" \
    $sram $levels [get_property $sram_clock arrival_max_rise] $register_mean [sram_slack $sram min] [sram_slack $sram max]]
}

# cfg_clk delayed to core_clk
# The two clocks are related and every crossing is timed as a synchronous
# path, but the small cfg_clk tree ends about half a core_clk tree earlier.
# Each crossing into the core would then need hold buffers, so buffers are
# added at the cfg_clk root until the mean arrivals agree.
proc arrival_gap {} {
  expr {[lindex [clock_arrivals core_clk] 1] - [lindex [clock_arrivals cfg_clk] 1]}
}

set delay_buffers 0
estimate_parasitics -placement
set gap [arrival_gap]
while {$gap > 10.0 && $delay_buffers < 12} {
  set root_net [[[$::block findBTerm cfg_clk] getNet] getName]
  insert_buffer -net $root_net -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name cfg_clk_delay_$delay_buffers -net_name cfg_clk_delay_net_$delay_buffers
  incr delay_buffers
  estimate_parasitics -placement
  set gap [arrival_gap]
}
puts [format "Clock tree: %d buffers at the cfg_clk root, mean arrivals %.1f ps apart" $delay_buffers $gap]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Fill and task registers early
# The fill and task inputs have a minimum input delay of zero at the mean clock arrival, so a
# register that takes one falls short of hold by as much as it is clocked late, and its input
# takes a string of hold buffers. The clock gate ahead of such registers, or the buffer of
# their leaf where no gate is, has its clock input moved up the tree one level at a time, as
# one would for hold between two gates. A move stays only where the hold shortfall of the
# whole design falls, setup at SS gets no worse, the port registers stay within the skew
# bound of the mean and the flip-flops within tree_skew_bound of each other, which leaves
# the clock report's 50 ps some room for routing.
set tree_skew_bound 40.0

proc hold_shortfall {margin} {
  set shortfall 0.0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set shortfall [expr {$shortfall + $margin - [get_property $path_end slack]}]
  }
  return $shortfall
}

proc flop_skew {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

proc port_offset {clock_pins} {
  set mean [lindex [clock_arrivals core_clk] 1]
  set offset 0.0
  foreach pin $clock_pins {
    set offset [expr {max($offset, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  return $offset
}

set port_clock_pins {}
foreach cell [concat \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {fill_* task_* axil_* res_* scan_in*}] -endpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend port_clock_pins [get_pins [get_full_name $cell]/CLK]
  }
}

# The clock input that moves the registers of a leaf: the first clock gate's above it, else
# the leaf buffer's
proc clock_mover {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set mover [[$driver getInst] findITerm A]
  set net $leaf
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $mover
}

# Puts the best clock buffer between the parent net and the input. Returns the shortfall and
# setup it gives, or the old ones where no buffer keeps the bounds.
proc pad_clock_input {input parent net shortfall setup_worst} {
  set owner [$input getInst]
  set pad_name clkbuf_pad_[string map {. _ / _} [$owner getName]]
  set pad_net [odb::dbNet_create $::block ${pad_name}_net]
  $pad_net setSigType CLOCK
  set best ""
  set best_shortfall $shortfall
  set best_setup $setup_worst
  foreach master_name $::clock_buffers {
    set pad [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $pad_name]
    $pad setLocation {*}[$owner getLocation]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $parent
    [$pad findITerm Y] connect $pad_net
    $input disconnect
    $input connect $pad_net
    estimate_parasitics -placement
    set trial [hold_shortfall $::hold_margin]
    set trial_setup [sta::worst_slack -max -corner slow]
    if {$trial < $best_shortfall && $trial_setup >= min($setup_worst, 0.0)
        && [port_offset $::port_clock_pins] <= $::skew_bound && [flop_skew] <= $::tree_skew_bound} {
      set best $master_name
      set best_shortfall $trial
      set best_setup $trial_setup
    }
    $input disconnect
    odb::dbInst_destroy $pad
  }
  if {$best eq ""} {
    odb::dbNet_destroy $pad_net
    $input connect $parent
    return [list $shortfall $setup_worst]
  }
  set pad [odb::dbInst_create $::block [[ord::get_db] findMaster $best] $pad_name]
  $pad setLocation {*}[$owner getLocation]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $parent
  [$pad findITerm Y] connect $pad_net
  $input connect $pad_net
  global_connect
  puts [format "Clock tree: %s behind %s" [$owner getName] $best]
  return [list $best_shortfall $best_setup]
}

set movers [dict create]
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -from [get_ports {fill_* task_*}] -group_path_count 100000 -endpoint_path_count 1] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set mover [clock_mover [[$inst findITerm CLK] getNet]]
  if {$mover ne ""} {
    dict incr movers "[[$mover getInst] getName] [[$mover getMTerm] getName]" \
      [expr {int(ceil($hold_margin - [get_property $path_end slack]))}]
  }
}

set report [open $layout_dir/reports/cts_input_gates.rpt w]
puts $report [format "%-34s %10s %6s %12s %12s %10s %10s" "clock input" "short ps" levels "before ps" \
  "after ps" "setup ps" "flop skew"]
set shortfall [hold_shortfall $hold_margin]
set setup_worst [sta::worst_slack -max -corner slow]
foreach {mover missing} [lsort -stride 2 -index 1 -integer -decreasing $movers] {
  lassign $mover inst_name pin_name
  set buffer_input [[$block findInst $inst_name] findITerm $pin_name]
  set leaf "$inst_name/$pin_name"
  set before $shortfall
  set levels 0
  while {1} {
    set net [$buffer_input getNet]
    set parent [tree_parent $net]
    if {$parent eq ""} {
      break
    }
    $buffer_input disconnect
    $buffer_input connect $parent
    estimate_parasitics -placement
    set trial [hold_shortfall $hold_margin]
    set trial_setup [sta::worst_slack -max -corner slow]
    set within [expr {[port_offset $port_clock_pins] <= $skew_bound && [flop_skew] <= $tree_skew_bound}]
    if {$trial < $shortfall && $trial_setup >= min($setup_worst, 0.0) && !$within} {
      # A whole level is too far. A clock buffer between the parent and the input gives part
      # of it back, and the one that keeps both bounds with the least shortfall stays.
      lassign [pad_clock_input $buffer_input $parent $net $shortfall $setup_worst] trial trial_setup
      if {$trial < $shortfall} {
        set shortfall $trial
        set setup_worst $trial_setup
        incr levels
        break
      }
    }
    if {$trial >= $shortfall || $trial_setup < min($setup_worst, 0.0) || !$within} {
      if {[$buffer_input getNet] ne $net} {
        $buffer_input disconnect
        $buffer_input connect $net
      }
      estimate_parasitics -placement
      break
    }
    set shortfall $trial
    set setup_worst $trial_setup
    incr levels
  }
  puts $report [format "%-34s %10d %6d %12.1f %12.1f %10.1f %10.1f" $leaf $missing $levels $before \
    $shortfall $setup_worst [flop_skew]]
}
close $report
read_sdc $sdc_file
estimate_parasitics -placement

set report_dir $layout_dir/reports
report_clock_skew > $report_dir/cts_skew_before_repair.rpt
report_clock_latency >> $report_dir/cts_skew_before_repair.rpt

# Scan chains by leaf
# The leaves are known only now, so each chain is ordered again within its
# clock gate groups before hold repair sees the links.
source flow/scan_order.tcl

# Repair behind the tree
# The SRAM inputs need 50 ps of hold and their timing view is typical only,
# so hold is aimed a little past zero everywhere. scan_en is lifted from its
# case for the electrical repair, as at placement.
set scan_case [get_ports scan_en]
unset_case_analysis $scan_case
# OpenROAD refuses the repair once the scan order has changed nets, until the parasitics are
# estimated again (EST-0104). The router repairs on its own estimate, so only a refusal
# brings the new estimate.
if {[catch {repair_design} message]} {
  puts "repair_design: $message, estimated again"
  estimate_parasitics -placement
  repair_design
}
set_case_analysis 0 $scan_case
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
write_scan_chains cts_

# Tree and slack
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.rpt
set report [open $timing_report w]
foreach corner {slow fast} {
  puts $report [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  puts $report [format "%-6s hold  WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $report ""
puts $report "Late arrival at the register and SRAM clock pins, worst corner (ps)"
puts $report [format "%-9s %8s %8s %8s %8s" clock min mean max skew]
foreach clock {core_clk cfg_clk} {
  lassign [clock_arrivals $clock] earliest mean latest
  puts $report [format "%-9s %8.1f %8.1f %8.1f %8.1f" $clock $earliest $mean $latest [expr {$latest - $earliest}]]
}
close $report
report_clock_skew >> $timing_report
report_clock_skew -hold >> $timing_report
report_clock_latency >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $timing_report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $timing_report
report_cts -out_file $report_dir/cts.rpt

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
