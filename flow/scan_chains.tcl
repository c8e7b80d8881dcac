# Scan chain procedures shared by stitching and ordering

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# First clock gate ahead of a flop, or the clock port where none stands ahead of it
proc clock_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net and driver that have lost their last load, back through ties and buffers
proc remove_dead_driver {net} {
  while {$net ne "" && $net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        return
      }
    }
    set input_net ""
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
        return
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# Source of a link through buffers and inverters: a flop, a port name or nothing
proc scan_link_source {net} {
  set inverters 0
  while {$net ne "NULL" && $net ne ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $inverters]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list $inst $inverters]
    }
    if {[string match *INV* $master]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inverters]
}

# Chain records
# Each chain is traced back from its scan_out port and must match the order in
# scan_chain_names. A chain inverts at every SDFH, which has only QN, and at
# every inverter that repair puts on a link. The stage that last sets the order
# writes the records with its own prefix, and writes them again after repair.
proc write_scan_chains {{prefix ""}} {
  set block [ord::get_db_block]
  set summary [open $::layout_dir/${prefix}scan_chains.txt w]
  set listing [open $::layout_dir/${prefix}scan_chain_flops.txt w]
  puts $summary "# chain clock length inversions"
  puts $listing "# chain position instance"
  for {set chain 0} {$chain < [llength $::scan_chain_names]} {incr chain} {
    set names [lindex $::scan_chain_names $chain]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set inversions 0
    for {set position [expr {[llength $names] - 1}]} {$position >= -1} {incr position -1} {
      lassign [scan_link_source $net] source link_inversions
      incr inversions $link_inversions
      set expected [expr {$position >= 0 ? [lindex $names $position] : "scan_in\[$chain\]"}]
      set found [expr {[string match *dbInst $source] ? [$source getName] : $source}]
      if {$found ne $expected} {
        error "scan chain $chain reaches $found where $expected was stitched"
      }
      if {$position >= 0} {
        incr inversions
        set net [[$source findITerm SI] getNet]
      }
    }
    puts $summary [format "%d %s %d %d" $chain [lindex $::chain_clocks $chain] [llength $names] $inversions]
    set position 0
    foreach name $names {
      puts $listing [format "%d %d %s" $chain $position [string map {\\ ""} $name]]
      incr position
    }
    puts [format "Scan: chain %d on %s, %d flops, %d inversions, first %s, last %s" $chain \
      [lindex $::chain_clocks $chain] [llength $names] $inversions [lindex $names 0] [lindex $names end]]
  }
  close $summary
  close $listing
}
