# Verilog netlist of a placed or routed DEF, for gate-level simulation

source flow/settings.tcl
read_physical
read_def $::env(DEF)

# Taps, fillers and decaps have no signal pins and no model
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(NETLIST_OUT)
