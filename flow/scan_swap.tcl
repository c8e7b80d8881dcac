# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt

source flow/settings.tcl
read_db $layout_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || $scan_port eq ""} {
  error "the netlist has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Scan inputs are held low until the chains are stitched. One tie cell serves
# a run of flops in netlist order, which keeps each tie net local and small.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flops_per_tie 64
set tie_net ""
set ties 0

set swapped 0
array set by_master {}
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.+)$} $old_master -> suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    error "$old_master has no scan twin SDFH$suffix"
  }

  if {$swapped % $flops_per_tie == 0} {
    set tie_net [odb::dbNet_create $block scan_tie_low_$ties]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
    [$tie findITerm L] connect $tie_net
    incr ties
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net

  incr swapped
  incr by_master($old_master)
}

# Clock gate test enables
# Synthesis ties the test enable of each gate that it infers low. Every gate
# takes scan_en instead, so that the chains shift through gated flops, and a
# tie cell that is left without a load goes with its net.
set gates 0
set retied 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName] takes its test enable from neither scan_en nor a tie cell"
  }
  $test_enable disconnect
  if {$net ni $old_nets} {
    lappend old_nets $net
  }
  $test_enable connect $scan_enable
  incr retied
}
foreach net $old_nets {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set tie_cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend tie_cells [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $tie_cells {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set report [open $layout_dir/reports/scan_swap.rpt w]
foreach master [lsort [array names by_master]] {
  puts $report [format "%-24s %6d" $master $by_master($master)]
}
puts $report [format "%-24s %6d" total $swapped]
puts $report [format "%-24s %6d" "tie cells" $ties]
puts $report [format "%-24s %6d" "clock gates" $gates]
puts $report [format "%-24s %6d" "test enables moved" $retied]
close $report
puts "Scan swap: $swapped flops replaced by SDFH, scan inputs held low by $ties tie cells"
puts "Scan swap: $retied of $gates clock gate test enables moved to scan_en"

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops without a scan twin remain"
}

write_db $layout_dir/scan.odb
write_def $layout_dir/scan.def
