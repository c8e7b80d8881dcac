# Scan chains by location, sourced by the placement stage after the first global placement

source flow/scan_chains.tcl
set block [ord::get_db_block]

set core_chains 8

# Clock port of a flop, through buffers, inverters and clock gates. Every flop of
# this design is on a rising edge, so an odd number of inverters is an error.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$inversions % 2} {
        error "[$flop getName] is clocked on a falling edge of [$bterm getName]"
      }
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
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$flop getName]"
}

# Scan flops by clock
set domain_flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {![dict exists $domain_flops $clock]} {
    error "[$inst getName] is clocked from $clock, which has no chain"
  }
  lassign [centre $inst] x y
  dict lappend domain_flops $clock [list $inst $x $y]
}

# Reset synchronizers
# The first stage of a synchronizer must never drive scan_out, so it is
# stitched directly ahead of its second stage wherever that falls.
set first_stages {}
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_core_rst|u_cfg_rst)\.stage1} [$inst getName] -> sync]} {
    lappend first_stages $inst
    foreach other [$block getInsts] {
      if {[string match "$sync.stage2*" [$other getName]]} {
        dict set second_stage $inst $other
      }
    }
    if {![dict exists $second_stage $inst]} {
      error "[$inst getName] has no second stage"
    }
  }
}
if {[llength $first_stages] != 2} {
  error "expected the first stages of u_core_rst and u_cfg_rst, found [llength $first_stages]"
}

proc drop_first_stages {flops} {
  set kept {}
  foreach flop $flops {
    if {[lindex $flop 0] ni $::first_stages} {
      lappend kept $flop
    }
  }
  return $kept
}

proc insert_first_stages {order} {
  foreach first $::first_stages {
    set index [lsearch -exact $order [dict get $::second_stage $first]]
    if {$index >= 0} {
      set order [linsert $order $index $first]
    }
  }
  return $order
}

# Serpentine over horizontal bands: even bands run west to east, odd bands
# east to west. A band height of sqrt(3 A / N) for N flops over an area A
# balances the wire along the bands against the wire across them, and is
# rounded to whole rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc serpentine {flops} {
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach flop $flops {
    lassign $flop inst x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
  set rows [expr {max(1, round(sqrt(3.0 * $area / max(1, [llength $flops])) / $::row_height))}]
  set band [expr {$rows * $::row_height}]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {int(($y - $y_min) / $band)}]
    lappend keyed [list $inst $index [expr {$index % 2 ? -$x : $x}]]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Clock gate groups
# A link between flops behind different clock gates shares no clock path below
# the gate, so on-chip variation and skew take its hold margin, and such links
# took some 7,800 hold buffers (1.4 a link) where links inside one leaf took
# 53. Each part of a chain therefore takes the flops of one gate at a time,
# gates from west to east by their mean x, in a serpentine of their own.
proc gate_serpentine {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate [lindex $flop 0]] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend keyed [list $gate [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach group [lsort -real -index 1 $keyed] {
    lappend order {*}[serpentine [dict get $groups [lindex $group 0]]]
  }
  return $order
}

# Core chains
# The core_clk flops are cut into eight columns of equal count from west to
# east, and chain i takes column i. A synchronizer's first stage is counted
# just ahead of its second, and a cut that would part the two moves by one.
set core_flops {}
foreach flop [lsort -integer -index 1 [dict get $domain_flops core_clk]] {
  if {[lindex $flop 0] in $first_stages} {
    continue
  }
  foreach first $first_stages {
    if {[lindex $flop 0] eq [dict get $second_stage $first]} {
      lappend core_flops [list $first {*}[centre $first]]
    }
  }
  lappend core_flops $flop
}
set core_count [llength $core_flops]
set cuts {0}
for {set chain 1} {$chain < $core_chains} {incr chain} {
  set cut [expr {$chain * $core_count / $core_chains}]
  if {[lindex $core_flops [expr {$cut - 1}] 0] in $first_stages} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $core_count

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set column [lrange $core_flops [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  lappend chains [insert_first_stages [gate_serpentine [drop_first_stages $column]]]
}

# The cfg_clk chain holds every cfg_clk flop, mostly the register file at the west end
lappend chains [insert_first_stages [gate_serpentine [drop_first_stages [dict get $domain_flops cfg_clk]]]]

set stitched 0
foreach order $chains {
  incr stitched [llength $order]
}
set flop_total [expr {$core_count + [llength [dict get $domain_flops cfg_clk]]}]
if {$stitched != $flop_total} {
  error "$stitched flops in chains, $flop_total scan flops in the design"
}

# Old drivers
# Tie cells hold the scan inputs low until now, and scan_out comes from a tie
# through a buffer. Each loses its last load here and is removed with its net.
# Nets are kept by name, since removing one driver can remove another net.
set old_nets {}
foreach order $chains {
  foreach flop $order {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL" && $net ne ""} {
      $si disconnect
      if {[$net getName] ni $old_nets} {
        lappend old_nets [$net getName]
      }
    }
  }
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $port eq ""} {
    error "the netlist has no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  if {$net ne "NULL" && $net ne ""} {
    $port disconnect
    lappend old_nets [$net getName]
  }
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne ""} {
    remove_dead_driver $net
  }
}

# Links
# Each chain runs from scan_in[i] through its flops in order, and the last
# flop's QN net also carries scan_out[i]. Port buffering later gives the
# output its own buffer.
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || $port eq ""} {
    error "the netlist has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
}

# Chain records
# Placement calls write_scan_chains again after its repair, and the clock tree
# stage writes its own records once it has ordered the chains by leaf.
set scan_chain_names {}
foreach order $chains {
  set names {}
  foreach flop $order {
    lappend names [$flop getName]
  }
  lappend scan_chain_names $names
}

write_scan_chains
