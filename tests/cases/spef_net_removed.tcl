# Copies a SPEF file without the first net that drives a cell input, so that the flat
# timing must find a loaded net with no parasitics.
lassign $argv source target
set input [open $source]
set output [open $target w]
set removed ""
set net {}
set mapped 0
while {[gets $input line] >= 0} {
  if {$line eq "*PORTS" || [string match {\*D_NET *} $line]} {
    set mapped 1
  }
  if {!$mapped && [regexp {^(\*\d+) (\S+)$} $line -> number name]} {
    set names($number) $name
  }
  if {[string match {\*D_NET *} $line]} {
    set net [list $line]
    continue
  }
  if {![llength $net]} {
    puts $output $line
    continue
  }
  lappend net $line
  if {$line ne "*END"} {
    continue
  }
  if {$removed eq "" && [regexp -line {^\*I \S+ I\M} [join $net \n]]} {
    regexp {^\*D_NET (\S+)} [lindex $net 0] -> removed
  } else {
    puts $output [join $net \n]
  }
  set net {}
}
close $input
close $output
if {$removed eq ""} {
  puts "no loaded net in $source"
  exit 1
}
if {[info exists names($removed)]} {
  set removed $names($removed)
}
puts "removed net $removed"
