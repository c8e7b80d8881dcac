# Spare cells
# Sourced by the placement stage after repair and before legalization. Clusters of spare gates
# and scan flops are spread over the units in proportion to their cells, one in every lane
# slice, with inputs tied low and outputs open, so that a later fix needs metal and vias only.

set spare_masters {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_loads 10

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Function cells by unit
# Cells of the fetcher, crossbar, MAC lanes, attention, fusion and control units, by the name
# that synthesis gave them. Flow buffers and the top's shared logic follow no unit.
set spare_units [dict keys $spare_clusters]
set function_cells 0
foreach unit $spare_units {
  set unit_cells($unit) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr function_cells
  regexp {^[^.]*} [$inst getName] unit
  if {[info exists unit_cells($unit)]} {
    lappend unit_cells($unit) $inst
  }
}

set lanes 0
foreach inst $unit_cells(u_mac) {
  if {[regexp {^u_mac\.g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}

# Clusters by unit
# Each unit has its count of clusters, and the MAC lanes one each of the MAC array's. A unit's
# cells are sorted along x and cut into as many runs of equal count as it has clusters, and
# each cluster stands at the mean place of its run.
set cluster_gates [llength $spare_masters]
foreach {unit count} $spare_clusters {
  set unit_share($unit) $count
}

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

if {$lanes == 0} {
  error "no MAC lane found among [llength $unit_cells(u_mac)] MAC cells"
}

set clusters {}
foreach unit $spare_units {
  set share $unit_share($unit)
  if {$unit eq "u_mac"} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set lane_cells {}
      foreach inst $unit_cells(u_mac) {
        if {[regexp "^u_mac\\.g_lane\\\\?\\\[$lane\\\\?\\\]" [$inst getName]]} {
          lappend lane_cells $inst
        }
      }
      if {[llength $lane_cells] == 0} {
        error "no cell of MAC lane $lane"
      }
      lappend clusters [list mac_lane$lane {*}[mean_place $lane_cells]]
    }
    set share [expr {$share - $lanes}]
  }
  if {$share <= 0} {
    continue
  }
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $unit_cells($unit)]
  set run [expr {double([llength $sorted]) / $share}]
  set name [string range $unit 2 end]
  for {set index 0} {$index < $share} {incr index} {
    set first [expr {int(round($index * $run))}]
    set last [expr {int(round(($index + 1) * $run)) - 1}]
    lappend clusters [list $name$index {*}[mean_place [lrange $sorted $first $last]]]
  }
}

# Cells, ties and their nets
# Every input is tied low, the clock and scan pins of the flops too, so that no spare flop
# joins a clock tree or a scan chain. Each tie drives at most spare_tie_loads pins.
set spare_count 0
foreach cluster $clusters {
  lassign $cluster name x y
  set pins {}
  set index 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set type [string tolower [lindex [split $master_name x] 0]]
    set inst [odb::dbInst_create $block $master spare_${name}_${type}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    incr index
    incr spare_count
  }
  set tie_index 0
  for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_loads} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${name}_tie_$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${name}_low_$tie_index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
puts [format "Spares: %d cells in %d clusters for %d function cells (%.2f%%)" $spare_count \
  [llength $clusters] $function_cells [expr {100.0 * $spare_count / $function_cells}]]
