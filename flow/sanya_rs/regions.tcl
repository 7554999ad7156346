# WEST-END REGION
# The dispatch inputs leave 556 ps inside the block for the first half of the scoreboard
# read, the same-group check and the spine snoop. Left to itself, the placer draws the
# scoreboard 200 to 380 um from the pins, towards the spine bank and the lane registers.
# The region holds these pin-cycle cones and their registers, the rest of the scoreboard,
# the credits and the D0 registers in the west end of the spine. It is one box, because the
# placer spreads a region's cells over the bounding box of its boxes, tiles included.

# Cells in the fan-in cone of a pin, back to ports, flip-flops and blocks.
proc fanin_cone {iterm visited_name} {
  upvar $visited_name visited
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [info exists visited([$inst getName])]} {
      continue
    }
    set visited([$inst getName]) $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        fanin_cone $input visited
      }
    }
  }
}

array set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[regexp {^(u_scoreboard\.|u_credit\.|d0_|credit_tile)} $name] && [$inst getPlacementStatus] eq "NONE"} {
    set members($name) $inst
  }

  # The row slices' read registers are fixed by now, and their cones join the region.
  if {[regexp {^(u_scoreboard\.(g_row\\?\[[0-9]+\\?\]\.u_row\.)?early_|d0_[a-z0-9]+_(group|snoop))} $name]} {
    fanin_cone [$inst findITerm D] members
  }
}
set area 0.0
foreach {name inst} [array get members] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set spine_length [expr {max($::env(REGION_MIN_LENGTH), $area / $::env(REGION_FILL) / $spine)}]
set spine_east [expr {$step * ceil(($margin + $spine_length) / $step)}]
set region_bottom $spine_bottom
set region_top $spine_top
if {$west_block > 0} {
  set spine_east [expr {$columns_west - $::env(MARGIN_WEST) / 2}]
  set region_bottom $margin
  set region_top [expr {$die_height - $margin}]
}

set region [odb::dbRegion_create $block west_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($margin * $dbu)}] [expr {round($region_bottom * $dbu)}] \
  [expr {round($spine_east * $dbu)}] [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $region west_end]
foreach {name inst} [array get members] {
  $group addInst $inst
}
puts [format "region: west_end, %d cells, %.0f um2, spine to x %.1f um" [array size members] $area $spine_east]

# RESERVE STRIPES
# The scoreboard's read muxes need more wire than their cells' area gives. With the global
# density alone the placer packs the west block's cells to 60-80% against its east side,
# leaves its west half empty and overflows the horizontal layers there (trial P5d). Upright
# placement blockages, one every 5.4 um, keep a share of the block free of cells until
# global placement has spread them, and placement then removes them. They block no routing
# layer.
if {$west_block > 0 && [info exists ::env(REGION_RESERVE)] && $::env(REGION_RESERVE) > 0} {
  set pitch 5.4
  set width [expr {$step / 8.0 * round($pitch * $::env(REGION_RESERVE) / ($step / 8.0))}]
  set count 0
  for {set x [expr {$margin + $pitch - $width}]} {$x + $width <= $spine_east} {set x [expr {$x + $pitch}]} {
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($region_bottom * $dbu)}] \
      [expr {round(($x + $width) * $dbu)}] [expr {round($region_top * $dbu)}]
    incr count
  }
  puts [format "reserve: %d stripes %.3f um wide every %.1f um in the west block" $count $width $pitch]
}
