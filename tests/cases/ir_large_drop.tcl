# Copies a run's voltage files with every VDD pin of one cell that draws current 50 mV
# below the supply, so that the per-instance IR check must miss.
lassign $argv source target supply power
file mkdir $target
file copy -force $source/VSS.voltage.csv $target/VSS.voltage.csv

# FIRST CELL THAT DRAWS CURRENT
set input [open $power]
set header [split [gets $input] \t]
set victim ""
while {$victim eq "" && [gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields [lsearch -exact $header total_w]] > 0} {
    set victim [lindex $fields [lsearch -exact $header instance]]
  }
}
close $input
if {$victim eq ""} {
  puts "no instance of $power draws current"
  exit 1
}

# COPY WITH ITS PINS LOWERED
set input [open $source/VDD.voltage.csv]
set output [open $target/VDD.voltage.csv w]
puts $output [gets $input]
set lowered 0
while {[gets $input line] >= 0} {
  set fields [split $line ,]
  if {[string map {\\ {}} [lindex $fields 0]] eq $victim} {
    set line [join [lreplace $fields end end [format %.6f [expr {$supply - 0.05}]]] ,]
    incr lowered
  }
  puts $output $line
}
close $input
close $output
puts "$lowered VDD pins of $victim set to [format %.3f [expr {$supply - 0.05}]] V"
