# Bad input of the SLVT recovery's electrical check: the scan enable's tree on LVT cells, as
# a recovery that took the tree's infinite slack for spare time would leave it

source flow/settings.tcl
source flow/reroute.tcl
source flow/vt_recover.tcl
read_db $layout_dir/routed.odb
read_timing
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics
read_routed_parasitics $layout_dir/checks/bad_swap.spef
set before [electrical_counts]

# Buffers and inverters of the tree, from the port down
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set tree {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    lappend tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set swapped 0
foreach inst $tree {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[regsub {_SL$} $master _L]] 0]
    incr swapped
  }
}
# The recovery leaves the tree few SLVT cells or none, too few to break a limit on LVT, so the
# bad input also takes every cell of the tree down to the smallest drive of its kind
set weakened 0
foreach inst $tree {
  set master [[$inst getMaster] getName]
  set weakest [expr {[string match BUF* $master] ? "BUFx2_ASAP7_75t_L" : "INVx1_ASAP7_75t_L"}]
  if {$master ne $weakest} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$weakest] 0]
    incr weakened
  }
}
puts "scan enable tree: [llength $tree] cells, $swapped put on LVT, $weakened at the smallest drive, violations before $before"
check_electrical $before
puts "electrical check passed the scan enable tree on LVT"
