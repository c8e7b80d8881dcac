# Layout picture from a DEF

source flow/settings.tcl
read_physical
set def_file $layout_dir/placed.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file

# The supply mesh would hide the cells, so its wires are dropped from this
# session before drawing; the DEF itself is not touched.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set image_file $layout_dir/layout.png
if {[info exists ::env(IMAGE)]} {
  set image_file $::env(IMAGE)
}
set image_width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}
save_image -width $image_width $image_file
