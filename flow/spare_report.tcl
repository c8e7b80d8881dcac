# Spare cells of a placed or routed DEF: count by type and by unit region, ties and open
# outputs, and the nearest free-running core_clk leaf of each spare flop

source flow/settings.tcl
read_physical
set def_file $layout_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $layout_dir/reports/spares.rpt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}

# Spares and their clusters
# A spare is named spare_<cluster>_<type>_<index>, and its cluster names the unit region.
set faults {}
set spares {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_[a-z_]+?[0-9]+_tie_[0-9]+$} $name]} {
    lappend ties $inst
  } elseif {[regexp {^spare_([a-z_]+?)[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> region type]} {
    lappend spares [list $inst $region [[$inst getMaster] getName]]
  } elseif {[string match spare_* $name]} {
    lappend faults "$name: name outside the spare scheme"
  }
}
if {[llength $spares] == 0} {
  lappend faults "no spare cell in $def_file"
}

# Spares that a metal fix has taken, from its record
set used [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set record [open $::env(SPARES_USED)]
  foreach line [split [read $record] "\n"] {
    if {[string match spare_* $line]} {
      dict set used [lindex [split $line "\t"] 0] [lindex [split $line "\t"] 2]
    }
  }
  close $record
  if {[info exists ::env(SPARES_EXPECTED)] && [dict size $used] != $::env(SPARES_EXPECTED)} {
    lappend faults "the fix used [dict size $used] spares, not the $::env(SPARES_EXPECTED) of its plan"
  }
}

# Used spares
# Each drives logic from its output, and no input is left on a spare tie.
set used_lines {}
set unused {}
foreach item $spares {
  set inst [lindex $item 0]
  if {![dict exists $used [$inst getName]]} {
    lappend unused $item
    continue
  }
  set inputs {}
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend faults "used spare output $pin drives nothing"
      } else {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set output_net [$net getName]
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        lappend faults "used spare input $pin has no driver"
      } elseif {[string match spare_*_tie_* [[$driver getInst] getName]]} {
        lappend faults "used spare input $pin is still tied"
      } else {
        lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
  }
  if {$loads > 0} {
    lappend used_lines [format "%-24s %-22s %-24s %5d  %s" [$inst getName] [lindex $item 2] $output_net $loads [join $inputs " "]]
  }
}
dict for {name net} $used {
  if {[lsearch -exact [lmap item $spares {[lindex $item 0] getName}] $name] < 0} {
    lappend faults "the fix's record names $name, which is no spare"
  }
}

# Ties and open outputs
# Every input pin of a spare is on a net that a spare tie drives and that only spares read,
# and no output pin of a spare drives anything.
foreach item $unused {
  set inst [lindex $item 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "$pin is not tied"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_*_tie_* [[$driver getInst] getName]]} {
      lappend faults "$pin is on [$net getName], which no spare tie drives"
    }
  }
}
foreach tie $ties {
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$tie getName] drives nothing"
      continue
    }
    foreach load [$net getITerms] {
      if {![string match spare_* [[$load getInst] getName]]} {
        lappend faults "[$net getName] also reaches [[$load getInst] getName]"
      }
    }
  }
}

# Map version ties
# Each bit's tie drives the read logic, and a tie of the other value with its output open
# stands within reach of it.
source flow/version_bits.tcl
set version_lines {}
if {[catch {version_ties $block} version_map]} {
  lappend faults "map version: $version_map"
  set version_map {}
}
set version_value 0
dict for {bit tie} $version_map {
  set high [string match TIEHI* [[$tie getMaster] getName]]
  set version_value [expr {$version_value | ($high << $bit)}]
  lassign [$tie getLocation] tie_x tie_y
  if {[catch {version_partner $block $tie} partner]} {
    lappend faults "map version bit $bit has no tie of the other value: $partner"
    continue
  }
  if {[string match TIEHI* [[$partner getMaster] getName]] == $high} {
    lappend faults "map version bit $bit: [$partner getName] has the same value"
  }
  set partner_net [[version_tie_output $partner] getNet]
  if {$partner_net ne "NULL" && [llength [$partner_net getITerms]] > 1} {
    lappend faults "[$partner getName] drives [$partner_net getName]"
  }
  lassign [$partner getLocation] partner_x partner_y
  set distance [expr {double(abs($tie_x - $partner_x) + abs($tie_y - $partner_y)) / $dbu}]
  if {$distance > 5.0} {
    lappend faults "[$partner getName] stands $distance um from the tie of bit $bit"
  }
  lappend version_lines [format "ID\[%2d\]  %-26s %-20s %-26s %-20s %6.1f" [expr {$bit + 8}] \
    [$tie getName] [[$tie getMaster] getName] [$partner getName] [[$partner getMaster] getName] $distance]
}

# Free-running leaves
# A leaf net drives register clock pins and reaches its clock port through buffers and
# inverters only, with no clock gate ahead of it. The port is returned, or nothing.
proc free_running {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves [dict create core_clk {} cfg_clk {}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
        && ![string match spare_* [[$iterm getInst] getName]]} {
      set clocks_registers 1
      break
    }
  }
  if {!$clocks_registers} {
    continue
  }
  set clock [free_running $net]
  set driver [$net getFirstOutput]
  if {[dict exists $leaves $clock] && $driver ne "NULL"} {
    dict lappend leaves $clock [list $net {*}[[$driver getInst] getLocation]]
  }
}

# The sign-off's goal on function cells takes the spares and their ties off the placed cells
if {[info exists ::env(SPARE_TOTAL)] && [llength $spares] + [llength $ties] != $::env(SPARE_TOTAL)} {
  lappend faults "[llength $spares] spares and [llength $ties] ties, not the $::env(SPARE_TOTAL) of the sign-off's goal"
}

# Report
set counts [dict create]
set regions [dict create]
set flops {}
foreach item $spares {
  lassign $item inst region master
  dict incr counts $master
  dict incr regions $region
  if {[string match SDFH* $master]} {
    lappend flops $inst
  }
}
set report [open $report_file w]
puts $report "Spare cells of $def_file: [llength $spares] cells and [llength $ties] ties"
puts $report ""
puts $report [format "%-26s %6s" type cells]
foreach master [lsort [dict keys $counts]] {
  puts $report [format "%-26s %6d" $master [dict get $counts $master]]
}
puts $report ""
puts $report [format "%-26s %6s" "unit region" cells]
foreach region [lsort [dict keys $regions]] {
  puts $report [format "%-26s %6d" $region [dict get $regions $region]]
}
if {[info exists ::env(SPARES_USED)]} {
  puts $report ""
  puts $report "Spares used by the fix, $::env(SPARES_USED): [llength $used_lines] of [llength $spares]"
  puts $report [format "%-24s %-22s %-24s %5s  %s" spare cell "net driven" loads inputs]
  foreach line [lsort $used_lines] {
    puts $report $line
  }
  set left [dict create]
  foreach item $unused {
    dict incr left [lindex $item 2]
  }
  puts $report ""
  puts $report [format "%-26s %6s" "left, tied and open" cells]
  foreach master [lsort [dict keys $left]] {
    puts $report [format "%-26s %6d" $master [dict get $left $master]]
  }
}
if {[info exists ::env(VERSION)] && $version_value != $::env(VERSION)} {
  lappend faults [format "map version 0x%02X from the ties, not %s" $version_value $::env(VERSION)]
}
puts $report ""
puts $report [format "Map version 0x%02X from its tie cells" $version_value]
puts $report [format "%-7s %-26s %-20s %-26s %-20s %6s" bit "driving tie" "cell" "open tie" "cell" "um"]
foreach line [lsort $version_lines] {
  puts $report $line
}
puts $report ""
set farthest 0.0
puts $report [format "%-34s %-28s %8s  %-28s %8s" "spare flop" "nearest core_clk leaf" "um" "nearest cfg_clk leaf" "um"]
foreach flop $flops {
  lassign [$flop getLocation] x y
  set line [format "%-34s" [$flop getName]]
  foreach clock {core_clk cfg_clk} {
    if {[llength [dict get $leaves $clock]] == 0} {
      lappend faults "no free-running $clock leaf found"
      continue
    }
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [$net getName]
      }
    }
    if {$clock eq "core_clk"} {
      set farthest [expr {max($farthest, $best_distance)}]
    }
    append line [format " %-28s %8.1f " $best $best_distance]
  }
  puts $report $line
}
puts $report ""
puts $report [format "farthest spare flop from a free-running core_clk leaf driver: %.1f um" $farthest]
foreach fault $faults {
  puts $report "FAIL $fault"
}
close $report
if {[llength $faults]} {
  puts "FAIL spares: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "PASS spares: [llength $spares] cells and [llength $ties] ties, [llength $used_lines] used by a fix, the rest with inputs tied and outputs open"
