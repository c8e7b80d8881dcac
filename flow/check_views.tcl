# Abstract LEF of the hand-off views, read with the kit's technology LEF

source flow/settings.tcl
set lef_file $layout_dir/views/hga_tile.lef
if {[info exists ::env(LEF)]} {
  set lef_file $::env(LEF)
}
if {![file readable $lef_file]} {
  error "views check: $lef_file is missing"
}
read_physical
read_lef $lef_file

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "views check: $lef_file has no macro $design"
}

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

proc um {value} {
  expr {double($value) / $::dbu}
}

# Outline
# The frozen core of whole rows and sites, with the floorplan's margins around it.
set site ""
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
if {$site eq ""} {
  error "views check: no site $site_name in the cell LEF"
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {round($target_aspect * $margin_y / double($site_width)) * $site_width}]
set core [list $margin_x $margin_y [expr {$margin_x + $frozen_core_sites * $site_width}] \
  [expr {$margin_y + $frozen_core_rows * $row_height}]]
set die_width [expr {[lindex $core 2] + $margin_x}]
set die_height [expr {[lindex $core 3] + $margin_y}]
set width [$master getWidth]
set height [$master getHeight]
judge size [expr {$width == $die_width && $height == $die_height}] \
  [format "%.3f x %.3f um, frozen die %.3f x %.3f um" [um $width] [um $height] [um $die_width] [um $die_height]]
judge class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"

# Ports
# Names and widths from the tile interface, and the edge that the floorplan gives each.
# A south or north pin lies in the centre third of its edge.
set expected {
  core_clk 1 south_centre      core_rst_n 1 west           cfg_clk 1 west
  cfg_rst_n 1 west             fill_valid 1 south_centre   fill_ready 1 south_centre
  fill_first 1 south_centre    fill_restart 1 south_centre fill_data 256 south_centre
  task_valid 1 south_centre    task_ready 1 south_centre   task_data 64 south_centre
  res_valid 1 north_centre     res_ready 1 north_centre    res_data 256 north_centre
  axil_awvalid 1 west          axil_awready 1 west         axil_awaddr 12 west
  axil_wvalid 1 west           axil_wready 1 west          axil_wdata 32 west
  axil_wstrb 4 west            axil_bvalid 1 west          axil_bready 1 west
  axil_bresp 2 west            axil_arvalid 1 west         axil_arready 1 west
  axil_araddr 12 west          axil_rvalid 1 west          axil_rready 1 west
  axil_rdata 32 west           axil_rresp 2 west           scan_en 1 west
  scan_in 9 west               scan_out 9 west
}
set wanted {}
foreach {port bits edge} $expected {
  if {$bits == 1} {
    dict set wanted $port $edge
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      dict set wanted "$port\[$bit\]" $edge
    }
  }
}

set third [expr {$width / 3.0}]
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set found {}
set misplaced {}
set high {}
set unknown {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  if {![dict exists $wanted $name]} {
    lappend unknown $name
    continue
  }
  dict set found $name 1
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $top_signal_level} {
        lappend high $name
      }
    }
  }
  if {$boxes eq {}} {
    lappend misplaced "$name has no shape"
    continue
  }
  set sides {}
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[$box xMin] <= 0} {
      set side west
    } elseif {[$box xMax] >= $width} {
      set side east
    } elseif {[$box yMin] <= 0} {
      set side south
    } elseif {[$box yMax] >= $height} {
      set side north
    } else {
      set side inside
    }
    if {$side in {south north} && $x >= $third && $x <= $width - $third} {
      append side _centre
    }
    if {$side ni $sides} {
      lappend sides $side
    }
  }
  if {$sides ne [list [dict get $wanted $name]]} {
    lappend misplaced "$name on [join $sides {, }], wanted [dict get $wanted $name]"
  }
}
set absent {}
foreach name [dict keys $wanted] {
  if {![dict exists $found $name]} {
    lappend absent $name
  }
}
judge ports [expr {[llength $absent] == 0 && [llength $unknown] == 0}] \
  [format "%d of %d signal pins%s%s" [dict size $found] [dict size $wanted] \
    [expr {[llength $absent] ? ", missing [lrange $absent 0 4]" : ""}] \
    [expr {[llength $unknown] ? ", not in the interface [lrange $unknown 0 4]" : ""}]]
judge pin_edges [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, first [lindex $misplaced 0]" \
    : "every pin on its edge (fill_*, task_*, core_clk south centre; res_* north centre; the rest west)"}]
judge pin_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "[llength $high] shapes off M1 to M7, first on [lindex $high 0]" \
    : "signal pins on M1 to M7"}]

# Supply pins
# VDD and VSS are the M9 straps and nothing else.
foreach {name type} {VDD POWER VSS GROUND} {
  set straps 0
  set other {}
  if {[dict exists $supplies $name] && [[dict get $supplies $name] getSigType] eq $type} {
    foreach mpin [[dict get $supplies $name] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M9"} {
          incr straps
        } else {
          lappend other [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        }
      }
    }
  }
  judge supply_$name [expr {$straps > 0 && [llength $other] == 0}] \
    [expr {$straps ? "$straps M9 straps[expr {[llength $other] ? ", also on [lsort -unique $other]" : ""}]" \
      : "no $type pin on M9"}]
}

# Obstructions
# Over the outline, M1 to M8 must be covered whole. The covered area is counted on the grid of
# the rectangles' own edges.
proc covered_area {boxes area} {
  lassign $area x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  set clipped {}
  foreach box $boxes {
    set bx0 [expr {max($x0, [lindex $box 0])}]
    set by0 [expr {max($y0, [lindex $box 1])}]
    set bx1 [expr {min($x1, [lindex $box 2])}]
    set by1 [expr {min($y1, [lindex $box 3])}]
    if {$bx0 < $bx1 && $by0 < $by1} {
      lappend clipped [list $bx0 $by0 $bx1 $by1]
      lappend xs $bx0 $bx1
      lappend ys $by0 $by1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set covered 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        if {$cx > [lindex $box 0] && $cx < [lindex $box 2] && $cy > [lindex $box 1] && $cy < [lindex $box 3]} {
          set covered [expr {$covered + ([lindex $xs $i+1] - [lindex $xs $i]) * wide([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $covered
}

set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set outline [list 0 0 $width $height]
set outline_area [expr {wide($width) * $height}]
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set covered [covered_area $boxes $outline]
  if {$covered < $outline_area} {
    lappend open [format "%s %.1f%%" $layer [expr {100.0 * $covered / $outline_area}]]
  }
}
judge obstructions [expr {[llength $open] == 0}] \
  [expr {[llength $open] ? "outline not covered on [join $open {, }]" \
    : "M1 to M8 covered over the outline; also obstructed: [lsort [lsearch -all -inline -not -regexp [dict keys $obstructions] {^M[1-9]$}]]"}]

# M9 around the straps
# The accelerator feeds every strap from the Pad layer along its length, so no M9 obstruction
# may lie on a strap. The rest of the outline stays obstructed on M9.
set m9_obstructions [expr {[dict exists $obstructions M9] ? [dict get $obstructions M9] : {}}]
set strap_boxes {}
set covered_straps {}
foreach name [lsort [dict keys $supplies]] {
  foreach mpin [[dict get $supplies $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} {
        continue
      }
      set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend strap_boxes $strap
      if {[covered_area $m9_obstructions $strap] > 0} {
        lappend covered_straps [list [um [$box xMin]] $name]
      }
    }
  }
}
set covered_straps [lsort -real -index 0 $covered_straps]
set m9_covered [covered_area [concat $m9_obstructions $strap_boxes] $outline]
set m9_open [expr {($outline_area - $m9_covered) / double($dbu) / $dbu}]
judge m9_straps [expr {[llength $strap_boxes] > 0 && [llength $covered_straps] == 0 && $m9_open == 0}] \
  [expr {[llength $covered_straps] ? "[llength $covered_straps] of [llength $strap_boxes] straps under the M9 obstruction, first [lindex $covered_straps 0 1] at x [format %.3f [lindex $covered_straps 0 0]] um" \
    : $m9_open > 0 ? [format "M9 open over %.3f um2 beside the straps" $m9_open] \
    : "[llength $strap_boxes] straps open on M9, the rest of the outline obstructed"}]

puts "views check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
