# Parasitics of a routed DEF by the kit's extraction rules and the platform's via resistance

source flow/settings.tcl
set_thread_count 8
read_physical
set def_file $layout_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file

# Via resistance
# The technology LEF gives the cut layers no resistance, so without these the extractor takes
# every via as a short, which left the nets with 53% of the sign-off's resistance. These are
# the platform's per-cut values (setRC.tcl, in ohms), and V9 takes V8's value.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $layout_dir/final.spef
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
}
write_spef $spef_file
