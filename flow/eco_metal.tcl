# Metal-only fix on the routed 1.3 database
#
# The patch in eco/metal_patch.tcl is mapped onto free spare cells and the version ties. No
# cell is added, moved or resized. The changed nets lose their wires and are routed again on
# the fix's layers, with every other net held as fixed special wiring, and the new wires are
# then spliced into the database's own DEF by flow/eco_splice.py.

source flow/settings.tcl
set_thread_count 8
set start_dir $::env(ECO_START_DIR)
set patch_file $::env(ECO_PATCH)
read_db $start_dir/final.odb
set report_dir $layout_dir/reports
file mkdir $report_dir

# Layers that the fix may draw on
set fix_bottom_layer M2
set fix_top_layer M5

set eco_on_spares 1
source flow/eco_spec.tcl
source $patch_file

# Changed nets lose their wires
set old_layers [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $changed_nets {
  set net [find_net $name]
  set wire [$net getWire]
  set layers {}
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    odb::dbWire_destroy $wire
  }
  dict set old_layers $name [lsort -unique $layers]
}
write_def $layout_dir/patched.def

# Scratch routing
# Every other net becomes special, with its wires as fixed special wiring, so the router can
# neither move nor rip it up, and routes only the changed nets.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal fix: $held nets held, [llength $changed_nets] nets to route"

set_routing_layers -signal $fix_bottom_layer-$fix_top_layer
global_route -allow_congestion -verbose
set drc_report $report_dir/eco_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $fix_bottom_layer -top_routing_layer $fix_top_layer \
  -output_drc $drc_report -verbose 1
write_def $layout_dir/scratch_routed.def

# Records
set record [open $layout_dir/eco_spares_used.txt w]
puts $record "# spare or tie\tmaster\tnet driven\tbeside\tdistance um"
foreach row $mapping {
  puts $record [join $row "\t"]
}
close $record
set record [open $layout_dir/eco_nets.txt w]
puts $record "# net\tpins\tlayers of the 1.3 wire"
foreach name $changed_nets {
  set net [find_net $name]
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $record "$name\t[join $pins { }]\t[join [dict get $old_layers $name] { }]"
}
close $record
