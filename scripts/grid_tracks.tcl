# INPUTS
foreach name {GRID_DB GRID_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {M3 M4}

# SUPPLY SHAPES BY LAYER
# Each shape is kept as its span across the tracks and its length along them.
foreach name $layers {
  set spans($name) {}
}
proc add_shape {name across_min across_max along} {
  lappend ::spans($name) [list $across_min $across_max $along]
}
proc add_box {layer xmin ymin xmax ymax} {
  set name [$layer getName]
  if {$name ni $::layers} {
    return
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    add_shape $name $xmin $xmax [expr {$ymax - $ymin}]
  } else {
    add_shape $name $ymin $ymax [expr {$xmax - $xmin}]
  }
}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          add_box $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
        }
      } else {
        add_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
if {$supply_nets == 0} {
  error "the database has no supply net"
}

# TRACKS
# A track counts as cut where a supply shape on its layer overlaps the track's wire width.
set core [$block getCoreArea]
set out [open $::env(GRID_OUT) w]
puts $out [format "%-6s %-10s %8s %8s %8s %10s %14s" layer direction tracks cut share \
  shapes "cut length"]
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set low [$core xMin]
    set high [$core xMax]
    set length [$core dy]
    set positions [$grid getGridX]
  } else {
    set low [$core yMin]
    set high [$core yMax]
    set length [$core dx]
    set positions [$grid getGridY]
  }
  set tracks {}
  foreach position [lsort -integer -unique $positions] {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  if {![llength $tracks]} {
    error "no $name track in the core"
  }
  if {![llength $spans($name)]} {
    error "no supply shape on $name"
  }
  array unset blocked
  set shapes 0
  foreach span $spans($name) {
    lassign $span from to along
    set first [lsearch -integer -sorted -bisect $tracks [expr {$from - $half}]]
    if {$first < 0 || [lindex $tracks $first] <= $from - $half} {
      incr first
    }
    set counted 0
    for {set index $first} {$index < [llength $tracks]} {incr index} {
      set track [lindex $tracks $index]
      if {$track - $half >= $to} {
        break
      }
      if {$track + $half > $from} {
        if {![info exists blocked($track)]} {
          set blocked($track) 0
        }
        set blocked($track) [expr {$blocked($track) + $along}]
        set counted 1
      }
    }
    incr shapes $counted
  }
  set cut [array size blocked]
  set covered 0
  foreach track [array names blocked] {
    set covered [expr {$covered + min($blocked($track), $length)}]
  }
  puts $out [format "%-6s %-10s %8d %8d %7.1f%% %10d %13.1f%%" $name \
    [string tolower [$layer getDirection]] [llength $tracks] $cut \
    [expr {100.0 * $cut / [llength $tracks]}] $shapes \
    [expr {100.0 * $covered / ($length * double([llength $tracks]))}]]
}
close $out
