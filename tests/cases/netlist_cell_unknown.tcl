# Copies a netlist with the first connected kit cell renamed to one that no library
# holds, so that the flat timing must find an unlinked instance.
lassign $argv source target
set input [open $source]
set output [open $target w]
set renamed ""
while {[gets $input line] >= 0} {
  if {$renamed eq "" && [regexp {^(\s*)(\w+_ASAP7_75t_\w+)(\s.*)$} $line -> indent cell rest]
      && ![string match {*();*} $rest]} {
    set renamed $cell
    set line "$indent${cell}_UNKNOWN$rest"
  }
  puts $output $line
}
close $input
close $output
if {$renamed eq ""} {
  puts "no kit cell in $source"
  exit 1
}
puts "renamed the first $renamed to ${renamed}_UNKNOWN"
