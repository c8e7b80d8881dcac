# Release 1.2 functional ECO: the wait counters on the routed 1.1 database
#
# The cones of the added and changed registers come from the patched synthesis
# (flow/eco_cones.tcl). Every 1.1 cell that stays keeps its name, master and place.

source flow/settings.tcl
source flow/reroute.tcl
source flow/scan_chains.tcl
set_thread_count 8

set start_dir $::env(ECO_START_DIR)
set report_file $layout_dir/reports/eco.rpt
file delete $report_file

read_db $start_dir/final.odb
read_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
report_slack $report_file "1.1 database"

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

proc report_line {text} {
  set stream [open $::report_file a]
  puts $stream $text
  close $stream
  puts "ECO: $text"
}

# Scan chains of the start, traced back from each scan_out
proc traced_chain {chain} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set source [lindex [scan_link_source $net] 0]
    if {$source eq "scan_in\[$chain\]"} {
      return $flops
    }
    if {![string match *dbInst $source] || ![string match SDFH* [[$source getMaster] getName]]} {
      error "scan chain $chain reaches '$source' before scan_in\[$chain\]"
    }
    set flops [linsert $flops 0 $source]
    set net [[$source findITerm SI] getNet]
  }
}

set scan_chain_names {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set names {}
  foreach flop [traced_chain $chain] {
    lappend names [$flop getName]
  }
  lappend scan_chain_names $names
}

# Fillers come out before the incremental routing starts, so that new cells
# find room, and every gap is filled again at the end.
set snapshot [layout_snapshot]
remove_fillers
global_route -start_incremental

set eco_scan_twins 1
source flow/eco_patch.tcl
report_line "cells of the patched cones  [llength $new_cells] and [llength $new_registers] registers"
report_line "cells removed               [llength $removed_cells]"

# Placement
# Each new cell starts at the mean place of the cells that it connects to:
# the drivers of its inputs and, for a net that it drives, every load. New
# cells follow one another over a few rounds, and legalization then moves them
# into free sites while every start cell is locked.
set movable [concat $new_cells $new_registers]
set position [dict create]
foreach inst $movable {
  dict set position [$inst getName] ""
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend found $other_inst
      }
    }
  }
  return $found
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $movable {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $position $other_name]} {
        set place [dict get $position $other_name]
        if {$place eq ""} {
          continue
        }
        lassign $place other_x other_y
      } else {
        lassign [centre $other] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $movable {
  set place [dict get $position [$inst getName]]
  if {$place eq ""} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign $place x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set displacement 0.0
foreach inst $movable {
  lassign [dict get $position [$inst getName]] x y
  lassign [centre $inst] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
report_line [format "largest move by legalization %.1f um" [expr {$displacement / 1000.0}]]

# Clock
# Each counter gets a leaf buffer of its own, a twin of the leaf that clocks
# the nearest 1.1 counter register, on that leaf's parent net. Hung on the
# existing leaves instead, 26 more sinks on one leaf delayed its 24 registers
# by 8 ps at FF and took their hold margin, and counter bits on different
# leaves saw 50 ps of skew between them.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|CKINV|INV)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set candidates {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers
      && [clock_root $inst] eq "core_clk"} {
    lappend candidates [list $inst {*}[centre $inst]]
  }
}

proc nearest_register {x y} {
  set nearest ""
  set nearest_distance Inf
  foreach candidate $::candidates {
    lassign $candidate inst candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return $nearest
}

set groups [dict create]
foreach flop $new_registers {
  regexp {^u_ctrl\.([a-z_]+)} [$flop getName] -> counter
  dict lappend groups $counter $flop
}
set leaf_buffers {}
dict for {counter flops} $groups {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    set x [expr {$x + $flop_x / [llength $flops]}]
    set y [expr {$y + $flop_y / [llength $flops]}]
  }
  set twin_net [[[nearest_register $x $y] findITerm CLK] getNet]
  set twin [[driver_of $twin_net] getInst]
  set parent_net [[$twin findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$twin getMaster] clkbuf_eco_${counter}_core_clk]
  set leaf_net [odb::dbNet_create $block clknet_eco_${counter}_core_clk]
  $leaf_net setSigType CLOCK
  if {[$twin_net getNonDefaultRule] ne "NULL"} {
    $leaf_net setNonDefaultRule [$twin_net getNonDefaultRule]
  }
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf_net
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  report_line "clock leaf [$leaf_net getName]: [llength $flops] registers, twin of [$twin getName] on [$parent_net getName]"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $leaf_buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Scan
# The new registers take scan_en from the nearest register's enable net and go
# into one core_clk chain, after the root-clocked register nearest to their
# mean place, one counter after the other, each in a nearest-neighbour order.
# Only that chain is stitched again.
set centre_x 0.0
set centre_y 0.0
foreach flop $new_registers {
  lassign [centre $flop] x y
  set centre_x [expr {$centre_x + $x / [llength $new_registers]}]
  set centre_y [expr {$centre_y + $y / [llength $new_registers]}]
}

set anchor ""
set anchor_distance Inf
for {set chain 0} {$chain < [llength $scan_chain_names]} {incr chain} {
  if {[lindex $chain_clocks $chain] ne "core_clk"} {
    continue
  }
  set names [lindex $scan_chain_names $chain]
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    set inst [$block findInst [lindex $names $position]]
    if {[clock_root $inst] ne "core_clk" || [string match *rst* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $anchor_distance} {
      set anchor [list $chain $position $inst]
      set anchor_distance $distance
    }
  }
}
lassign $anchor chain position anchor_inst
set names [lindex $scan_chain_names $chain]
set next_inst [$block findInst [lindex $names [expr {$position + 1}]]]

set order {}
set here [centre $anchor_inst]
dict for {counter left} $groups {
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [centre [lindex $left $i]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set here [centre $flop]
    set left [lreplace $left $best $best]
  }
}

set link_net [[$next_inst findITerm SI] getNet]
[$next_inst findITerm SI] disconnect
foreach flop $order {
  [$flop findITerm SE] connect [[[nearest_register {*}[centre $flop]] findITerm SE] getNet]
  [$flop findITerm SI] connect $link_net
  set link_net [output_net $flop]
}
[$next_inst findITerm SI] connect $link_net

set new_names {}
foreach flop $order {
  lappend new_names [$flop getName]
}
lset scan_chain_names $chain [linsert $names [expr {$position + 1}] {*}$new_names]
report_line "scan chain $chain takes the new registers after [$anchor_inst getName]"

# Routing
# Every net whose pins changed loses its wires and is routed again from the
# incremental global route.
set touched [touched_nets $snapshot]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $layout_dir/reports/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations [drc_count $drc_report]
if {$violations > 0} {
  detailed_route -output_drc $drc_report -verbose 1
  set violations [drc_count $drc_report]
}
report_line "nets routed again            [llength $touched]"
report_line "router violations            $violations"
write_db $layout_dir/eco_routed.odb
if {$violations > 0} {
  error "$violations routing violations after the ECO's route, listed in $drc_report"
}

# Repair
# Only the change is repaired. Every 1.1 cell is dont_touch while repair runs,
# so it keeps its master and place and buffers go on the nets. Setup is
# repaired to a margin, because the counters' increment paths come out of
# synthesis some 900 ps deep, and a repair to zero slack left -0.1 ps once the
# repaired nets were routed. The hold margin is 9 ps, just below the 1.1
# database's worst hold slack by the same extraction (9.8 ps at FF), so no 1.1
# path is repaired unless the change moved it, and the new read paths into
# axil_rdata, which the 38 ps of crossing uncertainty makes the closest, do not
# become the tile's worst. With 5 ps they did, at +7.1 ps in sign-off.
proc repair_eco {setup_margin hold_margin drc_report} {
  set misses [routed_misses $hold_margin]
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -corner $corner] < $setup_margin} {
      dict set misses setup_$corner [sta::worst_slack -max -corner $corner]
    }
  }
  if {[dict size $misses] == 0} {
    return 0
  }
  dict for {check value} $misses {
    report_line "miss $check $value"
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental

  if {[dict exists $misses slew] || [dict exists $misses capacitance] || [dict exists $misses fanout]} {
    set scan_case [get_ports scan_en]
    unset_case_analysis $scan_case
    repair_design
    set_case_analysis 0 $scan_case
  }
  if {[dict exists $misses setup_slow] || [dict exists $misses setup_fast]} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  if {[dict exists $misses hold_slow] || [dict exists $misses hold_fast]} {
    set hold_args [list -hold_margin $hold_margin]
    if {[info exists ::env(ROUTED_HOLD_TCL)]} {
      source $::env(ROUTED_HOLD_TCL)
    }
    repair_timing -hold {*}$hold_args
  }

  # The repair also moves cells for timing, dont_touch or not. A start cell
  # goes back to its 1.1 place before legalization.
  set start [lindex $::snapshot 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]] && [cell_changed $inst $start]} {
      lassign [dict get $start [$inst getName]] master x y orient
      if {[[$inst getMaster] getName] ne $master} {
        error "repair changed the master of start cell [$inst getName]"
      }
      report_line "repair moved start cell [$inst getName], which goes back"
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }

  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed] && ![cell_changed $inst $cells]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched [touched_nets $snapshot]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  llength $touched
}

set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists [lindex $snapshot 0] [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
  }
}
set spef_file $layout_dir/eco.spef
read_routed_parasitics $spef_file
report_slack $report_file "routed ECO"
for {set round 1} {$round <= 3} {incr round} {
  set repair_report $layout_dir/reports/eco_drc_repair_$round.rpt
  file delete $repair_report
  set rerouted [repair_eco 10.0 9.0 $repair_report]
  if {$rerouted == 0} {
    break
  }
  set violations [drc_count $repair_report]
  report_line "repair round $round: nets routed again $rerouted, router violations $violations"
  if {$violations > 0} {
    error "$violations routing violations after repair round $round, listed in $repair_report"
  }
  read_routed_parasitics $spef_file
  report_slack $report_file "repair round $round"
}
foreach inst $start_cells {
  $inst setDoNotTouch 0
}

# Fill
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

# Start cells that moved or changed master, which the ECO must not do
set changed 0
foreach inst $start_cells {
  if {[cell_changed $inst [lindex $snapshot 0]]} {
    report_line "start cell [$inst getName] changed"
    incr changed
  }
}
if {$changed > 0} {
  error "$changed start cells moved or changed master"
}

write_scan_chains eco_
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $layout_dir/final.v

set stream [open $layout_dir/eco_removed_cells.txt w]
foreach name [lsort $removed_cells] {
  puts $stream $name
}
close $stream

read_routed_parasitics $spef_file
report_slack $report_file "final"
