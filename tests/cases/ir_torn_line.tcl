# Copies a run's voltage files with the last field of one VSS row cut off, so that the
# per-instance IR check must stop on a line it cannot read.
lassign $argv source target
file mkdir $target
file copy -force $source/VDD.voltage.csv $target/VDD.voltage.csv

set input [open $source/VSS.voltage.csv]
set lines [split [string trimright [read $input] \n] \n]
close $input
set torn [lindex $lines 2]
set lines [lreplace $lines 2 2 [string range $torn 0 [string last , $torn]-1]]
set output [open $target/VSS.voltage.csv w]
puts $output [join $lines \n]
close $output
puts "line 3 of VSS.voltage.csv cut to: [lindex $lines 2]"
