# SLVT cells back to LVT
# Synthesis and repair take SLVT where a path is short of time, and many of those cells end on
# paths that the routed layout leaves with time to spare. Each SLVT cell whose worst setup
# slack at SS is at least vt_slack_bar goes back to its LVT twin, the cells with most slack
# first and the slack read again after every swap, so that each SLVT cell left stands on a
# path that needs it. A twin's other pin capacitance also moves the paths beside the cell, so
# a swap that lowers the design's worst setup slack at SS or its worst hold slack at FF, or
# adds a slew or capacitance violation, is taken back. The twins have the same footprint and
# pins, so no wire moves. Sourced by the routing stage with the drawn wires' parasitics loaded.

set vt_slack_bar 40.0

# Worst setup slack over a cell's outputs, or "" for a cell that is not a candidate
# A cell on a net held by case analysis (the scan enable's tree in the functional mode) has an
# infinite slack there, and its drive still matters in the shift mode. A cell in the clock
# network (clock gates, tree and SRAM clock buffers) was balanced with the tree. Both stay.
proc cell_setup_slack {inst_name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return ""
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      return ""
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slew and load violations at SS with the scan enable free, so that its tree counts too
proc electrical_counts {} {
  set scan_case [get_ports scan_en]
  unset_case_analysis $scan_case
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 $scan_case
  return $counts
}

proc check_electrical {before} {
  lassign $before slew_before cap_before
  lassign [electrical_counts] slew_after cap_after
  if {$slew_after > $slew_before || $cap_after > $cap_before} {
    error "SLVT recovery added violations: slew $slew_before -> $slew_after, capacitance $cap_before -> $cap_after"
  }
}

proc recover_vt {report_file} {
  set block [ord::get_db_block]
  set setup_before [sta::worst_slack -max -corner slow]
  set hold_before [sta::worst_slack -min -corner fast]
  set slew_before [sta::max_slew_violation_count]
  set cap_before [sta::max_capacitance_violation_count]
  set electrical_before [electrical_counts]

  # Candidates by slack
  set candidates {}
  set slvt_before 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master_name] || [$inst isDoNotTouch]} {
      continue
    }
    incr slvt_before
    set slack [cell_setup_slack [$inst getName]]
    if {$slack ne "" && $slack >= $::vt_slack_bar} {
      lappend candidates [list [$inst getName] $slack]
    }
  }

  # Swaps, each checked against the slack of the moment
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set inst_name [lindex $candidate 0]
    set slack [cell_setup_slack $inst_name]
    if {$slack eq "" || $slack < $::vt_slack_bar} {
      continue
    }
    set inst [$block findInst $inst_name]
    set twin [regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L}]
    set lib_cell [lindex [get_lib_cells */$twin] 0]
    if {$lib_cell eq ""} {
      continue
    }
    set old_cell [get_lib_cells -of_objects [get_cells $inst_name]]
    replace_cell [get_cells $inst_name] $lib_cell
    if {[sta::worst_slack -max -corner slow] < $setup_before
        || [sta::worst_slack -min -corner fast] < $hold_before
        || [sta::max_slew_violation_count] > $slew_before
        || [sta::max_capacitance_violation_count] > $cap_before} {
      replace_cell [get_cells $inst_name] $old_cell
      incr kept
      continue
    }
    incr swapped
  }

  set setup_after [sta::worst_slack -max -corner slow]
  set hold_after [sta::worst_slack -min -corner fast]
  set report [open $report_file w]
  puts $report [format "SLVT cells before   %d" $slvt_before]
  puts $report [format "swapped to LVT      %d (setup slack at SS at least %.0f ps)" $swapped $::vt_slack_bar]
  puts $report [format "kept as SLVT        %d (a swap lowered the worst setup or hold slack, or broke a slew or load limit)" $kept]
  puts $report [format "SLVT cells after    %d" [expr {$slvt_before - $swapped}]]
  puts $report [format "setup WNS at SS     %.1f -> %.1f ps" $setup_before $setup_after]
  puts $report [format "hold WNS at FF      %.1f -> %.1f ps" $hold_before $hold_after]
  puts $report [format "slew and load violations, scan enable free: %s -> %s" $electrical_before [electrical_counts]]
  close $report
  if {$setup_after < $setup_before || $hold_after < $hold_before} {
    error "SLVT recovery lowered the worst slack: setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
  }
  check_electrical $electrical_before
  return $swapped
}
