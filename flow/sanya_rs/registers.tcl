set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ports and the block and flip-flop outputs that reach a pin through at most a given
# number of gates. Buffers and inverters do not count.
proc sources_of {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found [$inst getName]/[[$driver getMTerm] getName]
      continue
    }
    set inputs [lmap input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set input
    }]
    set level [expr {[llength $inputs] > 1 ? $depth - 1 : $depth}]
    if {$level < 0} {
      continue
    }
    foreach input $inputs {
      lappend found {*}[sources_of $input $level]
    }
  }
  return $found
}

# The flip-flops whose data input comes, through at most two gates, from a source that
# passes a test.
proc flops_fed_by {test} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    foreach source [sources_of $data 2] {
      if {[{*}$test $source]} {
        lappend flops $inst
        break
      }
    }
  }
  return $flops
}

# The loads that an output reaches through buffers and inverters: block pins by name, and
# any other cell or port as "logic".
proc loads_of {output} {
  set found {}
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]]} {
    lappend found logic
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[$master isBlock]} {
      lappend found [$inst getName]/[[$load getMTerm] getName]
    } elseif {![$master isSequential] && [llength $outputs] == 1 && [llength $inputs] == 1} {
      lappend found {*}[loads_of [lindex $outputs 0]]
    } else {
      lappend found logic
    }
  }
  return $found
}

# Places flip-flops in the rows nearest a centre line, from the middle outwards, within a
# window of the given width, on free sites, and fixes them there. Each takes the width of
# its scan twin, which replaces it before placement.
proc place_bank {name flops x_middle y_middle width} {
  global block dbu
  set left [expr {round(($x_middle - $width / 2) * $dbu)}]
  set right [expr {round(($x_middle + $width / 2) * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_middle * $dbu)}] $row]
    }
  }
  set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]

  set pending $flops
  foreach row $rows {
    if {![llength $pending]} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$inst isPlaced] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
          && [$other xMax] > $left && [$other xMin] < $right} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    set x [expr {[$box xMin] + $site * int(ceil(double($left - [$box xMin]) / $site))}]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set master [scan_twin [$inst getMaster]]
      if {$master eq ""} {
        set master [$inst getMaster]
      }
      set end [expr {$x + [$master getWidth]}]
      if {$end > $right} {
        break
      }
      set clash ""
      foreach range $taken {
        if {[lindex $range 0] < $end && [lindex $range 1] > $x} {
          set clash [lindex $range 1]
        }
      }
      if {$clash ne ""} {
        set x [expr {[$box xMin] + $site * int(ceil(double($clash - [$box xMin]) / $site))}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $x $end]
      set x $end
      set pending [lrange $pending 1 end]
    }
  }
  if {[llength $pending]} {
    error "$name: [llength $pending] flip-flops found no site"
  }
  puts [format "registers: %s, %d flip-flops fixed around (%.1f, %.1f) um" $name [llength $flops] $x_middle $y_middle]
}

set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# LOAD-TAG REGISTERS
# The load-return tags arrive on the east edge with 720 ps outside the block, which leaves
# 391 ps inside, and their registers feed both spine banks and the dispatch-cycle snoop in
# the west block. They are fixed midway between the pins and the tile columns' west end, so
# that the wires before and after them each span about half the die. At the east edge they
# were too far from the snoop and clocked late (run P6, review row 20).
set load_registers [flops_fed_by {string match tag_in_*}]
set pin_heights {}
foreach bterm [$block getBTerms] {
  if {[string match tag_in_* [$bterm getName]]} {
    lappend pin_heights [expr {double([[$bterm getBBox] yMin]) / $dbu}]
  }
}
set east_end [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set pin_middle [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2}]
set load_middle [expr {($east_end + $columns_west) / 2}]
if {$pin_middle < $spine_bottom || $pin_middle > $spine_top} {
  set pin_middle [expr {($spine_bottom + $spine_top) / 2}]
}
place_bank load_tags $load_registers $load_middle $pin_middle $::env(BANK_WIDTH)

# The flip-flops that drive tile pins whose names match a pattern. With only set, those that
# drive nothing else.
proc flops_driving {pattern {only 0}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set loads [loads_of [$inst findITerm QN]]
    set matching [lsearch -all -inline -glob $loads $pattern]
    if {[llength $matching] && (!$only || [llength $matching] == [llength $loads])} {
      lappend flops $inst
    }
  }
  return $flops
}

# SPINE REGISTER BANKS
# Two equal banks load the tiles' results. The west bank drives the spine inputs of tiles 0
# to 3 and the scoreboard's sets, the east bank those of tiles 4 to 7 and tag_out_* on the
# east edge. Left to itself, the placer draws both west towards the scoreboard, whose logic
# is far larger. Each is fixed in the spine midway along its loads: the west bank between
# the ends of its tiles' spine pins, the east bank between its tiles' first spine pin and
# the east edge.
proc tile_index {name} {
  if {[regexp {gen_tile\\?\[([0-9]+)\\?\]} $name -> index]} {
    return $index
  }
  return -1
}

proc spine_pins_of {first last} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set index [tile_index [$inst getName]]
    if {![[$inst getMaster] isBlock] || $index < $first || $index > $last} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match spine_* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc bank_of {first last} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    foreach load [lsearch -all -inline -glob [loads_of [$inst findITerm QN]] */spine_*] {
      set index [tile_index $load]
      if {$index >= $first && $index <= $last} {
        lappend flops $inst
        break
      }
    }
  }
  return $flops
}

set west_pins [lmap iterm [spine_pins_of 0 3] {expr {double([[$iterm getBBox] xMin]) / $dbu}}]
set east_pins [lmap iterm [spine_pins_of 4 7] {expr {double([[$iterm getBBox] xMin]) / $dbu}}]
set west_middle [expr {([tcl::mathfunc::min {*}$west_pins] + [tcl::mathfunc::max {*}$west_pins]) / 2}]
set east_middle [expr {([tcl::mathfunc::min {*}$east_pins] + $east_end) / 2}]
set west_bank [bank_of 0 3]
set east_bank [bank_of 4 7]
if {[llength $west_bank] != [llength $east_bank]} {
  error "spine banks: [llength $west_bank] flip-flops in the west bank, [llength $east_bank] in the east"
}
place_bank west_spine_bank $west_bank $west_middle $spine_middle $::env(BANK_WIDTH)
place_bank east_spine_bank $east_bank $east_middle $spine_middle $::env(BANK_WIDTH)

# LANE REGISTERS
# The six lanes leave D1 in registers that drive the lane inputs of all eight tiles, which
# sit on the west part of each tile's edge. Their inputs come from the west end with most
# of a cycle to spare, so the registers that feed only the tiles are fixed midway between
# the westernmost and the easternmost lane pins, from where no tile is more than half the
# spine away. Those that feed steering logic as well stay with the placer.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match lane_* [[$iterm getMTerm] getName]]} {
        lappend lane_pins [expr {double([[$iterm getBBox] xMin]) / $dbu}]
      }
    }
  }
}
set lane_middle [expr {([tcl::mathfunc::min {*}$lane_pins] + [tcl::mathfunc::max {*}$lane_pins]) / 2}]
place_bank lanes [flops_driving *u_tile/lane_* 1] $lane_middle $spine_middle $::env(LANE_BANK_WIDTH)

# RESET SYNCHRONIZERS
# The asynchronous core reset keeps only a bound of one core period from its pin to the
# synchronizer's clear pins. On run P10's tree the input budget against the registers' mean
# clock arrival took 850 ps of it, and the placer had put the synchronizer among its
# thousands of loads, so the wire from the pin took 417 ps of the 261 ps left. Both reset
# synchronizers' flip-flops are therefore fixed beside their reset pins at the west edge,
# the ring's for the same reason at its slower clock. The synchronized reset leaves them
# registered, with a whole cycle to its loads.
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
foreach {pin sync} {rst_n u_core_reset_sync ring_rst_n u_ring_reset_sync} {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "reset synchronizers: no port $pin"
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "$sync.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 2} {
    error "reset synchronizers: $sync has [llength $flops] flip-flops, not 2"
  }
  place_bank $sync $flops [expr {$core_west + 2.0 + $::env(BANK_WIDTH) / 2}] $pin_y $::env(BANK_WIDTH)
}

# SCOREBOARD ROW SLICES
# Each table bit drives the AND-OR of all 18 reads, and each column select 64 of them.
# Placed freely, their fan-out trees gave the west block about 50 um of wire per um2 against
# the tile's 19 (runs P11 and P12). Each row slice's 64 table bits and 90 read registers are
# fixed in one of 16 bands stacked along the west edge beside the dispatch pins, so that the
# slice's AND-ORs are placed between them and only the column selects, the set and clear
# decode and the slices' D1 terms cross the array. Every band holds its flip-flops in the
# same order, table bits column by column and read registers read by read, so that each
# column's and each read's nets run straight across the bands (review row 24). The parent's
# pending registers can take a slice's name from the net they drive, and are left to the
# placer.
proc slice_order {inst} {
  set name [$inst getName]
  if {[regexp {\.ready\\?\[([0-9]+)\\?\]} $name -> column]} {
    return [expr {$column * 4}]
  }
  if {[regexp {\.producer\\?\[([0-9]+)\\?\]} $name -> bit]} {
    return [expr {($bit % 16) * 4 + $bit / 16 + 1}]
  }
  if {[regexp {\.early_row\\?\[([0-9]+)\\?\]} $name -> read]} {
    return [expr {100 + $read * 5}]
  }
  if {[regexp {\.early_ready\\?\[([0-9]+)\\?\]} $name -> read]} {
    return [expr {100 + $read * 5 + 1}]
  }
  if {[regexp {\.early_producer\\?\[([0-9]+)\\?\]} $name -> bit]} {
    return [expr {100 + ($bit / 3) * 5 + $bit % 3 + 2}]
  }
  error "scoreboard slices: no place for $name"
}

set slices {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_scoreboard\.g_row\\?\[([0-9]+)\\?\]\.u_row\.(ready|producer|early_row|early_ready|early_producer)\\?\[} $name -> row]
      && [[$inst getMaster] isSequential]} {
    dict lappend slices $row $inst
  }
}
set slice_count [dict size $slices]
if {$slice_count != 16} {
  error "scoreboard slices: found $slice_count row slices, not 16"
}
set core_box [$block getCoreArea]
set array_bottom [expr {double([$core_box yMin]) / $dbu}]
set band [expr {(double([$core_box yMax]) / $dbu - $array_bottom) / $slice_count}]
set array_middle [expr {$core_west + $::env(SLICE_OFFSET) + $::env(SLICE_WIDTH) / 2}]
dict for {row flops} $slices {
  if {[llength $flops] != 154} {
    error "scoreboard slices: row $row has [llength $flops] flip-flops, not 154"
  }
  set flops [lmap entry [lsort -integer -index 0 [lmap inst $flops {list [slice_order $inst] $inst}]] {lindex $entry 1}]
  place_bank slice_$row $flops $array_middle [expr {$array_bottom + ($row + 0.5) * $band}] $::env(SLICE_WIDTH)
}
