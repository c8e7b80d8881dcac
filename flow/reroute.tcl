# Repair on a routed database, rerouting only what the repair touched

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}

proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  list $cells $nets
}

proc cell_changed {inst cells} {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return 1
  }
  expr {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}
}

proc changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_changed $inst $cells]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets on a changed cell, or whose pins are not those of the snapshot
proc touched_nets {snapshot} {
  set nets [lindex $snapshot 1]
  set touched [dict create]
  foreach inst [changed_cells $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict values $touched
}

# Setup and hold misses by corner, and electrical misses by kind. Hold counts as
# missed below the margin that the caller repairs to, so a routed design that
# meets hold by less than the margin is repaired too.
proc routed_misses {{hold_margin 0.0}} {
  set misses [dict create]
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -corner $corner] < 0} {
      dict set misses setup_$corner [sta::worst_slack -max -corner $corner]
    }
    if {[sta::worst_slack -min -corner $corner] < $hold_margin} {
      dict set misses hold_$corner [sta::worst_slack -min -corner $corner]
    }
  }
  foreach {check count} [list slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      dict set misses $check $count
    }
  }
  return $misses
}

# Repair of what misses, with the parasitics in force. Unchanged cells are
# locked through legalization so that only new, resized and repaired cells
# move, and the wires of every touched net are rebuilt. Returns the number of
# nets routed again, none when nothing misses.
proc repair_routed {hold_margin drc_report} {
  set misses [routed_misses $hold_margin]
  if {[dict size $misses] == 0} {
    return 0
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
    repair_timing -setup -repair_tns 100
  }
  if {[dict exists $misses hold_slow] || [dict exists $misses hold_fast]} {
    # The router's repair may take options of its own through ROUTED_HOLD_TCL
    set hold_args [list -hold_margin $hold_margin]
    if {[info exists ::env(ROUTED_HOLD_TCL)]} {
      source $::env(ROUTED_HOLD_TCL)
    }
    repair_timing -hold {*}$hold_args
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
  if {[llength $touched] > 0} {
    detailed_route -output_drc $drc_report -verbose 1
  }
  llength $touched
}

# Parasitics of the drawn wires, one extraction read for each corner
proc read_routed_parasitics {spef_file} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# Worst slack and total negative slack by corner
proc report_slack {file label} {
  set report [open $file a]
  foreach corner {slow fast} {
    puts $report [format "%-22s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $report
}

proc drc_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}
