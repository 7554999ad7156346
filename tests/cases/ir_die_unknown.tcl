# Copies the head of a DEF up to its components without the DIEAREA line, so that the
# per-instance IR check cannot place the tile and must stop.
lassign $argv source target
set input [open $source]
set output [open $target w]
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*DIEAREA\s} $line]} {
    incr removed
    continue
  }
  puts $output $line
  if {[regexp {^\s*COMPONENTS\s} $line]} {
    break
  }
}
close $input
close $output
if {!$removed} {
  puts "$source has no DIEAREA line to remove"
  exit 1
}
puts "DIEAREA removed from a copy of $source"
