# Final database and netlist of the metal fix, from the spliced DEF

source flow/settings.tcl
set_thread_count 8
read_physical
read_def $layout_dir/final.def
set report_dir $layout_dir/reports

# Antennas on the routed wires
check_antennas -report_file $report_dir/eco_antenna.rpt

write_db $layout_dir/final.odb
set physical_only {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_only ${name}_ASAP7_75t_$vt
  }
}
lappend physical_only $tap_master
write_verilog -remove_cells $physical_only $layout_dir/final.v
