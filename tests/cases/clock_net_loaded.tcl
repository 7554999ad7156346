# Copies a SPEF file with the capacitance of the busiest leaf clock net made 50 times
# larger, so that its registers' clock arrives late and the skew check must miss.
lassign $argv source target

# BUSIEST CLOCK NET
# Extraction may name nets by number through the name map.
set input [open $source]
set busiest ""
set most 0
set mapped 0
while {[gets $input line] >= 0} {
  if {$line eq "*PORTS" || [string match {\*D_NET *} $line]} {
    set mapped 1
  }
  if {!$mapped && [regexp {^(\*\d+) (\S+)$} $line -> number name]} {
    set names($number) $name
  } elseif {[regexp {^\*D_NET (\S+)} $line -> net]
      && [string match clknet_* [expr {[info exists names($net)] ? $names($net) : $net}]]} {
    set loads 0
  } elseif {[regexp {^\*I \S+ I\M} $line] && [info exists loads]} {
    incr loads
  } elseif {$line eq "*END" && [info exists loads]} {
    if {$loads > $most} {
      set most $loads
      set busiest $net
    }
    unset loads
  }
}
close $input
if {$busiest eq ""} {
  puts "no clock tree net in $source"
  exit 1
}

# COPY WITH ITS CAPACITANCE SCALED
set input [open $source]
set output [open $target w]
set section ""
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*D_NET (\S+)} $line -> net]} {
    set inside [expr {$net eq $busiest}]
    if {$inside && [regexp {^(\*D_NET \S+ )(\S+)$} $line -> head total]} {
      set line $head[expr {50 * $total}]
    }
  } elseif {[regexp {^\*(\w+)} $line -> section]} {
  } elseif {$inside && $section eq "CAP" && [regexp {^(\d+ .*\s)(\S+)$} $line -> head value]} {
    set line $head[expr {50 * $value}]
  }
  puts $output $line
}
close $input
close $output
if {[info exists names($busiest)]} {
  set busiest $names($busiest)
}
puts "loaded $busiest, $most registers, with 50 times its capacitance"
