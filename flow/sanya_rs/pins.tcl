set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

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

# Bits of lane or port i of a bus of count equal fields.
proc field_bits {name count i} {
  set bits [bus_bits $name]
  set width [expr {[llength $bits] / $count}]
  return [lrange $bits [expr {$i * $width}] [expr {($i + 1) * $width - 1}]]
}

# WEST EDGE, NORTH TO SOUTH
# The ring and scan chains leave the controller for tile 0 in the north row and come back
# from tile 7 in the south row, so they enter at the north end and leave at the south end.
# The dispatch lanes, lane 0 first, and the credits fill the middle beside the clock.
set west {}
lappend west {*}[bus_bits scan_in] scan_en test_mode ring_clk ring_rst_n
foreach field {valid done write hop addr data} {
  lappend west {*}[bus_bits ring_in_$field]
}
lappend west {*}[bus_bits credit_tile]
set lanes 6
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} {
    lappend west clk rst_n
  }
  lappend west {*}[field_bits dispatch_valid $lanes $lane] {*}[field_bits dispatch_type $lanes $lane]
  foreach field {src1 src2 flags dst} {
    lappend west {*}[field_bits dispatch_${field}_valid $lanes $lane] {*}[field_bits dispatch_${field}_tag $lanes $lane]
  }
  foreach field {rob opcode latency} {
    lappend west {*}[field_bits dispatch_$field $lanes $lane]
  }
}
foreach field {valid done write hop addr data} {
  lappend west {*}[bus_bits ring_out_$field]
}
lappend west {*}[bus_bits scan_out]

# EAST EDGE, NORTH TO SOUTH
# The north row holds the even ports and the south row the odd ones, so each half of the
# edge takes its row's issue payloads, the westernmost tile outermost. The tag buses come
# from the spine register bank and the load-tag registers, which sit on the spine's middle.
proc issue_bits {port} {
  set bits [concat [field_bits issue_valid 8 $port] [field_bits issue_opcode 8 $port] [field_bits issue_rob 8 $port]]
  foreach field {dst src1 src2 flags} {
    lappend bits {*}[field_bits issue_${field}_valid 8 $port] {*}[field_bits issue_${field}_tag 8 $port]
  }
  return $bits
}
proc tag_out_bits {port} {
  return [concat [field_bits tag_out_valid 8 $port] [field_bits tag_out_value 8 $port]]
}
set east {}
foreach port {0 2 4 6} {
  lappend east {*}[issue_bits $port]
}
foreach port {0 2 4 6} {
  lappend east {*}[tag_out_bits $port]
}
foreach bus {0 1} {
  lappend east {*}[field_bits tag_in_valid 2 $bus] {*}[field_bits tag_in_value 2 $bus]
}
foreach port {7 5 3 1} {
  lappend east {*}[tag_out_bits $port]
}
foreach port {7 5 3 1} {
  lappend east {*}[issue_bits $port]
}

set placed [concat $west $east]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && $name ni $placed} {
    error "pin $name has no place in the pin order"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a pin is placed twice"
}

# TRACKS
# Both edges run across the spine, between the tile rows, on the horizontal layers M4 and
# M6 in turn. A pin keeps clear of the M6 straps and of the tile halos.
set layers {M4 M6}
set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
set pin_width {M4 0.024 M6 0.032}
set pin_length 0.192
set low [expr {$spine_bottom + $::env(TILE_HALO)}]
set high [expr {$spine_top - $::env(TILE_HALO)}]
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend blocked [list [expr {double([$wire yMin]) / $dbu - 0.1}] [expr {double([$wire yMax]) / $dbu + 0.1}]]
      }
    }
  }
}

# The free tracks of a layer in the band, north first.
proc free_tracks {layer} {
  global track_offset track_pitch low high blocked
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set tracks {}
  for {set n [expr {int(ceil(($high - $offset) / $pitch))}]} {$offset + $n * $pitch >= $low} {incr n -1} {
    set y [expr {$offset + $n * $pitch}]
    if {$y > $high} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  return $tracks
}

# Pins alternate between the layers, and each layer's share spreads evenly over its free tracks.
proc place_edge {pins x} {
  global layers pin_width pin_length
  foreach layer $layers {
    set share {}
    for {set k [lsearch $layers $layer]} {$k < [llength $pins]} {incr k 2} {
      lappend share [lindex $pins $k]
    }
    set tracks [free_tracks $layer]
    if {[llength $tracks] < 2 * [llength $share]} {
      error "[llength $share] pins need every other one of [llength $tracks] $layer tracks"
    }
    set spacing [expr {double([llength $tracks]) / [llength $share]}]
    set index 0
    foreach pin $share {
      set y [lindex $tracks [expr {int(($index + 0.5) * $spacing)}]]
      place_pin -pin_name $pin -layer $layer -location [list $x $y] \
        -pin_size [list $pin_length [dict get $pin_width $layer]]
      incr index
    }
  }
}

# With a west block the west pins spread over the block's edge, clear of the die's corners.
set east_low $low
set east_high $high
if {$west_block > 0} {
  set spread [expr {($high - $low) * $::env(WEST_PIN_SPREAD) / 2}]
  set middle [expr {($high + $low) / 2}]
  set low [expr {max($margin + 1.0, $middle - $spread)}]
  set high [expr {min($die_height - $margin - 1.0, $middle + $spread)}]
}
place_edge $west [expr {$pin_length / 2}]
puts [format "pins: %d west between y %.2f and %.2f um on M4 and M6" [llength $west] $low $high]
set low $east_low
set high $east_high
place_edge $east [expr {$die_width - $pin_length / 2}]
puts [format "pins: %d east between y %.2f and %.2f um on M4 and M6" [llength $east] $low $high]
