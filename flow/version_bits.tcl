# Map version ties
# Each bit of ID[15:8] has a tie-high and a tie-low cell in u_ctrl.u_version.g_bit[N], and
# one of them drives it. A bit is known by the read data register that its driving tie
# reaches through the read logic, so a metal fix may move it to either tie. Ties with their
# output open are skipped.
proc version_ties {block} {
  set ties [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_ctrl.u_version.* $name]} {
      continue
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[version_tie_output $inst] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set reached {}
    set nets [list $net]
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

# The other tie of a bit's pair
proc version_partner {block tie} {
  set name [$tie getName]
  if {[regsub {u_high$} $name u_low other] == 0 && [regsub {u_low$} $name u_high other] == 0} {
    error "$name is not a tie of a map version pair"
  }
  set partner [$block findInst $other]
  if {$partner eq "NULL"} {
    error "$name has no partner $other"
  }
  return $partner
}
