# The metal fix's change on the 1.3 synthesized netlist
#
# The same patch adds a new cell of each spare's type, so that the sign-off compares the fixed
# database's netlist with a synthesized netlist that has the change.

source flow/settings.tcl
read_physical
read_verilog $netlist_file
link_design $design

set eco_on_spares 0
source flow/eco_spec.tcl
source $::env(ECO_PATCH)

file mkdir [file dirname $::env(ECO_NETLIST_OUT)]
write_verilog $::env(ECO_NETLIST_OUT)
puts "metal fix on the netlist: [llength $mapping] changes, [llength $changed_nets] nets"
