# Hand-off constraints of one mode at one corner, in plain SDC

source flow/settings.tcl
source flow/view_libs.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set mode_sdc constraints/$mode.sdc
set views_dir $layout_dir/views
set work_dir $layout_dir/handoff
file mkdir $views_dir $work_dir

read_physical
read_def $layout_dir/final.def
foreach lib [view_lib_files $corner] {
  read_liberty $lib
}
read_spef $layout_dir/final.spef
set ::clock_tree_built 1
read_sdc $mode_sdc

# Constraints as the timer holds them
set raw_sdc $work_dir/${mode}_${corner}.sdc
write_sdc -digits 4 $raw_sdc
set raw_in [open $raw_sdc]
set raw_text [string map [list "\\\n" " "] [read $raw_in]]
close $raw_in

# Reference pins
# The project's port delays count from a register's clock pin near the mean arrival, which
# only this layout has. OpenSTA adds that pin's late clock arrival to a -max delay and its
# early one to a -min delay, so each becomes a number against the clock at the port. An input
# delay grows by the arrival and an output delay shrinks by it.
proc pin_arrival {name side} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "handoff: reference pin $name not found"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "handoff: reference pin $name has no clock arrival ($arrival)"
  }
  return $arrival
}

set resolved {}
set references {}
foreach line [split $raw_text \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> command direction value options pin_name ports]} {
    lappend resolved $line
    continue
  }
  if {[string match "*-clock_fall*" $options]} {
    error "handoff: a delay against a falling clock edge with a reference pin is not handled: $line"
  }
  set sides {}
  if {[string match "*-max*" $options]} {
    lappend sides max
  }
  if {[string match "*-min*" $options]} {
    lappend sides min
  }
  if {$sides eq {}} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [pin_arrival $pin_name $side]
    dict set references $pin_name $side $arrival
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set number [format %.4f [expr {$value + $sign * $arrival}]]
    set side_options [string trim [regsub -all { -(min|max)\M} $options ""]]
    lappend resolved "$command $number $side_options -$side $ports"
  }
}

# Clearer forms for other tools
# A bare clock name after set_clock_uncertainty could be read as the port of the same name.
# Uncertainty between two clocks that is equal on every pair of edges goes on one line.
set plain {}
set crossings {}
foreach line $resolved {
  regsub -all { {2,}} $line " " line
  regsub {^(set_clock_uncertainty -(setup|hold) \S+) (\w+)$} $line {\1 [get_clocks {\3}]} line
  regsub {^set_timing_derate -(early|late) (\S+)$} $line {set_timing_derate -\1 -cell_delay -net_delay \2} line
  if {[regexp {^set_clock_uncertainty -(?:rise|fall)_from (\S+ \S+) -(?:rise|fall)_to (\S+ \S+) -(setup|hold) (\S+)$} \
      $line -> from to type value]} {
    set crossing "set_clock_uncertainty -from $from -to $to -$type $value"
    dict incr crossings $crossing
    if {[dict get $crossings $crossing] == 1} {
      lappend plain $crossing
    }
    continue
  }
  lappend plain $line
}
dict for {crossing edges} $crossings {
  if {$edges != 4} {
    error "handoff: uncertainty between clocks differs by edge, which is not handled: $crossing"
  }
}

# Ports that share a constraint go on one line, a whole bus as NAME[*]
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}
set groups {}
foreach line $plain {
  if {[regexp {^(.*) \[get_ports \{([^\}]*)\}\]$} $line -> head port]} {
    dict lappend groups $head $port
  } else {
    dict set groups $line {}
  }
}

proc port_patterns {ports} {
  set count {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
      dict incr count $bus
    }
  }
  set patterns {}
  set done {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus] && [dict get $count $bus] == [dict get $::bus_width $bus]} {
      if {![dict exists $done $bus]} {
        lappend patterns "$bus\[*\]"
        dict set done $bus 1
      }
    } else {
      lappend patterns $port
    }
  }
  return $patterns
}

# Handoff file
set handoff_sdc $views_dir/hga_tile_${mode}_${corner}.sdc
set out [open $handoff_sdc w]
puts $out "# hga_tile hand-off constraints, $mode mode, $corner corner (ps, fF)"
puts $out "# Written by flow/handoff_sdc.tcl from $mode_sdc and the final layout. Do not edit."
puts $out "#"
puts $out "# Port delays count from the ideal clock edge at the clock port. They include the clock"
puts $out "# arrival at the register nearest the tile's mean arrival at this corner:"
dict for {pin_name sides} $references {
  set arrivals {}
  foreach {side word} {max late min early} {
    if {[dict exists $sides $side]} {
      lappend arrivals [format "%.1f ps %s" [dict get $sides $side] $word]
    }
  }
  puts $out "#   $pin_name: [join $arrivals {, }]"
}
puts $out ""
dict for {head ports} $groups {
  if {$ports eq {}} {
    puts $out $head
    continue
  }
  set patterns [port_patterns $ports]
  set text "$head \[get_ports \{"
  set width [string length $text]
  set first 1
  foreach pattern $patterns {
    if {!$first && $width + [string length $pattern] > 100} {
      append text " \\\n    "
      set width 4
    } elseif {!$first} {
      append text " "
      incr width
    }
    append text $pattern
    incr width [string length $pattern]
    set first 0
  }
  puts $out "$text\}\]"
}
close $out

dict for {pin_name sides} $references {
  puts "handoff: $mode $corner reference $pin_name, arrival $sides"
}
puts "handoff: wrote $handoff_sdc"
