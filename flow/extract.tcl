# Parasitics of a routed DEF by the kit's extraction rules and the platform's via resistance

source flow/settings.tcl
set_thread_count 8
read_physical
set def_file $layout_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file

set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $layout_dir/final.spef
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
}
write_spef $spef_file
