# COLOUR SCALE
# Pale yellow for the least drop to dark red for the most, linear in the drop.
set map_ramp {{255 255 204} {254 217 118} {253 141 60} {227 26 28} {128 0 38}}
set map_empty {215 215 215}
set map_colours {VDD {0 70 200} VSS {0 140 60} outline {60 60 60} mark {0 0 0}}

proc map_colour {value low high} {
  set stops [expr {[llength $::map_ramp] - 1}]
  set t [expr {$high > $low ? ($value - $low) / ($high - $low) : 0.0}]
  set t [expr {min(1.0, max(0.0, $t)) * $stops}]
  set index [expr {min($stops - 1, int($t))}]
  set fraction [expr {$t - $index}]
  return [lmap from [lindex $::map_ramp $index] to [lindex $::map_ramp $index+1] {
    expr {int(round($from + ($to - $from) * $fraction))}
  }]
}

proc png_chunk {type data} {
  set body [encoding convertto ascii $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

# $rows holds one list of R G B values per pixel row, top row first.
proc write_png {path width height rows} {
  set raw ""
  foreach row $rows {
    append raw [binary format cc* 0 $row]
  }
  set file [open $path wb]
  puts -nonewline $file [binary format c* {137 80 78 71 13 10 26 10}]
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

# DROP MAP
# A picture is a dict: region {x0 y0 x1 y1} and step in um, points as a flat list of x y
# drop, fills {x0 y0 x1 y1 drop}, outlines {x0 y0 x1 y1}, bumps {net x y size}, mark {x y},
# and low and high, the drops of the lightest and the darkest colour.
proc draw_map {path picture} {
  lassign [dict get $picture region] x0 y0 x1 y1
  set step [dict get $picture step]
  set low [dict get $picture low]
  set high [dict get $picture high]
  set width [expr {int(ceil(($x1 - $x0) / $step))}]
  set height [expr {int(ceil(($y1 - $y0) / $step))}]
  set ::map_x0 $x0
  set ::map_y0 $y0
  set ::map_step $step

  # Bins
  set bins [lrepeat [expr {$width * $height}] ""]
  foreach fill [dict get $picture fills] {
    lassign [map_clip [map_box [lrange $fill 0 3]] $width $height] left bottom right top
    for {set j $bottom} {$j <= $top} {incr j} {
      for {set i $left} {$i <= $right} {incr i} {
        lset bins [expr {$j * $width + $i}] [lindex $fill 4]
      }
    }
  }
  foreach {x y drop} [dict get $picture points] {
    set i [expr {int(($x - $x0) / $step)}]
    set j [expr {int(($y - $y0) / $step)}]
    if {$i < 0 || $j < 0 || $i >= $width || $j >= $height} {
      continue
    }
    set k [expr {$j * $width + $i}]
    set old [lindex $bins $k]
    if {$old eq "" || $drop > $old} {
      lset bins $k $drop
    }
  }

  # Gaps between pins
  # Each cell gives one point on its rail, and the rails of one net are 0.54 um apart, so
  # an empty bin takes the nearest point within 1.5 um along the row and 0.6 um across.
  set bins [map_close $bins $width $height 1 $width [expr {int(1.5 / $step)}]]
  set bins [map_close $bins $height $width $width 1 [expr {int(0.6 / $step)}]]

  # Pixels
  set pixels {}
  foreach drop $bins {
    lappend pixels [expr {$drop eq "" ? $::map_empty : [map_colour $drop $low $high]}]
  }
  foreach outline [dict get $picture outlines] {
    map_frame pixels $width $height [map_box $outline] 1 [dict get $::map_colours outline]
  }
  foreach bump [dict get $picture bumps] {
    lassign $bump net x y size
    set half [expr {$size / 2.0}]
    set box [map_box [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
    map_frame pixels $width $height $box 2 [dict get $::map_colours $net]
  }
  if {[llength [dict get $picture mark]]} {
    lassign [map_box [concat [dict get $picture mark] [dict get $picture mark]]] i j
    for {set b [expr {$j - 9}]} {$b <= $j + 9} {incr b} {
      for {set a [expr {$i - 9}]} {$a <= $i + 9} {incr a} {
        set distance [expr {hypot($a - $i, $b - $j)}]
        if {$distance >= 6 && $distance <= 8.5 && $a >= 0 && $a < $width && $b >= 0 && $b < $height} {
          lset pixels [expr {$b * $width + $a}] [dict get $::map_colours mark]
        }
      }
    }
  }

  # Rows, with the colour bar under the map
  set rows {}
  for {set j [expr {$height - 1}]} {$j >= 0} {incr j -1} {
    lappend rows [concat {*}[lrange $pixels [expr {$j * $width}] [expr {($j + 1) * $width - 1}]]]
  }
  set white [lrepeat $width 255 255 255]
  set bar {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bar {*}[map_colour [expr {$low + ($high - $low) * $i / max(1.0, $width - 1)}] $low $high]
  }
  lappend rows {*}[lrepeat 6 $white] {*}[lrepeat 14 $bar]
  write_png $path $width [expr {$height + 20}] $rows
}

# A box in um as the bins it covers: left, bottom, right and top.
proc map_box {box} {
  return [lmap value $box origin [list $::map_x0 $::map_y0 $::map_x0 $::map_y0] {
    expr {int(floor(($value - $origin) / $::map_step))}
  }]
}

proc map_clip {bins width height} {
  lassign $bins left bottom right top
  return [list [expr {max(0, $left)}] [expr {max(0, $bottom)}] [expr {min($width - 1, $right)}] [expr {min($height - 1, $top)}]]
}

# Closes gaps along one axis. A line of $length bins starts every $line_step bins, and its
# bins lie $bin_step apart.
proc map_close {bins lines length line_step bin_step radius} {
  if {$radius < 1} {
    return $bins
  }
  set result $bins
  for {set line 0} {$line < $lines} {incr line} {
    set base [expr {$line * $line_step}]
    set near [lrepeat $length ""]
    set last -1
    for {set n 0} {$n < $length} {incr n} {
      if {[lindex $bins [expr {$base + $n * $bin_step}]] ne ""} {
        set last $n
      } elseif {$last >= 0 && $n - $last <= $radius} {
        lset near $n $last
      }
    }
    set last -1
    for {set n [expr {$length - 1}]} {$n >= 0} {incr n -1} {
      if {[lindex $bins [expr {$base + $n * $bin_step}]] ne ""} {
        set last $n
      } elseif {$last >= 0 && $last - $n <= $radius} {
        set other [lindex $near $n]
        if {$other eq "" || $last - $n < $n - $other} {
          lset near $n $last
        }
      }
    }
    for {set n 0} {$n < $length} {incr n} {
      set from [lindex $near $n]
      if {$from ne ""} {
        lset result [expr {$base + $n * $bin_step}] [lindex $bins [expr {$base + $from * $bin_step}]]
      }
    }
  }
  return $result
}

# Only the part of a frame that lies on the map is drawn.
proc map_frame {name width height box thickness colour} {
  upvar 1 $name pixels
  lassign $box left bottom right top
  lassign [map_clip $box $width $height] first_i first_j last_i last_j
  for {set j $first_j} {$j <= $last_j} {incr j} {
    for {set i $first_i} {$i <= $last_i} {incr i} {
      if {$i - $left < $thickness || $right - $i < $thickness || $j - $bottom < $thickness || $top - $j < $thickness} {
        lset pixels [expr {$j * $width + $i}] $colour
      }
    }
  }
}
