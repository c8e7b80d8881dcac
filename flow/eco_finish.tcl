# Final database and netlist of the metal fix, from the spliced DEF

source flow/settings.tcl
set_thread_count 8
read_physical
read_def $layout_dir/final.def
set report_dir $layout_dir/reports

# Antennas on the routed wires
check_antennas -report_file $report_dir/eco_antenna.rpt

# Wire of the changed nets, by layer
set changed {}
set record [open $layout_dir/eco_nets.txt]
foreach line [split [read $record] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    set net [[ord::get_db_block] findNet [lindex [split $line "\t"] 0]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend changed [get_nets [$net getName]]
    }
  }
}
close $record
report_wire_length -net $changed -detailed_route -verbose -file $report_dir/eco_wires.rpt

write_db $layout_dir/final.odb
set physical_only {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_only ${name}_ASAP7_75t_$vt
  }
}
lappend physical_only $tap_master
write_verilog -remove_cells $physical_only $layout_dir/final.v
