read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# WINDOW
# The whole core, or with WIRE_WEST set, the core west of the first block instance.
set x_min [$core xMin]
set y_min [$core yMin]
set x_max [$core xMax]
set y_max [$core yMax]
if {[info exists ::env(WIRE_WEST)] && $::env(WIRE_WEST)} {
  set blocks [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] xMin
  }]
  if {![llength $blocks]} {
    error "wire density: no block instance to bound the west window"
  }
  set x_max [tcl::mathfunc::min {*}$blocks]
}
set area [expr {double($x_max - $x_min) * ($y_max - $y_min) / $dbu / $dbu}]

# NETS INSIDE THE WINDOW
# The half perimeter of each signal net whose pins all lie in the window.
set total 0.0
set nets 0
set unplaced 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} {
      incr unplaced
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  if {$left < $x_min || $right > $x_max || $bottom < $y_min || $top > $y_max} {
    continue
  }
  set total [expr {$total + double($right - $left + $top - $bottom) / $dbu}]
  incr nets
}
if {$unplaced} {
  error "wire density: $unplaced pins on unplaced cells"
}
if {!$nets} {
  error "wire density: no net inside the window"
}
puts [format "wire density: %d nets, %.0f um of half perimeter in %.1f x %.1f um (%.0f um2), %.1f um per um2" \
  $nets $total [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}] $area [expr {$total / $area}]]
