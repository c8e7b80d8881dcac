# The release 1.2 change on the 1.1 synthesized netlist
#
# The same cones as in the ECO on the routed database, applied to the netlist that the 1.1
# layout started from. This is the synthesized netlist of the ECO's sign-off: the final netlist
# differs from it only by what layout adds, as in 1.1.

source flow/settings.tcl
read_physical
read_verilog $::env(ECO_START_NETLIST)
link_design $design
source $::env(ECO_CONES)

proc report_line {text} {
  puts "ECO netlist: $text"
}

set eco_scan_twins 0
source flow/eco_patch.tcl

# New registers take the clock net of their synthesized flop
foreach clock $eco_clocks {
  lassign $clock name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name for the clock of $name"
  }
  [[$block findInst $name] findITerm CLK] connect $net
}

report_line "cells of the patched cones [llength $new_cells] and [llength $new_registers] registers"
report_line "cells removed [llength $removed_cells]"
write_verilog $::env(ECO_NETLIST_OUT)
