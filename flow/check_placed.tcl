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
read_sdc $sdc_file
set_parasitics
estimate_parasitics -placement
sta::with_output_to_variable setup_text { check_setup -verbose }
set setup_text [string trim $setup_text]
verdict constrained [expr {$setup_text eq ""}] \
  [expr {$setup_text eq "" ? "check_setup is clean" : [lindex [split $setup_text "\n"] 0]}]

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
set loose 0
set first_loose ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr loose
      if {$first_loose eq ""} {
        set first_loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supply_pins [expr {$loose == 0}] \
  [expr {$loose ? "$loose supply pins off their net, first $first_loose" : "every supply pin on its supply net"}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterms [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
  verdict grid_$net_name [expr {$bterms > 0}] "$bterms block pins"
  if {$bterms > 0} {
    check_power_grid -net $net_name
  }
}

puts "$failed failed"
exit [expr {$failed ? 1 : 0}]
