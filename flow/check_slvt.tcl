# SLVT share of the standard cells in a placed or routed DEF, held to the specification's 28%

source flow/settings.tcl
read_physical
set def_file $layout_dir/placed.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file
set limit 28.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}

# Macros, taps, fillers and decaps are not counted: they have no signal pins or are blocks.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  incr cells
  set unit other
  regexp {^(u_[A-Za-z0-9_]+)[.]} [$inst getName] -> unit
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_slvt($unit) 0
  }
  incr unit_cells($unit)
  if {[string match *_SL [$master getName]]} {
    incr slvt
    incr unit_slvt($unit)
  }
}

# By unit
# Flow buffers, ties and the top's own cells count as other.
puts [format "%-12s %8s %8s %8s" unit cells SLVT share]
foreach unit [lsort [array names unit_cells]] {
  puts [format "%-12s %8d %8d %7.2f%%" $unit $unit_cells($unit) $unit_slvt($unit) \
    [expr {100.0 * $unit_slvt($unit) / $unit_cells($unit)}]]
}

if {$cells == 0} {
  puts "FAIL slvt_share: no standard cells in $def_file"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %d of %d cells are SLVT, %.2f%% (limit %.1f%%)" $verdict $slvt $cells $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
