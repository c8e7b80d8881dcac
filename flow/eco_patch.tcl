# A functional change on a start design, a routed database or a netlist
#
# Applies the cones that flow/eco_cones.tcl took from the patched synthesis: new and changed
# registers, the cones' cells under new names, their connections to the same-named start
# registers, macros and input ports, and the removal of the old cones. The caller sets
# eco_scan_twins, reads the cones file and gets new_registers, new_cells and removed_cells.

set db [ord::get_db]
set block [ord::get_db_block]

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Registers
# In a layout a new register is the scan twin of its synthesized flop, and in
# a netlist the flop itself. A changed register keeps its cell and loses its
# old D net, whose cone is swept below.
set new_registers {}
set old_d_nets {}
foreach register $eco_registers {
  lassign $register name master kind
  set inst [$block findInst $name]
  if {$kind eq "new"} {
    if {$inst ne "NULL"} {
      error "$name is in the start design already"
    }
    if {$eco_scan_twins} {
      if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.+)$} $master -> suffix]} {
        error "$name is a $master, which has no scan twin"
      }
      set master SDFH$suffix
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_registers $inst
  } else {
    if {$inst eq "NULL" || ![is_register $inst]} {
      error "$name is not a register of the start design"
    }
    set d_pin [$inst findITerm D]
    lappend old_d_nets [[$d_pin getNet] getName]
    $d_pin disconnect
  }
}

# Sources
# A cone starts at registers, macros and input ports. An input port is taken
# where its buffer chain meets logic, behind the port buffer and any hold
# buffers in front of it.
proc port_logic_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

set net_map [dict create]
foreach source $eco_sources {
  lassign $source net_name kind name pin
  if {$kind eq "port"} {
    dict set net_map $net_name [port_logic_net $name]
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "source $name of net $net_name is not in the start design"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_$net_name"]
    $iterm connect $net
  }
  dict set net_map $net_name $net
}

# Cone cells
# Names keep their unit and take an eco_ prefix, because synthesis numbers its
# cells afresh and a synthesized name can belong to another start cell.
proc eco_name {name} {
  if {[regexp {^([^./]+)\.(.*)$} $name -> unit tail]} {
    return "$unit.eco_$tail"
  }
  return "eco_$name"
}

set new_cells {}
set cell_names [dict create]
foreach cell $eco_cells {
  lassign $cell name master
  set new_name [eco_name $name]
  if {[$block findInst $new_name] ne "NULL"} {
    error "$new_name is in the start design already"
  }
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "no master $master for $name"
  }
  lappend new_cells [odb::dbInst_create $block $master_cell $new_name]
  dict set cell_names $name $new_name
}

foreach pin $eco_pins {
  lassign $pin name pin_name net_name
  if {[dict exists $cell_names $name]} {
    set inst [$block findInst [dict get $cell_names $name]]
  } else {
    set inst [$block findInst $name]
  }
  if {![dict exists $net_map $net_name]} {
    dict set net_map $net_name [odb::dbNet_create $block "eco_$net_name"]
  }
  [$inst findITerm $pin_name] connect [dict get $net_map $net_name]
}

# Dead cells
# The old cones of the changed registers lose their loads. A cell goes once
# nothing reads any of its outputs, and the sweep follows its inputs back.
set removed_cells {}
set work $old_d_nets
while {[llength $work] > 0} {
  set work [lassign $work net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set read 1
    }
  }
  if {$read} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {[is_register $driver] || [[$driver getMaster] isBlock] || [string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  set inputs {}
  set outputs_read 0
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    } elseif {$pin_net ne $net} {
      foreach other [$pin_net getITerms] {
        if {[$other isInputSignal]} {
          set outputs_read 1
        }
      }
    }
  }
  if {$outputs_read} {
    continue
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
