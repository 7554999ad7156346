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
# Pins sit on M5 tracks with at least one free track between them, and keep clear of the
# M5 straps by the wide-metal spacing.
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

proc track_is_free {x blocked} {
  foreach range $blocked {
    if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
      return 0
    }
  }
  return 1
}

# Places a group from a first track eastwards, a given number of tracks apart, and
# returns the last track used.
proc place_group {pins first step} {
  global track_offset track_pitch pin_size blocked
  set track $first
  foreach pin $pins {
    while {![track_is_free [expr {$track_offset + $track * $track_pitch}] $blocked]} {
      incr track
    }
    place_pin -pin_name $pin -layer M5 -pin_size $pin_size \
      -location [list [expr {$track_offset + $track * $track_pitch}] [expr {[lindex $pin_size 1] / 2}]]
    incr track $step
  }
  return [expr {$track - $step}]
}

# Each group spreads over its share of the edge at a whole number of tracks per pin,
# three at least, so that neighbouring pins can drop their vias side by side: the west
# group from the west end, the middle group centred on the tile or just east of the
# west group, the east group ending at the east end.
set tracks [expr {int(($die_width - $track_offset) / $track_pitch)}]
set end_gap [expr {int(2.0 / $track_pitch)}]
proc spacing {count share} {
  global tracks
  return [expr {max(3, int($share * $tracks / $count))}]
}
set west_step [spacing [llength $west] 0.45]
set middle_step [spacing [llength $middle] 0.11]
set east_step [spacing [llength $east] 0.28]

set west_last [place_group $west $end_gap $west_step]
set middle_first [expr {max($tracks / 2 - [llength $middle] * $middle_step / 2, $west_last + $end_gap)}]
set middle_last [place_group $middle $middle_first $middle_step]
set east_first [expr {$tracks - $end_gap - [llength $east] * $east_step}]
if {$middle_last + $end_gap > $east_first} {
  error "pin groups overlap: middle ends at track $middle_last, east starts at $east_first"
}
set east_last [place_group $east $east_first $east_step]

puts [format "pins: %d west every %d tracks up to %.1f um, %d middle every %d tracks from %.1f to %.1f um, %d east every %d tracks from %.1f to %.1f um" \
  [llength $west] $west_step [expr {$west_last * $track_pitch}] \
  [llength $middle] $middle_step [expr {$middle_first * $track_pitch}] [expr {$middle_last * $track_pitch}] \
  [llength $east] $east_step [expr {$east_first * $track_pitch}] [expr {$east_last * $track_pitch}]]
