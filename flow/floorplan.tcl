# hga_tile floorplan

source flow/settings.tcl
read_physical
read_timing
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc size_um {master} {
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Netlist area
# Flops are counted at the area of their scan twin, which replaces them next.
set cell_area 0.0
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    set tallest_macro [expr {max($tallest_macro, [lindex [size_um $master] 1])}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.+)$} [$master getName] -> suffix]} {
    set master [$db findMaster SDFH$suffix]
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}

# Core size
# Utilization is (cell + tap + macro area) / core area, so
#   core = (cell + macro + taps) / utilization
# and the core is 3.5 times as wide as it is tall. For example, 52,000 cells
# at 0.15 um2 (7,800 um2) and 7,525 um2 of macros give about 343 x 98 um.
# Taps stand every two tap distances along a row, alternate rows offset by one
# distance, and each row piece ends in a tap on both sides. The bank row cuts
# the rows beside it into seven pieces (west end, four pair channels, centre,
# east end). The tap count depends on the core, so a few rounds settle it.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area_each [area_um2 [$db findMaster $tap_master]]
set bank_row_pieces 7
set core_area_target [expr {($cell_area + $macro_area) / $target_utilization}]
for {set round 0} {$round < 4} {incr round} {
  set rows [expr {sqrt($core_area_target / $target_aspect) / $row_height}]
  set cut_rows [expr {($tallest_macro + 2 * $macro_row_halo) / $row_height}]
  set row_pieces [expr {$rows + ($bank_row_pieces - 1) * $cut_rows}]
  set taps [expr {($core_area_target - $macro_area) / ($row_height * 2 * $tap_distance) + 2 * $row_pieces}]
  set tap_estimate [expr {$taps * $tap_area_each}]
  set core_area_target [expr {($cell_area + $macro_area + $tap_estimate) / $target_utilization}]
}

set core_rows [expr {round(sqrt($core_area_target / $target_aspect) / $row_height)}]
set core_sites [expr {round($target_aspect * $core_rows * $row_height / $site_width)}]

# Since RTL freeze the outline is fixed, and the count above only shows how far the
# netlist has moved from it.
if {[info exists frozen_core_rows]} {
  puts [format "Floorplan: the netlist alone gives %d rows of %d sites, frozen at %d of %d" \
    $core_rows $core_sites $frozen_core_rows $frozen_core_sites]
  set core_rows $frozen_core_rows
  set core_sites $frozen_core_sites
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]

set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {round($target_aspect * $margin_y / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" \
  $cell_area $macro_area $tap_estimate]
puts [format "Floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $core_rows $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by master name
set banks {}
set weight_buffer ""
set adjacency_ring ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {u_bank([0-9]+)} $name -> index]} {
        error "feature bank $name has no bank index"
      }
      dict set banks $index $inst
    }
    fakeram7_64x256 {
      set weight_buffer $inst
    }
    fakeram7_256x32 {
      set adjacency_ring $inst
    }
  }
}
if {[dict size $banks] != 8 || $weight_buffer eq "" || $adjacency_ring eq ""} {
  error "expected eight feature banks, a weight buffer and an adjacency ring"
}
set bank_master [[dict get $banks 0] getMaster]
lassign [size_um $bank_master] bank_width bank_height
lassign [size_um [$weight_buffer getMaster]] weight_width weight_height
lassign [size_um [$adjacency_ring getMaster]] ring_width ring_height

# Pin side of each master in R0, from the mean x of its signal pins
proc pins_on_west {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  expr {$sum / $count < [$master getWidth] / 2.0}
}

# Orientation that turns the pins toward the given side, upright only
proc facing {master side} {
  set west [pins_on_west $master]
  if {($side eq "west") == $west} {
    return R0
  }
  return MY
}

# Pair channel
# Each SRAM input needs room for five hold buffers and each output a bank
# read register. Both sit in the channel between the two banks of a pair,
# inside the row halo that each bank keeps.
set inputs 0
set outputs 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    incr inputs
  } elseif {[$mterm getIoType] eq "OUTPUT"} {
    incr outputs
  }
}
set hold_area [expr {$inputs * $hold_buffers_per_input * [area_um2 [$db findMaster $hold_buffer_master]]}]
set read_area [expr {$outputs * [area_um2 [$db findMaster SDFHx1_ASAP7_75t_L]]}]
set pair_channel [expr {2 * $macro_row_halo + 2 * ($hold_area + $read_area) / ($bank_height * $channel_density)}]
set pair_channel [expr {ceil($pair_channel / $site_width) * $site_width}]
puts [format "Floorplan: %d inputs and %d outputs a bank, pair channel %.3f um" \
  $inputs $outputs $pair_channel]

# Macro grid
# x on the site grid. y on the row grid, and where the pins' centres fall on
# M4 tracks, so that every pin is reached without a jog.
proc snap_x {x direction} {
  set steps [expr {($x - $::margin_x) / $::site_width}]
  if {$direction eq "down"} {
    set steps [expr {floor($steps + 1e-6)}]
  } else {
    set steps [expr {ceil($steps - 1e-6)}]
  }
  expr {$::margin_x + $steps * $::site_width}
}

set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_step [lindex [$m4_grid getGridPatternY 0] 2]
set first_pin_y ""
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [$mterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$first_pin_y eq "" || $centre < $first_pin_y} {
      set first_pin_y $centre
    }
  }
}
set row_dbu [expr {round($row_height * $dbu)}]
set bank_y_dbu [expr {round($margin_y * $dbu)}]
while {($bank_y_dbu + $first_pin_y - $m4_origin) % $m4_step != 0} {
  incr bank_y_dbu $row_dbu
}
set bank_y [expr {double($bank_y_dbu) / $dbu}]

proc place_sram {inst x side} {
  set orient [facing [$inst getMaster] $side]
  place_macro -macro_name [$inst getName] -location [list $x $::bank_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-24s %-16s %9.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $::bank_y $orient]
}

# Bank row
# Every macro turns its pins toward the fetcher and crossbar in the centre, so that no bank
# bus has to cross its own bank. The weight buffer, whose 256-bit read and write buses are
# the widest, stands next to the centre on the west. Each macro's pins face a channel of
# their own that holds the bank read registers and the SRAM input hold buffers, and the row
# is centred in the core. bank_row_order in the settings gives the order from west to east.
set macro_by_role [dict create weight $weight_buffer ring $adjacency_ring]
dict for {index inst} $banks {
  dict set macro_by_role bank$index $inst
}
set bank_channel [expr {ceil(($pair_channel + 2 * $macro_row_halo) / 2.0 / $site_width) * $site_width}]
# Macros placed back to back keep a gap, because their obstructions on M1 to M4 reach their
# edges and two of them 20 nm apart break the metal spacing rule.
set back_gap 0.54

set row {}
set row_gaps {}
set side east
foreach role $bank_row_order {
  if {$role eq "centre"} {
    set side west
    lset row_gaps end $centre_width
    continue
  }
  lappend row [list [dict get $macro_by_role $role] $side]
  lappend row_gaps [expr {$side eq "east" ? $bank_channel : $back_gap}]
}
# On the east side a macro's channel lies to its west, between it and its neighbour.
for {set index 1} {$index < [llength $row]} {incr index} {
  if {[lindex $row $index 1] eq "west" && [lindex $row [expr {$index - 1}] 1] eq "west"} {
    lset row_gaps [expr {$index - 1}] $bank_channel
  }
}
set row_gaps [lrange $row_gaps 0 end-1]

set row_width 0.0
foreach item $row {
  set row_width [expr {$row_width + [lindex [size_um [[lindex $item 0] getMaster]] 0]}]
}
foreach gap $row_gaps {
  set row_width [expr {$row_width + $gap}]
}
set centre_x [expr {$margin_x + $core_width / 2.0}]
set next_x [snap_x [expr {$centre_x - $row_width / 2.0}] down]
if {$next_x < $margin_x || $next_x + $row_width > $margin_x + $core_width} {
  error "the bank row does not fit the core"
}
foreach item $row gap [concat $row_gaps 0] {
  lassign $item inst side
  place_sram $inst $next_x $side
  set next_x [snap_x [expr {$next_x + [lindex [size_um [$inst getMaster]] 0] + $gap}] up]
}
puts [format "Floorplan: bank row %.3f um wide, bank channel %.3f um, centre %.3f um" \
  $row_width $bank_channel $centre_width]
set row_west [[[lindex $row 0 0] getBBox] xMin]
set row_east [[[lindex $row end 0] getBBox] xMax]

# Routing channel above the bank row
# The channel is kept for the bank buses on M2 and M4, which must pass the
# inner pairs. The blockage is soft so that repair and legalization may still
# use it, and it starts above the weight buffer's halo.
set channel_bottom [expr {$bank_y + $tallest_macro + $macro_row_halo - $margin_y}]
set channel_bottom [expr {$margin_y + ceil($channel_bottom / $row_height - 1e-6) * $row_height}]
create_blockage -soft -region [list [expr {double($row_west) / $dbu}] $channel_bottom [expr {double($row_east) / $dbu}] \
  [expr {$channel_bottom + $channel_height}]]

# Pins
# The accelerator's floorplan holds the tile's abstract, so every signal pin stays where
# release 1.2 put it (north: res_*; south centre third: fill_*, task_*, core_clk; west: the
# rest). flow/pins.tcl is generated from that layout.
# A layout in an outline of its own (pins_source_die in its settings) keeps each pin's name,
# layer, shape, edge and order along the edge, and its share of the edge's length: the pins
# of 1.2 are spread over the longer edges by the ratio of the outlines, each centre on the
# nearest track of its layer.
proc track_grid {layer_name axis} {
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list $origin $step
}

proc on_track {value layer_name axis} {
  lassign [track_grid $layer_name $axis] origin step
  set dbu_value [expr {round($value * $::dbu)}]
  set steps [expr {round(double($dbu_value - $origin) / $step)}]
  expr {double($origin + $steps * $step) / $::dbu}
}

proc place_spread_pins {file source_width source_height} {
  set scale_x [expr {$::die_width / $source_width}]
  set scale_y [expr {$::die_height / $source_height}]
  set source [open $file]
  set count 0
  set last {}
  while {[gets $source line] >= 0} {
    if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (M[0-9]+) -location \{([0-9.]+) ([0-9.]+)\} -pin_size \{([0-9.]+) ([0-9.]+)\}$} \
        $line -> name layer x y width height]} {
      if {[string match place_pin* $line]} {
        error "unread pin line: $line"
      }
      continue
    }
    if {$x < $width} {
      # West edge: the pin reaches in from x = 0 and moves along y
      set y [on_track [expr {$y * $scale_y}] $layer y]
    } elseif {$y < $height} {
      set x [on_track [expr {$x * $scale_x}] $layer x]
    } elseif {$y > $source_height - $height} {
      set x [on_track [expr {$x * $scale_x}] $layer x]
      set y [expr {$::die_height - ($source_height - $y)}]
    } else {
      error "pin $name at $x $y is on no west, south or north edge of the source outline"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr count
  }
  close $source
  puts [format "Floorplan: %d pins spread from a %.3f x %.3f um outline by %.4f in x and %.4f in y" \
    $count $source_width $source_height $scale_x $scale_y]
  if {$count != 713} {
    error "expected 713 signal pins in $file, read $count"
  }
}

if {[info exists pins_source_die]} {
  place_spread_pins flow/pins.tcl {*}$pins_source_die
} else {
  source flow/pins.tcl
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Utilization as placed so far, with scan flops counted as above
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_um2 [$inst getMaster]]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set report [open $layout_dir/reports/floorplan.rpt w]
foreach line [list \
  [format "die          %.3f x %.3f um" $die_width $die_height] \
  [format "core         %.3f x %.3f um" $core_width $core_height] \
  [format "aspect       %.3f (die) %.3f (core)" [expr {$die_width / $die_height}] [expr {$core_width / $core_height}]] \
  [format "cells        %.1f um2" $cell_area] \
  [format "taps         %.1f um2" $tap_area] \
  [format "macros       %.1f um2" $macro_area] \
  [format "utilization  %.2f %%" $utilization] \
  [format "pair channel %.3f um" $pair_channel]] {
  puts "Floorplan: $line"
  puts $report $line
}
close $report

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
