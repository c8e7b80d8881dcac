# Congestion picture of the global route

source flow/settings.tcl
set_thread_count 8
read_physical
set def_file $layout_dir/global_route.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file

# The router's own global routes cannot be read back into a drawing session,
# so the same placement is routed again here with the settings of route.tcl
# to fill the heat map.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} {M2 0 M3 0.25 M4 0 M5-M7 0} {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -congestion_iterations 30

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set image_file $layout_dir/congestion.png
if {[info exists ::env(IMAGE)]} {
  set image_file $::env(IMAGE)
}
save_image -width 2400 -display_option {"Heat Maps/Routing Congestion" true} $image_file
