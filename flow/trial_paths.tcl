# Placed timing at SS read path by path, by unit
#
# Reads a placed database (DB, default placed.odb of LAYOUT_DIR) with the functional constraints,
# estimates the wires from placement, or reads them from SPEF with the clocks propagated for a
# routed database, and writes REPORT (default reports/trial_paths.rpt):
#   - setup endpoints of each unit below 0, -25, -50 and -100 ps
#   - the worst path of each unit: slack, logic levels, cell types and the share of wire delay
#   - endpoints below 0 and below +25 ps by unit and class of cause
#   - every failing endpoint with its start, its class of cause and its figures, as tab lines
# A unit is the first part of the endpoint's instance name (u_fetch, u_attn, ...); ports and
# cells of the top count as "top". The class of cause of a failing path is the first that holds:
#   sram      it starts or ends at an SRAM pin
#   port      it starts at an input port or ends at an output port
#   wire      wire takes 35% or more of its data delay
#   logic     otherwise: logic depth
# The report fails when the database has no timed endpoint at all.

source flow/settings.tcl
set db_file $layout_dir/placed.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
set report_file $layout_dir/reports/trial_paths.rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}
set wire_bar 0.35
set bars {0 -25 -50 -100}

read_db $db_file
read_timing
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return top
  }
  return [unit_of [get_full_name [get_property $pin instance]]]
}

proc is_sram_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [string match fakeram* [get_property [get_property $pin instance] ref_name]]
}

# Figures of one path: levels, cell types in order, cell and wire delay
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set levels 0
  set cells {}
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous prev_pin prev_arrival
      set step [expr {$arrival - $prev_arrival}]
      set same_cell 0
      if {![get_property $pin is_port] && ![get_property $prev_pin is_port]} {
        set same_cell [expr {[get_full_name [get_property $pin instance]] eq \
          [get_full_name [get_property $prev_pin instance]]}]
      }
      if {$same_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        set ref [get_property [get_property $pin instance] ref_name]
        lappend cells [regsub {_ASAP7_75t_} $ref _]
        if {![string match *DFF* $ref] && ![string match SDF* $ref]} {
          incr levels
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $levels $cells $cell_delay $wire_delay]
}

set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {[llength $path_ends] == 0} {
  error "no timed endpoint in $db_file"
}

array set count {}
array set worst {}
set units {}
set failing {}
set near {}
foreach path_end $path_ends {
  set end_pin [get_property $path_end endpoint]
  set unit [pin_unit $end_pin]
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
    foreach bar $bars {
      set count($unit,$bar) 0
    }
  }
  set slack [get_property $path_end slack]
  foreach bar $bars {
    if {$slack < $bar} {
      incr count($unit,$bar)
    }
  }
  if {![info exists worst($unit)]} {
    set worst($unit) $path_end
  }
  if {$slack < 0} {
    lappend failing $path_end
  }
  if {$slack < 25} {
    lappend near $path_end
  }
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  lassign [path_figures $path_end] levels cells cell_delay wire_delay
  set data [expr {$cell_delay + $wire_delay}]
  set share [expr {$data > 0 ? $wire_delay / $data : 0.0}]
  if {[is_sram_pin $start] || [is_sram_pin $end]} {
    set class sram
  } elseif {[get_property $start is_port] || [get_property $end is_port]} {
    set class port
  } elseif {$share >= $::wire_bar} {
    set class wire
  } else {
    set class logic
  }
  list $class $levels $share
}

set out [open $report_file w]
puts $out "# Setup at SS by unit, from [file tail $db_file] with [file tail $sdc_file]"
puts $out [expr {[info exists ::env(SPEF)] ? "# wires from [file tail $::env(SPEF)]; clocks propagated" : "# wires estimated from placement; clocks ideal"}]
puts $out ""
puts $out [format "%-10s %9s %9s %9s %9s %9s" unit endpoints "< 0" "< -25" "< -50" "< -100"]
set total 0
foreach bar $bars {
  set sum($bar) 0
}
foreach unit [lsort $units] {
  set n 0
  foreach path_end $path_ends {
    if {[pin_unit [get_property $path_end endpoint]] eq $unit} {
      incr n
    }
  }
  incr total $n
  set row [format "%-10s %9d" $unit $n]
  foreach bar $bars {
    append row [format " %9d" $count($unit,$bar)]
    incr sum($bar) $count($unit,$bar)
  }
  puts $out $row
}
set row [format "%-10s %9d" all $total]
foreach bar $bars {
  append row [format " %9d" $sum($bar)]
}
puts $out $row
puts $out ""
puts $out "Worst path of each unit"
foreach unit [lsort $units] {
  set path_end $worst($unit)
  lassign [path_figures $path_end] levels cells cell_delay wire_delay
  set data [expr {$cell_delay + $wire_delay}]
  set share [expr {$data > 0 ? 100.0 * $wire_delay / $data : 0.0}]
  puts $out [format "%-10s slack %7.1f ps  levels %2d  data %6.1f ps  wire %5.1f ps (%4.1f%%)" \
    $unit [get_property $path_end slack] $levels $data $wire_delay $share]
  puts $out "           from [get_full_name [get_property $path_end startpoint]]"
  puts $out "           to   [get_full_name [get_property $path_end endpoint]]"
  puts $out "           cells [join $cells { }]"
}
puts $out ""
puts $out "Endpoints below 0 and below +25 ps by unit and class"
array set classes {}
foreach path_end $near {
  set key "[pin_unit [get_property $path_end endpoint]] [lindex [path_class $path_end] 0]"
  if {![info exists classes($key)]} {
    set classes($key) {0 0}
  }
  lassign $classes($key) below_zero below_near
  if {[get_property $path_end slack] < 0} {
    incr below_zero
  }
  incr below_near
  set classes($key) [list $below_zero $below_near]
}
puts $out [format "%-10s %-6s %9s %9s" unit class "< 0" "< +25"]
foreach key [lsort [array names classes]] {
  lassign $key unit class
  puts $out [format "%-10s %-6s %9d %9d" $unit $class {*}$classes($key)]
}
puts $out ""
puts $out "Failing endpoints: unit, slack, class, levels, wire share, start, end"
foreach path_end $failing {
  lassign [path_class $path_end] class levels share
  puts $out [format "%s\t%.1f\t%s\t%d\t%.2f\t%s\t%s" [pin_unit [get_property $path_end endpoint]] \
    [get_property $path_end slack] $class $levels $share [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $out
puts "trial paths: [llength $path_ends] endpoints, [llength $failing] below 0, report $report_file"
