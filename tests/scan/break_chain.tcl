# Copy of a netlist (.v) or DEF with one scan link cut or two swapped, for showing that the checks fail

lassign $argv mode chain listing input output
if {$mode ni {cut swap}} {
  error "unknown mode $mode, expected cut or swap"
}

set names {}
set channel [open $listing]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  lassign $line line_chain position name
  if {$line_chain == $chain} {
    lappend names $name
  }
}
close $channel
if {[llength $names] < 2} {
  error "chain $chain has [llength $names] flops in $listing"
}
# The middle flop loses its scan input (held low in Verilog), or swaps it with the next flop.
set middle [expr {[llength $names] / 2}]
set first [lindex $names $middle]
set second [lindex $names [expr {$middle + 1}]]

set channel [open $input]
set text [read $channel]
close $channel

if {[string match *.def $input]} {
  set first_pin "( [string map {\[ \\\[ \] \\\]} $first] SI )"
  set second_pin "( [string map {\[ \\\[ \] \\\]} $second] SI )"
  foreach pin [list $first_pin $second_pin] {
    if {[string first $pin $text] < 0} {
      error "$input has no connection $pin"
    }
  }
  if {$mode eq "cut"} {
    set text [string map [list $first_pin ""] $text]
  } else {
    set text [string map [list $first_pin $second_pin $second_pin $first_pin] $text]
  }
} else {
  # Range of the net name in the SI connection of an instance
  proc si_range {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
      error "no instance $name"
    }
    set pin [string first ".SI(" $text $start]
    set end [string first ")" $text $pin]
    list [expr {$pin + 4}] [expr {$end - 1}]
  }
  lassign [si_range $text $first] first_start first_end
  lassign [si_range $text $second] second_start second_end
  set first_net [string range $text $first_start $first_end]
  set second_net [string range $text $second_start $second_end]
  if {$mode eq "cut"} {
    set text [string replace $text $first_start $first_end "1'b0"]
  } elseif {$first_start < $second_start} {
    set text [string replace $text $second_start $second_end $first_net]
    set text [string replace $text $first_start $first_end $second_net]
  } else {
    set text [string replace $text $first_start $first_end $second_net]
    set text [string replace $text $second_start $second_end $first_net]
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "chain $chain: $mode at position $middle ($first) in $output"
