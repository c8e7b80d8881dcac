# Scan chains ordered by clock leaf, sourced by the clock tree stage once the tree stands

source flow/scan_chains.tcl
set block [ord::get_db_block]

# Chains as stitched, traced back from scan_out
proc traced_chain {chain} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set source [lindex [scan_link_source $net] 0]
    if {$source eq "scan_in\[$chain\]"} {
      break
    }
    if {![string match *dbInst $source] || ![string match SDFH* [[$source getMaster] getName]]} {
      error "scan chain $chain reaches '$source' before scan_in\[$chain\]"
    }
    if {[llength $flops] > 20000} {
      error "scan chain $chain does not end"
    }
    set flops [linsert $flops 0 $source]
    set net [[$source findITerm SI] getNet]
  }
  return $flops
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Open path through points {id x y} from one place to another: nearest
# neighbour first, then 2-opt until no reversal shortens it
proc short_path {points start end} {
  set path [list [list start {*}$start]]
  set left $points
  while {[llength $left] > 0} {
    set here [lrange [lindex $path end] 1 2]
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      set length [distance $here [lrange [lindex $left $i] 1 2]]
      if {$length < $best_distance} {
        set best $i
        set best_distance $length
      }
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  lappend path [list end {*}$end]

  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set before [lrange [lindex $path [expr {$i - 1}]] 1 2]
      set first [lrange [lindex $path $i] 1 2]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set second [lrange [lindex $path $j] 1 2]
        set after [lrange [lindex $path [expr {$j + 1}]] 1 2]
        set gain [expr {[distance $before $first] + [distance $second $after] \
          - [distance $before $second] - [distance $first $after]}]
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set first [lrange [lindex $path $i] 1 2]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  set ids {}
  foreach point [lrange $path 1 end-1] {
    lappend ids [lindex $point 0]
  }
  return $ids
}

proc leaf_of {flop} {
  [[$flop findITerm CLK] getNet] getName
}

proc mean_place {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# Leaves of one run, each walked through before the next. The leaf of the
# flop ahead of the run comes first, and that of the flop after it last,
# where the run has flops of them.
proc order_run {flops start start_leaf end end_leaf} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [leaf_of $flop] $flop
  }
  set first_leaf ""
  set last_leaf ""
  set points {}
  dict for {leaf members} $leaves {
    if {$leaf eq $start_leaf} {
      set first_leaf $leaf
    } elseif {$leaf eq $end_leaf} {
      set last_leaf $leaf
    } else {
      lappend points [list $leaf {*}[mean_place $members]]
    }
  }
  set from [expr {$first_leaf eq "" ? $start : [mean_place [dict get $leaves $first_leaf]]}]
  set to [expr {$last_leaf eq "" ? $end : [mean_place [dict get $leaves $last_leaf]]}]
  set leaf_order [short_path $points $from $to]
  if {$first_leaf ne ""} {
    set leaf_order [linsert $leaf_order 0 $first_leaf]
  }
  if {$last_leaf ne ""} {
    lappend leaf_order $last_leaf
  }

  set order {}
  set here $start
  for {set i 0} {$i < [llength $leaf_order]} {incr i} {
    set next [expr {$i + 1 < [llength $leaf_order] \
      ? [mean_place [dict get $leaves [lindex $leaf_order [expr {$i + 1}]]]] : $end}]
    set points {}
    foreach flop [dict get $leaves [lindex $leaf_order $i]] {
      lappend points [list $flop {*}[centre $flop]]
    }
    set walked [short_path $points $here $next]
    lappend order {*}$walked
    set here [centre [lindex $walked end]]
  }
  return $order
}

# Links of a chain by where their two flops hang on the tree, and their length in um
proc link_figures {flops} {
  set figures [dict create leaf 0 gate 0 cross 0 length 0.0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set from [lindex $flops [expr {$i - 1}]]
    set to [lindex $flops $i]
    if {[leaf_of $from] eq [leaf_of $to]} {
      dict incr figures leaf
    } elseif {[clock_gate $from] eq [clock_gate $to]} {
      dict incr figures gate
    } else {
      dict incr figures cross
    }
    dict set figures length [expr {[dict get $figures length] + double([distance [centre $from] [centre $to]]) / $dbu}]
  }
  return $figures
}

# New order of each chain
# A chain keeps its flops, its first and last flop and its runs of one clock
# gate in the order of the stitching. Each run is ordered leaf by leaf. The
# first stage of a reset synchronizer stays directly ahead of its second.
set scan_chain_names {}
set scan_orders {}
set scan_order_before {}
set scan_order_after {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set stitched [traced_chain $chain]

  set flops {}
  set ahead_of [dict create]
  for {set i 0} {$i < [llength $stitched]} {incr i} {
    set flop [lindex $stitched $i]
    if {[regexp {^(u_core_rst|u_cfg_rst)\.stage1} [$flop getName] -> sync]} {
      set next [lindex $stitched [expr {$i + 1}]]
      if {$next eq "" || ![string match "$sync.stage2*" [$next getName]]} {
        error "[$flop getName] is not stitched directly ahead of its second stage"
      }
      dict set ahead_of $next $flop
    } else {
      lappend flops $flop
    }
  }

  set runs {}
  set run {}
  set run_gate ""
  foreach flop [lrange $flops 1 end-1] {
    set gate [clock_gate $flop]
    if {$gate ne $run_gate && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set run_gate $gate
    lappend run $flop
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }

  set first [lindex $flops 0]
  set last [lindex $flops end]
  set order [list $first]
  for {set r 0} {$r < [llength $runs]} {incr r} {
    set previous [lindex $order end]
    if {$r + 1 < [llength $runs]} {
      set end [mean_place [lindex $runs [expr {$r + 1}]]]
      set end_leaf ""
    } else {
      set end [centre $last]
      set end_leaf [leaf_of $last]
    }
    lappend order {*}[order_run [lindex $runs $r] [centre $previous] [leaf_of $previous] $end $end_leaf]
  }
  lappend order $last

  set chain_order {}
  foreach flop $order {
    if {[dict exists $ahead_of $flop]} {
      lappend chain_order [dict get $ahead_of $flop]
    }
    lappend chain_order $flop
  }
  if {[lsort $chain_order] ne [lsort $stitched]} {
    error "scan chain $chain changed its flops in the new order"
  }
  lappend scan_order_before [link_figures $stitched]
  lappend scan_order_after [link_figures $chain_order]

  set names {}
  foreach flop $chain_order {
    lappend names [$flop getName]
  }
  lappend scan_chain_names $names
  lappend scan_orders $chain_order
}

# Links
# Each scan input moves to the QN net of its new predecessor. Buffers that
# served only an old link are removed with their nets.
set old_nets {}
foreach order $scan_orders {
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set si [[lindex $order $i] findITerm SI]
    if {[lindex [scan_link_source [$si getNet]] 0] eq $from} {
      continue
    }
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect [output_net $from]
  }
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne ""} {
    remove_dead_driver $net
  }
}
write_scan_chains cts_

set report [open $layout_dir/reports/scan_order.rpt w]
puts $report "Scan links by where their flops hang on the clock tree, stitched and ordered by leaf"
puts $report [format "%-6s %-10s %8s %8s %8s %10s" chain stage leaf gate cross "length um"]
set totals [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  foreach stage {stitched ordered} figures [list [lindex $scan_order_before $chain] [lindex $scan_order_after $chain]] {
    puts $report [format "%-6d %-10s %8d %8d %8d %10.1f" $chain $stage \
      {*}[dict values [dict filter $figures key leaf gate cross length]]]
    foreach key {leaf gate cross length} {
      set sum [dict get $figures $key]
      if {[dict exists $totals $stage $key]} {
        set sum [expr {$sum + [dict get $totals $stage $key]}]
      }
      dict set totals $stage $key $sum
    }
  }
}
foreach stage {stitched ordered} {
  puts $report [format "%-6s %-10s %8d %8d %8d %10.1f" all $stage \
    {*}[dict values [dict filter [dict get $totals $stage] key leaf gate cross length]]]
}
close $report
puts "Scan order: [dict get $totals ordered gate] links between leaves of one gate, [dict get $totals stitched gate] as stitched"
