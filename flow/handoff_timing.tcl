# Slack of every endpoint of the hand-off netlist under one SDC at one corner

source flow/settings.tcl
source flow/view_libs.tcl
set corner $::env(CORNER)
set timing_sdc $::env(TIMING_SDC)
set summary_file $::env(SUMMARY)
set netlist_file $layout_dir/views/hga_tile.v
set spef_file $layout_dir/views/hga_tile.spef
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
}
foreach file [list $timing_sdc $netlist_file $spef_file] {
  if {![file readable $file]} {
    error "handoff timing: $file is missing"
  }
}

read_physical
suppress_message STA 1212
foreach lib [view_lib_files $corner] {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design
read_spef $spef_file

# The project's constraints take their port budgets from the built tree. A hand-off SDC
# ignores the flag.
set ::clock_tree_built 1
read_sdc $timing_sdc

# Endpoints
# An endpoint counts as checked where it has a finite slack. Slack is in ps.
set endpoint_lines {}
set checked(max) 0
set checked(min) 0
foreach pin [sta::endpoints] {
  set line [get_full_name $pin]
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      incr checked($side)
      append line [format "\t%.3f" $slack]
    } else {
      append line "\tunchecked"
    }
  }
  lappend endpoint_lines $line
}

set out [open $summary_file w]
puts $out "corner\t$corner"
puts $out "sdc\t$timing_sdc"
puts $out "spef\t$spef_file"
puts $out [format "worst_setup\t%.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "worst_hold\t%.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out "setup_endpoints\t$checked(max)"
puts $out "hold_endpoints\t$checked(min)"
foreach line $endpoint_lines {
  puts $out "endpoint\t$line"
}
close $out
puts "handoff timing: $corner, [file tail $timing_sdc], setup endpoints $checked(max), hold endpoints $checked(min)"
