# Copies the top's DEF without the component line of its first tile instance, so that the
# per-instance IR check cannot place that instance and must stop.
lassign $argv source target cell
set input [open $source]
set output [open $target w]
set removed ""
while {[gets $input line] >= 0} {
  if {$removed eq "" && [regexp {^\s*-\s+(\S+)\s+(\S+)\s} $line -> inst master] && $master eq $cell} {
    set removed $inst
    continue
  }
  puts $output $line
}
close $input
close $output
if {$removed eq ""} {
  puts "$source places no instance of $cell"
  exit 1
}
puts "component $removed removed from a copy of $source"
