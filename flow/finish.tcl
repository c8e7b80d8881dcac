# hga_tile fill and final views

source flow/settings.tcl
set_thread_count 8
read_db $layout_dir/routed.odb

# Fill
# The platform's fillers and decaps, in both Vt flavours because a gap
# between SLVT cells must be filled with SLVT to keep the implant whole.
# Every gap in every row is closed, so that the wells and rails run unbroken
# to the taps.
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

# Rows left with a gap
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cells_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $cells_at [$box yMin]]} {
    foreach span [dict get $cells_at [$box yMin]] {
      lassign $span left right
      set covered [expr {$covered + max(0, min($right, [$box xMax]) - max($left, [$box xMin]))}]
    }
  }
  if {[$box dx] - $covered >= $site_width} {
    incr row_gaps
  }
}
if {$row_gaps > 0} {
  error "$row_gaps rows still have a gap after fill"
}

# Final views
# The netlist leaves out the cells that carry no logic.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
set physical_only [concat $fill_masters $tap_master]
write_verilog -remove_cells $physical_only $layout_dir/final.v
