# TRUNK CELLS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CLOCK_ROOT)]
set delay_master [$db findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
set spacing $::env(CLOCK_TRUNK_SPACING)
set trunk {}

# GEOMETRY AND NETS
proc microns {value} {
  expr {double($value) / $::dbu}
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

# A clock buffer at a location, driven by a net. Returns the net that it drives.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  # A net may not share its buffer's name: the netlist readers of sign-off refuse it.
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Trunk buffers evenly from x0 to x1 along a row, none further apart than the spacing, the
# last at x1. Each is kept in the trunk list, for the taps to hang on. Returns the net of the last.
proc trunk_line {name input x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::spacing)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set input [clock_buffer ${name}_$i $::trunk_master $x $y $input]
    lappend ::trunk [list $x $y $input]
  }
  return $input
}

# A binary tree along the spine over the column leaves: each node stands midway between
# its westernmost and easternmost leaf, so that every leaf is the same distance from the root.
# Returns a dict from leaf x to its net.
proc spine_tree {name input x0 leaves y} {
  set x1 [expr {([lindex $leaves 0] + [lindex $leaves end]) / 2}]
  set net [trunk_line $name $input $x0 $x1 $y]
  if {[llength $leaves] == 1} {
    return [dict create [lindex $leaves 0] $net]
  }
  set half [expr {[llength $leaves] / 2}]
  dict merge [spine_tree ${name}w $net $x1 [lrange $leaves 0 $half-1] $y] \
    [spine_tree ${name}e $net $x1 [lrange $leaves $half end] $y]
}

# Items {x ...} sorted by x and split where neighbours lie further apart than the gap.
proc clusters {items gap} {
  set found {}
  set cluster {}
  set last ""
  foreach item [lsort -real -index 0 $items] {
    if {$last ne "" && [lindex $item 0] - $last > $gap} {
      lappend found $cluster
      set cluster {}
    }
    lappend cluster $item
    set last [lindex $item 0]
  }
  if {[llength $cluster]} {
    lappend found $cluster
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# CLOCK SINKS
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tiles {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [location $iterm] x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tiles [list $x $y $iterm]
  } else {
    lappend registers [list $x $y $iterm [$iterm getInst]]
  }
}

# SPINE AND COLUMNS
# The tiles' clock pins face the spine, and each column's north and south pins lie a row
# stagger apart, so a gap of half a tile width separates the columns.
set tile_master [[[lindex $tiles 0 2] getInst] getMaster]
set spine_west [microns [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] xMin
}]]]
set spine_y [mean [lmap tile $tiles {lindex $tile 1}]]
set columns [clusters $tiles [expr {[microns [$tile_master getWidth]] / 2}]]
set leaves [lmap column $columns {mean [lmap tile $column {lindex $tile 0}]}]

# TAP GROUPS
# Every register west of the tile columns hangs on one tap. In the spine, each fixed bank
# gets its own tap, and the registers that the placer put there hang on their column's.
set groups {}
set banked {}
foreach register $registers {
  lassign $register x y iterm inst
  if {$x < $spine_west} {
    dict lappend groups west_block $iterm
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    lappend banked $register
  } else {
    set distances [lmap leaf $leaves {expr {abs($leaf - $x)}}]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    dict lappend groups column_${nearest}_registers $iterm
  }
}
foreach bank [clusters $banked 10.0] {
  set x [mean [lmap register $bank {lindex $register 0}]]
  dict set groups [format "bank_%.0f" $x] [lmap register $bank {lindex $register 2}]
}
set index 0
foreach column $columns {
  dict set groups column_${index}_tiles [lmap tile $column {lindex $tile 2}]
  incr index
}

# TRUNK
# The root stands at the clock pin on the west edge. A line of buffers runs east along the
# middle of the spine to the midpoint of the column leaves, where a binary tree splits it.
set box [$clock_port getBBox]
set root_x [expr {[microns [[$block getCoreArea] xMin]] + 1.0}]
set root_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set root [clock_buffer clock_root $trunk_master $root_x $root_y $clock_net]
lappend trunk [list $root_x $root_y $root]
set leaf_nets [spine_tree clock_spine $root $root_x $leaves $spine_y]

# TAPS
# The tiles' clock pins hang straight on their column's leaf, since the view's insertion
# delay makes them the latest sinks. Every register group gets a tap buffer at its sinks'
# centroid, on the nearest trunk buffer, and a tree from the tree builder below it.
proc nearest_trunk {x y} {
  set nearest ""
  foreach entry $::trunk {
    lassign $entry trunk_x trunk_y net
    set distance [expr {abs($trunk_x - $x) + abs($trunk_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set found $net
    }
  }
  return $found
}

proc add_tap {name sinks input} {
  set points [lmap iterm $sinks {location $iterm}]
  set x [mean [lmap point $points {lindex $point 0}]]
  set y [mean [lmap point $points {lindex $point 1}]]
  if {$input eq ""} {
    set input [nearest_trunk $x $y]
  }
  set net [clock_buffer clock_tap_$name $::trunk_master $x $y $input]
  move_sinks $sinks $net
  dict set ::taps $name [list $x $y $net [llength $sinks]]
  return $net
}

# A return line leaves the main line where the wire ahead to the tiles' westernmost clock
# pins equals the wire back to the sinks' centroid, and runs back along the spine. Returns
# the branch and the return line's buffers, for the taps to hang on.
proc return_line {name prefix sinks} {
  set west_leaf [lindex $::leaves 0]
  set middle_x [expr {([lindex $::leaves 0] + [lindex $::leaves end]) / 2}]
  set points [lmap iterm $sinks {location $iterm}]
  set to_x [mean [lmap point $points {lindex $point 0}]]
  set to_y [mean [lmap point $points {lindex $point 1}]]
  set branch ""
  foreach entry $::trunk {
    lassign $entry x y net
    if {![regexp "^${prefix}_\[0-9\]+_out\$" [$net getName]]} {
      continue
    }
    set ahead [expr {($middle_x - $x) + ($middle_x - $west_leaf)}]
    set back [expr {abs($x - $to_x) + abs($::spine_y - $to_y)}]
    if {$branch eq "" || abs($ahead - $back) < $best} {
      set best [expr {abs($ahead - $back)}]
      set branch $entry
    }
  }
  lassign $branch branch_x branch_y branch_net
  puts [format "clock: %s return line from %s at x = %.1f um to x = %.1f um" \
    $name [$branch_net getName] $branch_x $to_x]
  set main $::trunk
  set ::trunk [list $branch]
  trunk_line $name $branch_net $branch_x $to_x $::spine_y
  set line $::trunk
  set ::trunk $main
  return $line
}

# The registers of the west block and of the westernmost tile column hang on a return line
# of the clk trunk, as the ring clock's registers do below, so that their clock runs through
# about as much wire as the tiles' and differs from it in buffers only. Taps hung near the
# root would need long chains of delay buffers, whose delay falls further at FF than the
# trunk wire's does, and would run ahead of the tiles' flip-flops at FF.
set taps {}
set tap_nets {}
set clock_return [return_line clock_return clock_spine [dict get $groups west_block]]
dict for {name sinks} $groups {
  if {[regexp {^column_([0-9]+)_tiles$} $name -> index]} {
    move_sinks $sinks [dict get $leaf_nets [lindex $leaves $index]]
    dict set taps $name [list [lindex $leaves $index] $spine_y "" [llength $sinks]]
  } elseif {$name in {west_block column_0_registers}} {
    set main $trunk
    set trunk $clock_return
    lappend tap_nets [[add_tap $name $sinks ""] getName]
    set trunk $main
  } else {
    lappend tap_nets [[add_tap $name $sinks ""] getName]
  }
}

# RING CLOCK
# The ring clock gets a second trunk along the same route, with the tiles' ring clock pins
# on its leaves, and the ring reset synchronizer gets a separate tap. The tree builder left
# the tile pins on one unbuffered net at a slew of 291 ps, and hung the synchronizer at the
# west edge on leaf nets 135 um away, at a slew of 117.4 ps (P13 clock trial C0).
# The top's own ring sinks hang on a return line that leaves the trunk where the wire still
# ahead of the tiles' westernmost ring pins equals the wire back to the synchronizer. Their
# clock then runs through as much wire as the tiles' does and differs from it in buffers
# only, so that the two keep step at every corner, where taps on the root would need long
# chains of delay buffers and run ahead of the tiles at FF.
set ring_port [$block findBTerm ring_clk]
set ring_net [$ring_port getNet]
set ring_sinks {}
set ring_sync {}
set ring_tiles {}
foreach iterm [$ring_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [location $iterm] x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ring_tiles [list $x $y $iterm]
  } elseif {[string match u_ring_reset_sync.* [[$iterm getInst] getName]]} {
    lappend ring_sync $iterm
  } else {
    lappend ring_sinks $iterm
  }
}
set box [$ring_port getBBox]
set ring_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set trunk {}
set ring_root [clock_buffer ring_clock_root $trunk_master $root_x $ring_y $ring_net]
lappend trunk [list $root_x $ring_y $ring_root]
set ring_leaves [spine_tree ring_spine $ring_root $root_x $leaves $spine_y]
set index 0
foreach column [clusters $ring_tiles [expr {[microns [$tile_master getWidth]] / 2}]] {
  set sinks [lmap tile $column {lindex $tile 2}]
  move_sinks $sinks [dict get $ring_leaves [lindex $leaves $index]]
  dict set groups ring_column_${index}_tiles $sinks
  dict set taps ring_column_${index}_tiles [list [lindex $leaves $index] $spine_y "" [llength $sinks]]
  incr index
}
set west_leaf [lindex $leaves 0]
set middle_x [expr {([lindex $leaves 0] + [lindex $leaves end]) / 2}]
lassign [location [lindex $ring_sync 0]] sync_x sync_y
set branch ""
foreach entry $trunk {
  lassign $entry x y net
  if {![regexp {^ring_spine_[0-9]+_out$} [$net getName]]} {
    continue
  }
  set ahead [expr {($middle_x - $x) + ($middle_x - $west_leaf)}]
  set back [expr {abs($x - $sync_x) + abs($y - $sync_y)}]
  if {$branch eq "" || abs($ahead - $back) < $best} {
    set best [expr {abs($ahead - $back)}]
    set branch $entry
  }
}
lassign $branch branch_x branch_y branch_net
puts [format "clock: ring return line from %s at x = %.1f um to x = %.1f um" \
  [$branch_net getName] $branch_x $sync_x]
set trunk [list $branch]
set return_net [trunk_line ring_return $branch_net $branch_x $sync_x $spine_y]
dict set groups ring_sync $ring_sync
add_tap ring_sync $ring_sync $return_net
dict set groups ring_registers $ring_sinks
lappend tap_nets [[add_tap ring_registers $ring_sinks ""] getName]

# TREES BELOW THE TAPS
# Only the listed nets get a tree: the trunk and the tiles' leaves stay as placed.
clock_tree_synthesis -clk_nets $tap_nets -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT) \
  -sink_clustering_enable -repair_clock_nets {*}$extra

# BALANCE
# The tiles' flip-flops sit the view's insertion delay behind their clock pins, and the
# register taps behind trees of different depth. Each tap of a clock is delayed with
# buffers ahead of it until the midpoint of its sinks' latency meets the latest tap's.
set ::clock_tree_built 1
read_constraints placement

set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach {corner lib} [list slow $::env(TILE_SLOW_LIB) fast $::env(TILE_FAST_LIB)] {
  set file [open $lib]
  set view [read $file]
  close $file
  foreach pin {clk ring_clk} {
    set group [string range $view [string first "pin(\"$pin\")" $view] end]
    regexp [string map {TYPE min_clock_tree_path} $pattern] $group -> early
    regexp [string map {TYPE max_clock_tree_path} $pattern] $group -> late
    dict set insertion $corner $pin [list $early $late]
  }
}

dict for {name sinks} $groups {
  foreach iterm $sinks {
    dict set owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name
  }
}

# Latency of the rising clock at a pin at one corner, midway between early and late.
proc latency {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  sta::time_sta_ui [mean $times]
}

# Earliest and latest sink latency of each tap at one corner, with the tiles' flip-flops
# in place of their clock pins.
proc tap_windows {corner} {
  sta::worst_slack_cmd max
  set windows {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set terminal [[$iterm getMTerm] getName]
    set key [[$iterm getInst] getName]/$terminal
    if {![dict exists $::owner $key]} {
      continue
    }
    set name [dict get $::owner $key]
    set early [latency $pin $corner]
    set late $early
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [dict get $::insertion $corner $terminal] inside_early inside_late
      set early [expr {$early + $inside_early}]
      set late [expr {$late + $inside_late}]
    }
    if {[dict exists $windows $name]} {
      lassign [dict get $windows $name] first last
      set early [expr {min($early, $first)}]
      set late [expr {max($late, $last)}]
    }
    dict set windows $name [list $early $late]
  }
  return $windows
}

# The delay buffers scale with the corner and the trunk's wires do not, so a tap with many
# of them comes early at the fast corner. Taps are balanced on the sum of the midpoints at
# the corners in CLOCK_BALANCE_CORNERS, and those of the ring clock at the corners in
# RING_BALANCE_CORNERS.
proc balance_corners {name} {
  if {[clock_of $name] eq "ring_clk"} {
    return $::env(RING_BALANCE_CORNERS)
  }
  return $::env(CLOCK_BALANCE_CORNERS)
}

proc balance_windows {} {
  set windows [dict create slow [tap_windows slow] fast [tap_windows fast]]
  set sum {}
  dict for {name window} [dict get $windows slow] {
    set total {0.0 0.0}
    foreach corner [balance_corners $name] {
      set total [lmap a $total b [dict get $windows $corner $name] {expr {$a + $b}}]
    }
    dict set sum $name $total
  }
  return $sum
}

proc middle {window} {
  expr {([lindex $window 0] + [lindex $window 1]) / 2}
}

proc clock_of {name} {
  expr {[string match ring* $name] ? "ring_clk" : "clk"}
}

# Delay buffers go in ahead of a tap buffer, beside it. Each round is measured on a legal
# placement, because legalization spreads them and added up to 16 ps to a chain of 19
# (trial C4).
proc add_delay {name count} {
  lassign [dict get $::taps $name] x y
  set input [[$::block findInst clock_tap_$name] findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    dict incr ::delays $name
    set index [dict get $::delays $name]
    set net [clock_buffer clock_delay_${name}_$index $::delay_master $x $y [$input getNet]]
    $input disconnect
    $input connect $net
  }
}

# The target of each clock is its latest tap's midpoint before any delay goes in. Each
# early tap first takes one delay buffer, which measures the step of its chain, and then
# more, never past the target until the last round: the chains only add delay, so an
# overshoot would move the target for every other tap.
set windows [balance_windows]
set targets {}
dict for {name window} $windows {
  set clock [clock_of $name]
  if {![dict exists $targets $clock] || [middle $window] > [dict get $targets $clock]} {
    dict set targets $clock [middle $window]
  }
}
set delays {}
set start {}
dict for {name window} $windows {
  puts [format "clock: tap %s before delays, latency %.1f to %.1f ps (%s)" $name {*}$window \
    [join [balance_corners $name] " + "]]
  set target [dict get $targets [clock_of $name]]
  if {[dict exists $taps $name] && [lindex [dict get $taps $name] 2] ne ""
      && $target - [middle $window] > $::env(CLOCK_DELAY_STEP)} {
    dict set start $name [middle $window]
    add_delay $name 1
  }
}
set rounds $::env(CLOCK_BALANCE_ROUNDS)
for {set round 1} {$round < $rounds && [dict size $start]} {incr round} {
  legalize
  estimate_parasitics -placement
  set windows [balance_windows]
  set added 0
  dict for {name before} $start {
    set now [middle [dict get $windows $name]]
    set step [expr {max(1.0, ($now - $before) / [dict get $delays $name])}]
    set share [expr {([dict get $targets [clock_of $name]] - $now) / $step}]
    set count [expr {int(floor($round == $rounds - 1 ? $share + 0.5 : $share))}]
    puts [format "clock: round %d, tap %s at %.1f ps, step %.1f ps, %d more" $round $name $now $step $count]
    if {$count > 0} {
      add_delay $name $count
      incr added
    }
  }
  if {!$added} {
    break
  }
}
legalize
estimate_parasitics -placement

set slow [tap_windows slow]
set fast [tap_windows fast]
dict for {name window} $slow {
  puts [format "clock: tap %s, %d sinks, %d delay buffers, latency %.1f to %.1f ps (slow), %.1f to %.1f ps (fast)" \
    $name [lindex [dict get $taps $name] 3] [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}] \
    {*}$window {*}[dict get $fast $name]]
}
