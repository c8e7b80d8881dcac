# Placed cells by class, and hold buffers by the paths they serve

source flow/settings.tcl
set_thread_count 4
read_physical
set def_file $layout_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set report_file $layout_dir/reports/cell_classes.rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}

# Cell classes
# The flow names what it adds: hold* by hold repair, rebuffer*, split*,
# load_slew* and remap* by timing and electrical repair, input* and output*
# at the ports, clkbuf*, clkload*, *_clk_buffer and cfg_clk_delay* in the
# clock trees. Everything else came from synthesis.
proc cell_class {name master} {
  switch -glob -- $name {
    FILLER_* { return fill }
    TAP_* - PHY_EDGE_* { return tap }
    hold* { return hold }
    clkbuf* - clkload* - *_clk_buffer* - cfg_clk_delay* { return clock }
    rebuffer* - split* - load_slew* - remap* - repair* - gain* - wire* - max_length* { return repair }
    input* - output* { return port }
  }
  if {[$master isBlock]} {
    return macro
  }
  return logic
}

set classes {logic tap clock hold repair port macro fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set dbu [$block getDbUnitsPerMicron]
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class [$inst getName] $master]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {$class eq "hold"} {
    lappend hold_buffers $inst
  }
}
set placed 0
foreach class {logic clock hold repair port} {
  incr placed $count($class)
}

set report [open $report_file w]
puts $report "Cells of $def_file by class"
puts $report [format "%-8s %8s %10s %7s" class cells "area um2" share]
foreach class $classes {
  set share [expr {$class in {logic clock hold repair port} ? [format "%6.1f%%" [expr {100.0 * $count($class) / $placed}]] : ""}]
  puts $report [format "%-8s %8d %10.1f %7s" $class $count($class) $area($class) $share]
}
puts $report [format "%-8s %8d   (logic, clock, hold, repair and port cells; taps, fill and macros apart)" placed $placed]
puts $report ""

# Hold buffers by the path they serve
# A hold buffer sits on a string of buffers between a driver and the pins it
# delays. Each is put down to that string's origin and far end: an SRAM pin,
# an output, an input port, a path between the two clocks, or a path between
# registers of one clock by the register pin it ends on.
proc port_group {name} {
  regsub {[\[_].*$} $name {} prefix
  return $prefix
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Driver at the start of the buffer string, as a port name or an instance pin
proc string_origin {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return [list none ""]
      }
      return [list port [[lindex $bterms 0] getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
  }
}

# Pins at the far end of the buffer string
proc string_ends {inst} {
  set ends {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending $load
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

set cfg_registers [dict create]
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_registers [get_full_name $cell] 1
}
proc register_clock {inst} {
  if {[dict exists $::cfg_registers [string map {\\ {}} [$inst getName]]]} {
    return cfg_clk
  }
  return core_clk
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *DFF* $name] || [string match SDF* $name]}
}

set served [dict create]
foreach inst $hold_buffers {
  lassign [string_origin $inst] origin_kind origin
  set ends [string_ends $inst]
  set group ""
  foreach end $ends {
    lassign $end end_kind end_object
    if {$end_kind eq "port"} {
      set group "output [port_group $end_object]"
      break
    }
    set end_inst [$end_object getInst]
    if {[[$end_inst getMaster] isBlock]} {
      set group "SRAM [$end_inst getName]"
      break
    }
  }
  if {$group eq ""} {
    if {$origin_kind eq "port"} {
      set group "input [port_group $origin]"
    } elseif {$origin_kind eq "none" || [llength $ends] == 0} {
      set group "unconnected"
    } else {
      set origin_inst [$origin getInst]
      set end_iterm [lindex [lindex $ends 0] 1]
      set end_inst [$end_iterm getInst]
      if {![is_register $origin_inst]} {
        set group "from logic ([[$origin_inst getMaster] getName])"
      } elseif {![is_register $end_inst]} {
        set group "[register_clock $origin_inst] register to logic"
      } elseif {[register_clock $origin_inst] ne [register_clock $end_inst]} {
        set group "[register_clock $origin_inst] to [register_clock $end_inst]"
      } else {
        set group "[register_clock $end_inst] registers, pin [[$end_iterm getMTerm] getName]"
      }
    }
  }
  dict incr served $group
}

puts $report "Hold buffers by the far end or origin of their buffer string"
puts $report [format "%-40s %7s" group buffers]
foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing $served] {
  puts $report [format "%-40s %7d" $group $number]
}
close $report
puts "Cell classes written to $report_file"
