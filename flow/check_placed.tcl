# Placed design against its constraints, macros and supplies; exits 1 on any failure

source flow/settings.tcl
set def_file $layout_dir/placed.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
if {![file exists $def_file]} {
  puts "FAIL input: $def_file does not exist"
  exit 1
}
read_physical
read_timing
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failed
  }
}

# Constraints
# A name that matches nothing is only a warning to the timer, so the make rule also fails on
# the timer's "not found" warnings in this session's log.
# The spare flops' clock pins are tied until a fix uses them, so their unclocked pins are
# counted apart. Any other line of check_setup fails the check.
read_sdc $sdc_file
sta::with_output_to_variable setup_text { check_setup -verbose }
set findings {}
set spare_clocks 0
foreach line [split [string trim $setup_text] "\n"] {
  if {[regexp {^\s+spare_[^/]+/CLK$} $line]} {
    incr spare_clocks
  } elseif {![regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
    lappend findings $line
  }
}
set unclocked [regexp -inline {There are ([0-9]+) unclocked register} $setup_text]
if {[llength $unclocked] && [lindex $unclocked 1] != $spare_clocks} {
  lappend findings "[lindex $unclocked 1] unclocked register pins, of which $spare_clocks are spare flops"
}
verdict constrained [expr {[llength $findings] == 0}] \
  [expr {[llength $findings] == 0 ? "check_setup is clean but for $spare_clocks spare flop clock pins" : [lindex $findings 0]}]

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "[llength $macros] macros placed, inside the core, on grid, apart"}]

# Supplies
# Every POWER and GROUND pin of every instance must sit on VDD or VSS, so the pins on
# each net are counted against the supply pins that the instances' masters have.
set expected(POWER) 0
set expected(GROUND) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists supply_pins($master)]} {
    set supply_pins($master) {0 0}
    foreach mterm [$master getMTerms] {
      switch [$mterm getSigType] {
        POWER { lset supply_pins($master) 0 [expr {[lindex $supply_pins($master) 0] + 1}] }
        GROUND { lset supply_pins($master) 1 [expr {[lindex $supply_pins($master) 1] + 1}] }
      }
    }
  }
  incr expected(POWER) [lindex $supply_pins($master) 0]
  incr expected(GROUND) [lindex $supply_pins($master) 1]
}
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set found [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  verdict supply_pins_$net_name [expr {$found == $expected($type)}] \
    "$found of $expected($type) $type pins on $net_name"
}

# Block pins of the supplies; the power grid stage has already traced each net's shapes
# with check_power_grid, which stops the flow on a disconnected piece.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterms [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
  verdict grid_$net_name [expr {$bterms > 0}] "$bterms block pins"
}

puts "$failed failed"
exit [expr {$failed ? 1 : 0}]
