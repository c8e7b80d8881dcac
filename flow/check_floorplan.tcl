# Floorplan and scan targets, held against a placed DEF and the flow's settings

source flow/settings.tcl
read_physical
set def_file $layout_dir/placed.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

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

proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Frozen outline
# The core was sized at RTL freeze to whole rows and sites at 46% and is
# frozen since, so it must match exactly.
set core_rows [expr {round([um [$core dy]] / $row_height)}]
set core_sites [expr {round([um [$core dx]] / $site_width)}]
judge outline [expr {$core_rows == $frozen_core_rows && $core_sites == $frozen_core_sites}] \
  [format "core %d rows of %d sites (frozen %d of %d), die %.3f x %.3f um" \
    $core_rows $core_sites $frozen_core_rows $frozen_core_sites $die_width $die_height]

# Utilization
# Counted as (cell + tap + macro area) / core area, without the cells that
# placement adds (SOURCE TIMING: port and repair buffers, tie cells). The
# frozen core was sized to 46%, so a netlist may fill it less after an area
# recovery but not more than 46.5%. A netlist that outgrows the frozen
# outline fails here.
set netlist_area 0.0
set added_area 0.0
set macros {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set netlist_area [expr {$netlist_area + [area_um2 $master]}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  lappend std_cells $inst
  if {[$inst getSourceType] eq "TIMING"} {
    set added_area [expr {$added_area + [area_um2 $master]}]
  } else {
    set netlist_area [expr {$netlist_area + [area_um2 $master]}]
  }
}
set utilization [expr {100.0 * $netlist_area / $core_area}]
set placed_utilization [expr {100.0 * ($netlist_area + $added_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]
judge utilization [expr {$utilization <= $target + 0.5}] \
  [format "%.2f%% before placement growth, frozen at %.1f%%, at most %.1f%% (%.2f%% as placed)" \
    $utilization $target [expr {$target + 0.5}] $placed_utilization]

# Aspect ratio of the die
set aspect [expr {$die_width / $die_height}]
judge aspect [expr {$aspect >= 3.45 && $aspect <= 3.55}] \
  [format "die %.3f x %.3f um, %.3f (3.45 to 3.55)" $die_width $die_height $aspect]

# Macros: count, orientation, keep-outs
judge macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros (10)"

set wrong {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
judge macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "all R0 or MY"}]

# A keep-out is the macro grown by the row halo; no standard cell may touch it.
set halo [expr {round($macro_row_halo * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst $std_cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
judge macro_keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" \
    : "no standard cell within $macro_row_halo um of a macro"}]

# Pin sides
# South and north pins lie in the centre third of their edge.
set third [expr {[$die dx] / 3.0}]
set rules {
  {fill_* south_centre} {task_* south_centre} {core_clk south_centre}
  {res_* north_centre}
  {axil_* west} {cfg_clk west} {cfg_rst_n west} {core_rst_n west} {scan_* west}
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$side in {south north} && $x >= [$die xMin] + $third && $x <= [$die xMax] - $third} {
    append side _centre
  }
  incr ports
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name on $side, wanted [expr {$wanted eq {} ? {no rule} : $wanted}]"
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $ports, first [lindex $misplaced 0]" \
    : "$ports signal pins on their edges"}]

# Routing layers
# The settings' signal and clock ranges, every signal pin and every signal
# wire in the DEF stay at or below M7.
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach range [list $signal_layers $clock_layers] {
  set top_name [lindex [split $range -] 1]
  if {[[$tech findLayer $top_name] getRoutingLevel] > $top_level} {
    lappend high "settings range $range"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (M[0-9]+)} $line -> layer_name]} {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level} {
      lappend high "wire on $layer_name"
      break
    }
  }
}
close $def
judge routing_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "[llength $high] above M7, first [lindex $high 0]" \
    : "signals $signal_layers, clocks $clock_layers, pins and wires at M7 or below"}]

# Scan chains
# Each chain runs from scan_in[i] through flops, buffers and inverters to
# scan_out[i], and every scan flop is on exactly one chain. Chains 0 to 7 hold
# core_clk flops and chain 8 the cfg_clk flops. The eight core_clk chains may
# differ by two flops at most, and the cfg_clk chain is no longer than they
# are. No chain ends on the first stage of a reset synchronizer, whose output
# must feed nothing but its second stage.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk}
set core_spread_limit 2

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a net through buffers and inverters, with the inverters counted
proc trace_back {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName] $inverters]
    }
    if {[string match TIE* $master]} {
      return [list tie [$inst getName] $inverters]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list logic [$inst getName] $inverters]
    }
    if {[string match *INV* $master]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inverters]
}

# Clock port of a flop, through the tree's buffers and the clock gates
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

# A flop whose clock is tied low is an unused spare and stays off the chains with its scan
# input tied too. A spare flop that a fix has clocked counts as any other flop.
set flops {}
set spare_flops 0
set problems {}
foreach inst $std_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lindex [trace_back [[$inst findITerm CLK] getNet]] 0] ne "tie"} {
    lappend flops $inst
    continue
  }
  incr spare_flops
  if {[lindex [trace_back [[$inst findITerm SI] getNet]] 0] ne "tie"} {
    lappend problems "unclocked flop [$inst getName] has its scan input untied"
  }
}
set predecessor [dict create]
set tied 0
foreach flop $flops {
  set link [trace_back [[$flop findITerm SI] getNet]]
  switch [lindex $link 0] {
    flop -
    port {
      dict set predecessor [$flop getName] $link
    }
    tie {
      incr tied
    }
    default {
      lappend problems "[$flop getName] SI from [lindex $link 0] [lindex $link 1]"
    }
  }
}
if {$tied > 0} {
  lappend problems "$tied scan inputs tied low"
}

# Follow each chain back from its scan_out port to its scan_in port.
set visited [dict create]
set lengths {}
set summary {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $port eq ""} {
    lappend problems "scan_out\[$chain\] missing"
    lappend lengths 0
    continue
  }
  lassign [trace_back [$port getNet]] kind source inversions
  if {$kind eq "flop" && [regexp {^u_(core|cfg)_rst\.stage1} $source]} {
    lappend problems "chain $chain ends on the synchronizer stage $source"
  }
  set length 0
  set foreign 0
  while {$kind eq "flop" && ![dict exists $visited $source] && [dict exists $predecessor $source]} {
    dict set visited $source $chain
    incr length
    if {[clock_of [$block findInst $source]] ne $clock} {
      incr foreign
    }
    lassign [dict get $predecessor $source] kind source link_inversions
    incr inversions [expr {$link_inversions + 1}]
  }
  lappend lengths $length
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    lappend problems "chain $chain reaches $kind $source after $length flops"
  }
  if {$foreign > 0} {
    lappend problems "chain $chain holds $foreign flops not on $clock"
  }
  lappend summary "$length/$inversions"
}
set orphans [expr {[llength $flops] - [dict size $visited]}]
if {$orphans > 0} {
  lappend problems "$orphans flops on no chain"
}

set core_lengths [lrange $lengths 0 7]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$longest - $shortest > $core_spread_limit} {
  lappend problems "core_clk chains from $shortest to $longest flops"
}
if {[lindex $lengths 8] > $longest} {
  lappend problems "the cfg_clk chain is longer than the core_clk chains"
}
judge scan_chains [expr {[llength $flops] > 0 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] problems, first [lindex $problems 0]" \
    : "[llength $flops] flops in 9 chains, flops/inversions [join $summary { }], $spare_flops unclocked spare flops tied off"}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
exit 0
