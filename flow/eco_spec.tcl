# Interpreter of a metal fix's patch file
#
# The caller sets eco_on_spares: 1 maps each gate onto a free spare of the database, 0 adds a
# new cell of the spare's type to a netlist. Both record the nets whose pins change.

# Types of the spare clusters (flow/spares.tcl), which a netlist takes for a new cell
set spare_types {BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  error "metal fix: $message"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose pins change, and spares already taken
set changed_nets {}
set used_spares {}
set mapping {}

proc mark_changed {net} {
  if {$net ne "NULL" && [lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

# Spares and ties are dont_touch, which is lifted for the change of their pins only
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    mark_changed $old_net
    set old_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  mark_changed $net
  $inst setDoNotTouch $kept
}

# A spare is free while every input is on a spare tie's net and its output is open
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Patch commands
# An input is the net on an output pin of the start design, under a name of the patch's own
set inputs [dict create]
proc eco_input {name driver} {
  lassign $driver inst_name pin_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    fail "$inst_name/$pin_name is no driven output pin"
  }
  dict set ::inputs $name [$iterm getNet]
}

proc patch_net {name} {
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# On the database a gate takes a free spare, and in a netlist a new cell of the spare's type
proc gate_cell {output function anchor} {
  if {!$::eco_on_spares} {
    set master ""
    foreach name $::spare_types {
      if {[string match "[string toupper $function]x*" $name]} {
        set master [$::db findMaster $name]
        break
      }
    }
    if {$master eq ""} {
      fail "no spare type for $function"
    }
    set inst [odb::dbInst_create $::block $master ${output}_cell]
    lappend ::mapping [list [$inst getName] [$master getName] $output [$anchor getName] 0.000]
    return $inst
  }
  lassign [inst_centre $anchor] anchor_x anchor_y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[a-z_\]+?\[0-9\]+_${function}_\[0-9\]+\$" $name]} {
      continue
    }
    if {[lsearch -exact $::used_spares $name] >= 0 || ![spare_is_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free $function spare for $output"
  }
  lappend ::used_spares [$best getName]
  lappend ::mapping [list [$best getName] [[$best getMaster] getName] $output [$anchor getName] \
    [format %.3f [expr {double($best_distance) / $::dbu}]]]
  return $best
}

proc eco_gate {output function anchor_name inputs} {
  set cell [gate_cell $output $function [find_inst $anchor_name]]
  foreach {pin name} $inputs {
    move_pin [$cell findITerm $pin] [patch_net $name]
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm [patch_net $output]
    }
  }
}

proc eco_connect {inst_name pin_name net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "no pin $inst_name/$pin_name"
  }
  move_pin $iterm [patch_net $net_name]
}

# A version bit takes its value from the tie-high or the tie-low of its pair
proc eco_version_bit {bit value} {
  set prefix "u_ctrl.u_version.g_bit\\\[$bit\\\]"
  set high [find_inst "$prefix.u_high"]
  set low [find_inst "$prefix.u_low"]
  set from [expr {$value ? $low : $high}]
  set to [expr {$value ? $high : $low}]
  set from_net [[lindex [$from getITerms] [lsearch -exact [lmap i [$from getITerms] {$i isOutputSignal}] 1]] getNet]
  set to_iterm [lindex [$to getITerms] [lsearch -exact [lmap i [$to getITerms] {$i isOutputSignal}] 1]]
  set to_net [$to_iterm getNet]
  if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $::block "u_ctrl.u_version.bit${bit}_$value"]
    move_pin $to_iterm $to_net
  }
  set loads 0
  foreach iterm [$from_net getITerms] {
    if {![$iterm isOutputSignal]} {
      move_pin $iterm $to_net
      incr loads
    }
  }
  if {$loads == 0} {
    fail "version bit $bit already reads $value"
  }
  lappend ::mapping [list [$to getName] [[$to getMaster] getName] "ID\[[expr {$bit + 8}]\] = $value" \
    [$from getName] 0.000]
}
