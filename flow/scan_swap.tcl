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

set report [open $layout_dir/reports/scan_swap.rpt w]
foreach master [lsort [array names by_master]] {
  puts $report [format "%-24s %6d" $master $by_master($master)]
}
puts $report [format "%-24s %6d" total $swapped]
puts $report [format "%-24s %6d" "tie cells" $ties]
close $report
puts "Scan swap: $swapped flops replaced by SDFH, scan inputs held low by $ties tie cells"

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
