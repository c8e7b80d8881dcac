# Bad inputs of the spare report, from a routed DEF: a spare output that drives a function
# net, a spare input taken off its tie, and a map version bit without its open tie

source flow/settings.tcl
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
set out_dir $::env(BAD_DIR)
file mkdir $out_dir

proc first_spare {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no cell matches $pattern"
}

# Output driving a read data register's input
set inverter [first_spare spare_ctrl*_inv_*]
set register ""
foreach inst [$block getInsts] {
  if {[string match u_ctrl.axil_rdata* [$inst getName]]} {
    set register $inst
    break
  }
}
set net [[$register findITerm D] getNet]
foreach iterm [$inverter getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $net
  }
}
write_def $out_dir/output_used.def
foreach iterm [$inverter getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

# Input off its tie
set nand [first_spare spare_mac*_nand2_*]
[$nand findITerm A] disconnect
write_def $out_dir/input_open.def
[$nand findITerm A] connect [[[first_spare spare_mac*_tie_*] findITerm L] getNet]

# Map version bit without its open tie
source flow/version_bits.tcl
odb::dbInst_destroy [version_partner $block [dict get [version_ties $block] 3]]
write_def $out_dir/version_partner_missing.def
