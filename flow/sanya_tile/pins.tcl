set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]

# Bits of a bus, lowest first.
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base index] && $base eq $name} {
      lappend bits [list $index $pin]
    }
  }
  if {![llength $bits]} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# PIN ORDER
# The tile's south edge faces the top's spine, which runs east-west with the dispatch and
# steering logic at its west end, the spine tag registers at its centre, and the issue and
# tag outputs leaving at its east end. The ring, the resets, scan and the lanes are
# therefore placed west, the spine tags and clocks in the middle, and the results east.
set west {}
foreach field {valid done write hop addr data} {
  lappend west {*}[bus_bits ring_in_$field]
}
foreach field {valid done write hop addr data} {
  lappend west {*}[bus_bits ring_out_$field]
}
lappend west ring_enable ring_rst_n rst_n scan_en test_mode
foreach chain {0 1} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set take_lane [bus_bits take_lane]
set width [expr {[llength $take_lane] / 2}]
foreach take {0 1} {
  lappend west "take_valid\[$take\]" {*}[lrange $take_lane [expr {$width * $take}] [expr {$width * $take + $width - 1}]]
}

# Every entry's write port picks one of the six lanes for each bit, so the six copies of
# a bit sit side by side.
set lanes 6
foreach field {src1_valid src1_tag src1_ready src2_valid src2_tag src2_ready
               flags_valid flags_tag flags_ready dst_valid dst_tag rob opcode latency} {
  set bits [bus_bits lane_$field]
  set width [expr {[llength $bits] / $lanes}]
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend west [lindex $bits [expr {$lane * $width + $bit}]]
    }
  }
}

set middle {}
set spine_tag [bus_bits spine_tag]
set spine_valid [bus_bits spine_valid]
set buses [llength $spine_valid]
for {set bus 0} {$bus < $buses} {incr bus} {
  if {$bus == $buses / 2} {
    lappend middle clk ring_clk
  }
  lappend middle [lindex $spine_valid $bus] {*}[lrange $spine_tag [expr {8 * $bus}] [expr {8 * $bus + 7}]]
}

set east [list result_valid {*}[bus_bits result_tag] issue_valid]
foreach field {dst src1 src2 flags} {
  lappend east issue_${field}_valid {*}[bus_bits issue_${field}_tag]
}
lappend east {*}[bus_bits issue_rob] {*}[bus_bits issue_opcode]

set placed [concat $west $middle $east]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ni $placed} {
    error "pin $name has no place in the pin order"
  }
}

# M5 TRACKS
# Pins sit on M5 tracks and keep clear of the M5 straps by the wide-metal spacing.
set track_offset 0.012
set track_pitch 0.048
set pin_size {0.024 0.192}
set clearance [expr {0.072 + 0.012}]
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend blocked [list [expr {[$wire xMin] / 1000.0 - $clearance}] [expr {[$wire xMax] / 1000.0 + $clearance}]]
      }
    }
  }
}

# Free tracks along the edge, 2 um in from each corner.
set tracks [expr {int(($die_width - $track_offset) / $track_pitch)}]
set end_gap [expr {int(2.0 / $track_pitch)}]
set free {}
for {set track $end_gap} {$track <= $tracks - $end_gap} {incr track} {
  set x [expr {$track_offset + $track * $track_pitch}]
  set open 1
  foreach range $blocked {
    if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
      set open 0
    }
  }
  if {$open} {
    lappend free $x
  }
}

# Places a group on every step-th free track from a first one, and returns the last used.
proc place_group {pins first step} {
  global free pin_size
  set index $first
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -pin_size $pin_size \
      -location [list [lindex $free $index] [expr {[lindex $pin_size 1] / 2}]]
    incr index $step
  }
  return [expr {$index - $step}]
}

# Each group spreads over its share of the free tracks at a whole number of tracks per
# pin, three at least, so that neighbouring pins can drop their vias side by side: the
# west group from the west end, the middle group centred on the tile or just east of the
# west group, the east group ending at the east end.
set count [llength $free]
proc spacing {pins share} {
  global count
  return [expr {max(3, int($share * $count / [llength $pins]))}]
}
set west_step [spacing $west 0.45]
set middle_step [spacing $middle 0.11]
set east_step [spacing $east 0.28]
set centre [lsearch -sorted -real -bisect $free [expr {$die_width / 2}]]

set west_last [place_group $west 0 $west_step]
set middle_first [expr {max($centre - [llength $middle] * $middle_step / 2, $west_last + $west_step)}]
set middle_last [place_group $middle $middle_first $middle_step]
set east_first [expr {$count - 1 - ([llength $east] - 1) * $east_step}]
if {$middle_last + $middle_step > $east_first} {
  error "pin groups overlap: the middle group ends at [lindex $free $middle_last] um, the east group starts at [lindex $free $east_first] um"
}
set east_last [place_group $east $east_first $east_step]

puts [format "pins: %d west every %d free tracks up to %.1f um, %d middle every %d from %.1f to %.1f um, %d east every %d from %.1f to %.1f um" \
  [llength $west] $west_step [lindex $free $west_last] \
  [llength $middle] $middle_step [lindex $free $middle_first] [lindex $free $middle_last] \
  [llength $east] $east_step [lindex $free $east_first] [lindex $free $east_last]]
