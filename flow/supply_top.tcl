# Every M9 supply strap of the tile fed from a Pad layer grid in a small top, as the accelerator feeds it

source flow/settings.tcl
set lef_file $layout_dir/views/hga_tile.lef
if {[info exists ::env(LEF)]} {
  set lef_file $::env(LEF)
}
set def_file $layout_dir/final.def
set work_dir $layout_dir/views_check/supply_top
if {[info exists ::env(WORK_DIR)]} {
  set work_dir $::env(WORK_DIR)
}
foreach file [list $lef_file $def_file] {
  if {![file readable $file]} {
    error "supply top: $file is missing"
  }
}
file mkdir $work_dir

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef_file
read_verilog tests/cases/supply_top/top.v
link_design supply_top

# Floorplan
# The tile stands alone, 10 um inside the die on every side.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set margin 10.0
set die_width [expr {$tile_width + 2 * $margin}]
set die_height [expr {$tile_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tile [$block findInst u_tile]
set origin_x [expr {round($margin * $dbu)}]
set origin_y [expr {round($margin * $dbu)}]
$tile setOrient R0
$tile setLocation $origin_x $origin_y
$tile setPlacementStatus FIRM

# Supply grid
# Pad stripes across the tile, 4 um wide and each net every 20 um (the Pad spacing rule asks
# 2 um), and a via from each to every strap of its net that it crosses.
add_global_connection -net VDD -inst_pattern u_tile -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_tile -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins Pad
add_pdn_stripe -grid top -layer Pad -width 4.0 -spacing 6.0 -pitch 20.0 -offset 5.0
define_pdn_grid -macro -name tile -instances u_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M9 Pad}

set failed_vias $work_dir/failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
check_power_grid -net VDD -error_file $work_dir/VDD.rpt
check_power_grid -net VSS -error_file $work_dir/VSS.rpt
write_def $work_dir/supply_top.def

set passed 0
set failed 0
proc judge {item ok detail} {
  if {$ok} {
    puts "PASS $item: $detail"
    incr ::passed
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {max($ax0, $bx0) < min($ax1, $bx1) && max($ay0, $by0) < min($ay1, $by1)}
}

proc inside {inner outer} {
  lassign $inner ax0 ay0 ax1 ay1
  lassign $outer bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

set failed_count 0
if {[file exists $failed_vias]} {
  set report [open $failed_vias]
  set failed_count [llength [lsearch -all [split [read $report] \n] *?*]]
  close $report
}

# Straps of the layout
# The M9 stripes of the tile's own supply nets in the final DEF, in the tile's coordinates.
set layout_straps {}
set def_in [open $def_file]
set def_units 0
set in_special 0
set net ""
while {[gets $def_in line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[string match "SPECIALNETS *" $line]} {
    set in_special 1
    continue
  }
  if {!$in_special} {
    continue
  }
  if {[string match "END SPECIALNETS*" $line]} {
    break
  }
  regexp {^\s*- (\S+) } $line -> net
  if {![regexp {(?:ROUTED|NEW) M9 } $line]} {
    continue
  }
  if {![regexp {M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line -> wire x0 y0 x1 y1]} {
    error "supply top: unread M9 wire in $def_file: $line"
  }
  if {$x1 eq "*"} {
    set x1 $x0
  }
  if {$y1 eq "*"} {
    set y1 $y0
  }
  if {$x0 != $x1} {
    error "supply top: M9 wire of $net in $def_file is not vertical: $line"
  }
  set scale [expr {double($dbu) / $def_units}]
  set half [expr {$wire / 2.0}]
  dict lappend layout_straps $net [list [expr {round(($x0 - $half) * $scale)}] [expr {round(min($y0, $y1) * $scale)}] \
    [expr {round(($x0 + $half) * $scale)}] [expr {round(max($y0, $y1) * $scale)}]]
}
close $def_in
if {$def_units == 0 || [dict size $layout_straps] == 0} {
  error "supply top: no M9 straps in $def_file"
}

# Pins and obstructions of the abstract
set m9_obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M9"} {
    lappend m9_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Vias of the grid on M9, moved into the tile's coordinates
set via_count 0
foreach name {VDD VSS} {
  set landings($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M9"} {
          lappend landings($name) [list [expr {$via_x + [$shape xMin] - $origin_x}] [expr {$via_y + [$shape yMin] - $origin_y}] \
            [expr {$via_x + [$shape xMax] - $origin_x}] [expr {$via_y + [$shape yMax] - $origin_y}]]
          incr via_count
        }
      }
    }
  }
}
judge grid [expr {$via_count > 0 && $failed_count == 0}] \
  "$via_count vias from Pad to M9, $failed_count failed, VDD and VSS connected by check_power_grid"

# Straps reached
# A strap is reached when the abstract has a pin of its net over it and at least one via lands
# on that pin clear of every M9 obstruction.
foreach name {VDD VSS} {
  set pins {}
  set mterm [$master findMTerm $name]
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M9"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set straps [expr {[dict exists $layout_straps $name] ? [dict get $layout_straps $name] : {}}]
  set reached 0
  set without_pin {}
  set unfed {}
  set blocked 0
  set counts {}
  foreach strap [lsort -integer -index 0 $straps] {
    set strap_x [format %.3f [expr {[lindex $strap 0] / double($dbu)}]]
    set pin ""
    foreach candidate $pins {
      if {[inside $strap $candidate]} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      lappend without_pin $strap_x
      continue
    }
    set clear 0
    foreach landing $landings($name) {
      if {![inside $landing $pin]} {
        continue
      }
      set covered 0
      foreach obstruction $m9_obstructions {
        if {[overlap $landing $obstruction]} {
          set covered 1
        }
      }
      if {$covered} {
        incr blocked
      } else {
        incr clear
      }
    }
    if {$clear > 0} {
      incr reached
      lappend counts $clear
    } else {
      lappend unfed $strap_x
    }
  }
  set detail "$reached of [llength $straps] straps of the layout reached"
  if {$counts ne {}} {
    set fewest [tcl::mathfunc::min {*}$counts]
    set most [tcl::mathfunc::max {*}$counts]
    append detail ", [expr {$fewest == $most ? $most : "$fewest to $most"}] vias each"
  }
  if {$without_pin ne {}} {
    append detail ", [llength $without_pin] without a pin in the abstract (first at x [lindex $without_pin 0] um)"
  }
  if {$blocked > 0} {
    append detail ", $blocked vias under the M9 obstruction"
  }
  if {$unfed ne {}} {
    append detail ", first strap not reached at x [lindex $unfed 0] um"
  }
  judge $name [expr {[llength $straps] > 0 && $reached == [llength $straps] && $blocked == 0}] $detail
}

puts "supply top: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
