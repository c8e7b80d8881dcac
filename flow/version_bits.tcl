# Map version ties
# Synthesis gives each bit of ID[15:8] a tie cell of its own in u_ctrl.u_version. A bit is
# known by the read data register that its tie reaches through the read logic.
proc version_ties {block} {
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_ctrl.u_version.* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set reached {}
    set nets [list [[lindex [version_tie_output $inst] 0] getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[regexp {^u_ctrl\.axil_rdata\\?\[([0-9]+)\\?\]} [$load getName] -> bit]} {
            lappend reached $bit
          } elseif {![string match *DFF* [[$load getMaster] getName]] && ![string match SDF* [[$load getMaster] getName]]} {
            foreach out [$load getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
    set reached [lsort -unique $reached]
    if {[llength $reached] != 1 || [lindex $reached 0] < 8 || [lindex $reached 0] > 15} {
      error "map version tie [$inst getName] reaches read data bits {$reached}"
    }
    set bit [expr {[lindex $reached 0] - 8}]
    if {[dict exists $ties $bit]} {
      error "two map version ties reach ID bit [expr {$bit + 8}]"
    }
    dict set ties $bit $inst
  }
  if {[dict size $ties] != 8} {
    error "[dict size $ties] map version ties found, 8 expected"
  }
  return $ties
}

proc version_tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
