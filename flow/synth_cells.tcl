# Synthesized cells by unit and kind, counted from the netlist that the layout starts from

source flow/settings.tcl
read_physical
read_verilog $netlist_file
# The count needs no timing, so no Liberty is read and each master would warn of that
suppress_message ORD 2011
link_design $design

set block [ord::get_db_block]
set report_file $layout_dir/reports/synth_cells.rpt
if {[info exists ::env(SYNTH_REPORT)]} {
  set report_file $::env(SYNTH_REPORT)
}

# Cell families by master
# Synthesis maps flops to DFFHQN only, so any other flop, a latch or a master
# that none of these patterns names stops the report.
proc family {master} {
  switch -regexp -- $master {
    {^(DFFHQN|SDFH)x} { return register }
    {^ICGx} { return gate }
    {^INVx} { return inverter }
    {^(FA|HA|MAJI?|XOR2|XNOR2)x} { return arithmetic }
    {^(AND[2-5]|OR[2-5]|NAND[2-5]|NOR[2-5]|AOI?[0-9]+|OAI?[0-9]+|A2O1A1|O2A1O1|BUF|HB|TIE)} { return logic }
  }
  return ""
}

set units {u_fetch u_xbar u_mac u_attn u_fuse u_ctrl}
proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> prefix] && $prefix in $::units} {
    return $prefix
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Families and register outputs
set macros 0
set register_output [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  set kind [family $master]
  if {$kind eq ""} {
    error "[$inst getName] is a $master, which has no kind"
  }
  dict set cell_family $inst $kind
  if {$kind eq "register"} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "register [$inst getName] has no QN net"
    }
    dict set register_output $net $inst
  }
}

# Inverters on register outputs
# Each is filed by what its output drives, first match in this order: a port
# of the tile, a net of another unit (the border of a kept unit), a clock
# gate's enable, an SRAM pin, register D pins alone, or logic.
set true_output [dict create]
set inverter_loads [dict create]
dict for {inst kind} $cell_family {
  if {$kind ne "inverter"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || ![dict exists $register_output $net]} {
    continue
  }
  dict set cell_family $inst register_inverter
  set output [output_net $inst]
  if {$output eq "NULL"} {
    error "inverter [$inst getName] drives nothing"
  }
  dict set true_output $output [dict get $register_output $net]

  set unit [unit_of [$inst getName]]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    set load tile_output
  } elseif {$unit ne "other" && [unit_of [$output getName]] ne $unit} {
    set load unit_border
  } else {
    set load register_d
    foreach iterm $loads {
      set load_inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$load_inst getMaster] isBlock]} {
        set load sram_pin
        break
      }
      if {[dict get $cell_family $load_inst] eq "gate" && $pin eq "ENA"} {
        set load gate_enable
        break
      }
      if {[dict get $cell_family $load_inst] ne "register" || $pin ne "D"} {
        set load logic
      }
    }
  }
  dict incr inverter_loads $load
}

# Feedback multiplexers
# A logic cell that drives a register's D pin and reads that register's QN,
# or the inverter on it, holds the register's value while its enable is off.
set feedback_masters [dict create]
dict for {inst kind} $cell_family {
  if {$kind ne "logic"} {
    continue
  }
  set output [output_net $inst]
  if {$output eq "NULL"} {
    continue
  }
  set read {}
  foreach net [input_nets $inst] {
    if {[dict exists $register_output $net]} {
      lappend read [dict get $register_output $net]
    } elseif {[dict exists $true_output $net]} {
      lappend read [dict get $true_output $net]
    }
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $read} {
      dict set cell_family $inst feedback
      dict incr feedback_masters [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
      break
    }
  }
}

# Count
# Inverters on other nets count as plain logic.
set kinds {register register_inverter gate feedback arithmetic logic}
set kind_labels {
  register registers
  register_inverter "QN inverters"
  gate "clock gates"
  feedback "feedback muxes"
  arithmetic arithmetic
  logic "other logic"
}
foreach kind $kinds {
  foreach unit [concat $units other total] {
    set count($kind,$unit) 0
  }
}
dict for {inst kind} $cell_family {
  if {$kind eq "inverter"} {
    set kind logic
  }
  incr count($kind,[unit_of [$inst getName]])
  incr count($kind,total)
}
set total 0
foreach unit [concat $units other] {
  set count(total,$unit) 0
  foreach kind $kinds {
    incr count(total,$unit) $count($kind,$unit)
  }
  incr total $count(total,$unit)
}
set count(total,total) $total
if {$total + $macros != [llength [$block getInsts]]} {
  error "$total cells and $macros macros counted of [llength [$block getInsts]] instances"
}

# Report
set report [open $report_file w]
puts $report "Synthesized cells of $netlist_file by unit and kind"
puts $report [format "%-16s%s" kind [join [lmap unit [concat $units other total] {format %9s $unit}] ""]]
foreach kind [concat $kinds total] {
  set label [expr {$kind eq "total" ? "total" : [dict get $kind_labels $kind]}]
  puts $report [format "%-16s%s" $label [join [lmap unit [concat $units other total] {format %9d $count($kind,$unit)}] ""]]
}
puts $report [format "%-16s%[expr {9 * ([llength $units] + 2)}]s%9d" macros "" $macros]
puts $report ""

puts $report "QN inverters by what they drive"
foreach load {tile_output unit_border gate_enable sram_pin register_d logic} \
    label {"tile output" "unit border" "gate enable" "SRAM pin" "register D alone" logic} {
  set number [expr {[dict exists $inverter_loads $load] ? [dict get $inverter_loads $load] : 0}]
  puts $report [format "%-20s%9d" $label $number]
}
puts $report ""

puts $report "Feedback muxes by master"
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $feedback_masters] {
  puts $report [format "%-20s%9d" $master $number]
}
close $report
puts "Synthesized cells written to $report_file"
