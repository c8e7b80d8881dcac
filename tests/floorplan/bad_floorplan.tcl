# Bad placed layouts for the floorplan check: one macro flipped, one pin moved

source flow/settings.tcl
read_physical
read_def $layout_dir/placed.def

set block [ord::get_db_block]
set bad_dir $layout_dir/bad
file mkdir $bad_dir

# Bank 0 turned upside down (MX), which leaves its supply stripes and pins
# where the grid and the channel do not expect them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set bank $inst
    break
  }
}
set upright [$bank getOrient]
$bank setPlacementStatus PLACED
$bank setOrient MX
write_def $bad_dir/macro_flipped.def
$bank setOrient $upright
$bank setPlacementStatus FIRM

# One row more on top of the frozen core
set rows [$block getRows]
set top_row [lindex $rows 0]
foreach row $rows {
  if {[lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
set site [$top_row getSite]
lassign [$top_row getOrigin] row_x row_y
set extra_row [odb::dbRow_create $block extra_row $site $row_x [expr {$row_y + [$site getHeight]}] \
  [expr {[$top_row getOrient] eq "R0" ? "MX" : "R0"}] HORIZONTAL [$top_row getSiteCount] [$site getWidth]]
write_def $bad_dir/outline_grown.def
odb::dbRow_destroy $extra_row

# One fill input moved from the south centre to the north edge
set die [$block getDieArea]
set x [expr {double([$die xMin] + [$die dx] / 2) / [$block getDbUnitsPerMicron]}]
set y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name {fill_data[0]} -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
write_def $bad_dir/pin_moved.def

