# Copy of the RTL in which one register loses its reset, for showing that the X check fails

lassign $argv rtl_dir out_dir file register

file delete -force $out_dir
file mkdir $out_dir
foreach source [glob -directory $rtl_dir *.sv] {
  file copy $source $out_dir
}

set channel [open [file join $rtl_dir $file]]
set lines [split [read $channel] \n]
close $channel

# The register's first nonblocking assignment is taken to be its reset.
set index [lsearch -regexp $lines "^\\s*$register\\s*<="]
if {$index < 0} {
  error "$file assigns no $register"
}
puts "$file:[expr {$index + 1}]: removed [string trim [lindex $lines $index]]"
set lines [lreplace $lines $index $index]

set channel [open [file join $out_dir $file] w]
puts -nonewline $channel [join $lines \n]
close $channel
