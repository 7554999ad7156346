set level $::env(CHECK_LEVEL)
set max_layer $::env(CHECK_MAX_LAYER)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set checks 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  global checks
  puts "PASS $message"
  incr checks
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# LAYERS
set top_routing [[$tech findLayer $max_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $top_routing} {
      incr high
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high signal shapes above $max_layer"
} else {
  pass "signal pins and wires stay on $max_layer and below"
}

# SCAN
# Every flip-flop is a scan flip-flop on a chain of its clock, except the reset
# synchronizers, which keep the asynchronous reset that no scan flip-flop has.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    if {![string match *reset_sync* [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
}
if {[llength $plain]} {
  fail "[llength $plain] flip-flops are not scan flip-flops, first [lindex $plain 0]"
} else {
  pass "$scan scan flip-flops, no plain flip-flop outside the reset synchronizers"
}

# Follows a chain from its scan input port through SI and the next QN to the scan output.
# Buffers and inverters that repair put on a chain net are followed, up to four deep.
proc chain_step {net chain depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list end ""]
    }
  }
  if {$depth >= 4} {
    return [list none ""]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [chain_step [$output getNet] $chain [expr {$depth + 1}]]
        if {[lindex $found 0] ne "none"} {
          return $found
        }
      }
    }
  }
  return [list none ""]
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set visited [dict create]
  while {1} {
    lassign [chain_step $net $chain 0] kind inst
    if {$kind eq "end"} {
      return $length
    }
    if {$kind eq "none" || [dict exists $visited [$inst getName]]} {
      return -1
    }
    dict set visited [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      return -1
    }
  }
}

set chained 0
foreach chain {0 1} {
  set length [trace_chain $chain]
  if {$length < 0} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  } else {
    pass "scan chain $chain runs through $length flip-flops"
    incr chained $length
  }
}

if {$chained != $scan} {
  fail "chains hold $chained flip-flops of $scan scan flip-flops"
} else {
  pass "every scan flip-flop is on a chain"
}

# LEVEL RULES
if {$level eq "sanya_tile"} {

  # OUTLINE AND UTILIZATION
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  if {$aspect < 2.5 || $aspect > 3.5} {
    fail [format "outline %.1f x %.1f um has aspect %.2f, outside 2.5 to 3.5" $width $height $aspect]
  } else {
    pass [format "outline %.1f x %.1f um, aspect %.2f" $width $height $aspect]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  set limit $::env(CHECK_UTILIZATION)
  if {$utilization > $limit} {
    fail [format "utilization %.1f%% above %s%%" $utilization $limit]
  } else {
    pass [format "utilization %.1f%% within %s%%" $utilization $limit]
  }

  # PINS
  # Every signal pin is on the south edge on M5, where the tile faces the spine.
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != [$die yMin]} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] pins off the south edge or off M5, first [lindex $wrong 0]"
  } else {
    pass "every signal pin on the south edge on M5"
  }
} else {

  # TILE INSTANCES
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sanya_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances, expected 8"
  } else {
    pass "8 tile instances"
  }

  # ORIENTATION AND CHANNELS
  # North row R0 and south row MX, so that every tile's pin edge faces the spine.
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows [dict create north {} south {}]
  foreach inst $tiles {
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $middle ? "north" : "south"}]
    set expected [expr {$row eq "north" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] in the $row row is [$inst getOrient], expected $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed in place"
    }
    dict lappend rows $row [list [$box xMin] [$box xMax]]
  }
  foreach row {north south} {
    set spans [lsort -integer -index 0 [dict get $rows $row]]
    if {[llength $spans] != 4} {
      fail "$row row holds [llength $spans] tiles, expected 4"
      continue
    }
    for {set i 1} {$i < 4} {incr i} {
      set gap [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
      if {$gap < 0 || $gap > 10.0} {
        fail [format "$row row channel %d is %.2f um, outside 0 to 10 um" $i $gap]
      }
    }
  }
  pass "tile orientations and channels checked"

  # PIN SIDES
  # Dispatch, credits, ring, clocks, resets and scan on the west edge, issue and tags on the east.
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side [expr {[regexp {^(issue_|tag_in_|tag_out_)} $name] ? [$die xMax] : [$die xMin]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] != $side && [$box xMax] != $side} {
          lappend wrong $name
        }
      }
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] pins on the wrong edge, first [lindex $wrong 0]"
  } else {
    pass "pins on the west and east edges by interface"
  }
}

puts "floorplan check: $checks passed, $failures failed"
if {$failures} {
  exit 1
}
