set out $::env(STAGE_DIR)
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)

# BUMP GRID
# VDD and VSS bumps alternate in a checkerboard. The grid is centred on the die and holds
# as many whole bumps as fit inside the outline.
set columns [expr {int(floor(($width - $size) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $size) / $pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
          expr {double($value) / $dbu}
        }]
      }
    }
  }
}

# SOURCE POINTS
# A bump feeds every M9 strap of its net that runs under it across its whole width. Each
# such strap gets five points spread over the bump, because a single point per bump would
# crowd the bump's current into one spot of the thin M9.
set half [expr {$size / 2}]
set spread [expr {$size * 0.4}]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set fed {}
    foreach strap [lsort -real -index 0 [dict get $straps $net]] {
      lassign $strap left bottom right top
      if {$left < $x - $half || $right > $x + $half || $bottom > $y - $spread || $top < $y + $spread} {
        continue
      }
      set middle [expr {($left + $right) / 2}]
      set along {}
      foreach step {-2 -1 0 1 2} {
        lappend along [format {["M9", %.3f, %.3f]} $middle [expr {$y + $step * $spread / 2}]]
      }
      lappend fed [join $along {, }]
    }
    if {![llength $fed]} {
      error [format "the %s bump at (%.1f, %.1f) covers no M9 strap of its net" $net $x $y]
    }
    dict lappend points $net [format "# bump at (%.3f, %.3f)" $x $y] {*}[lmap line $fed {string cat $line ,}]
    dict incr bumps $net
  }
}

# TOML
set file [open $out/bumps.toml w]
puts $file [format "# %d bumps of %g um on a %g um checkerboard over the %.3f x %.3f um die" \
  [expr {$columns * $rows}] $size $pitch $width $height]
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  foreach line [dict get $points $net] {
    puts $file "  $line"
  }
  puts $file "\]"
}
close $file
puts [format "bumps: %d VDD and %d VSS bumps in %d columns and %d rows, first at (%.3f, %.3f) um, in %s/bumps.toml" \
  [dict get $bumps VDD] [dict get $bumps VSS] $columns $rows $first_x $first_y $out]
