# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# M5 STRAPS
# The spine's M5 straps run up to the tiles' pin edges, at the offset within one pitch
# where the fewest tile pins stand in their way. They are 0.216 um wide, as in the tile, so
# that pdngen joins them with the kit's wide V4 and V5 cuts, as the deck's V*.M*.AUX.2
# rules want. The 0.12 um straps of run P6 took arrays of small cuts that broke those
# rules (review row 21).
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 10.8
set m5_clearance 0.072
set m5_track 0.048
set pin_tracks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set first [expr {int(floor((double([$box xMin]) / $dbu - $core_x - $m5_width - $m5_clearance) / $m5_track))}]
    set last [expr {int(ceil((double([$box xMax]) / $dbu - $core_x + $m5_clearance) / $m5_track))}]
    for {set track $first} {$track <= $last} {incr track} {
      dict set pin_tracks $track 1
    }
  }
}
set m5_steps [expr {int(round($m5_pitch / $m5_track))}]
set m5_second [expr {int(round(($m5_width + $m5_spacing) / $m5_track))}]
set core_tracks [expr {int(([$core dx] / double($dbu)) / $m5_track)}]
set best_offset 0
set best_hits -1
for {set offset 0} {$offset < $m5_steps} {incr offset} {
  set hits 0
  for {set track $offset} {$track < $core_tracks} {incr track $m5_steps} {
    foreach strap [list $track [expr {$track + $m5_second}]] {
      if {[dict exists $pin_tracks $strap]} {
        incr hits
      }
    }
  }
  if {$best_hits < 0 || $hits < $best_hits} {
    set best_hits $hits
    set best_offset $offset
  }
}
set m5_offset [expr {$best_offset * $m5_track}]

# EDGE STRAPS
# A row that ends at a tile's halo is fed along its rails from the last strap before the
# halo only. Where that strap stood 10 um from the halo, beside tile 0 in the west block, the
# rails' own resistance gave the top's worst VDD drop (14.8 mV of the sign-off's 14.8, run
# R3; the drop doubled over the last 10 um of the rail). So each tile's west and east halo
# edge gets an M5 pair of its own, within 1 um of the edge, unless a pair of the grid already
# stands there. The pair keeps 12 tracks from the grid's pairs and off the tiles' pin tracks.
set halo $::env(TILE_HALO)
set pair_tracks [expr {$m5_second + int(ceil($m5_width / $m5_track))}]
set keep [expr {$pair_tracks + 2}]
set reach [expr {int(round(1.0 / $m5_track))}]
set grid_starts {}
for {set track $best_offset} {$track < $core_tracks} {incr track $m5_steps} {
  lappend grid_starts $track
}
proc edge_free {start} {
  if {$start < 0 || $start + $::pair_tracks + 2 > $::core_tracks} {
    return 0
  }
  foreach grid $::grid_starts {
    if {$start < $grid + $::keep && $grid < $start + $::keep} {
      return 0
    }
  }
  foreach strap [list $start [expr {$start + $::m5_second}]] {
    if {[dict exists $::pin_tracks $strap]} {
      return 0
    }
  }
  return 1
}
set edge_starts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {int(floor((double([$box xMin]) / $dbu - $core_x - $halo) / $m5_track)) - 2 - $pair_tracks}]
  set east [expr {int(ceil((double([$box xMax]) / $dbu - $core_x + $halo) / $m5_track)) + 2}]
  foreach {edge step} [list $west -1 $east 1] {
    set covered 0
    foreach grid $grid_starts {
      if {($grid - $edge) * $step >= 0 && ($grid - $edge) * $step <= $reach} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    for {set start $edge} {abs($start - $edge) <= 4 * $reach} {incr start $step} {
      if {[edge_free $start]} {
        lappend edge_starts $start
        break
      }
    }
  }
}
set edge_starts [lsort -integer -unique $edge_starts]

# M6 STRAPS
# The spine's east-west wires use M4 and M6, so the M6 pairs keep the tile's pitch of
# 10.432 um, which leaves 150 free tracks between pairs. They are centred in the spine.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.432
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set spine_pairs [expr {int(($spine - $m6_pair) / $m6_pitch) + 1}]
set first_pair [expr {$spine_bottom + ($spine - ($spine_pairs - 1) * $m6_pitch - $m6_pair) / 2}]
set m6_offset [expr {fmod($first_pair - $core_y, $m6_pitch)}]

# M7 TO M9 STRAPS
# M7 takes the current from the M8 straps down to the spine's M6 straps and the tiles' M6
# pins. It is 0.288 um wide, like the M6 straps and pins, the only width for which the kit
# has a wide V6 cut that spans the strap (V6.M7.AUX.2 items with 0.544 um straps in run P6).
# Each M7 segment carries its current at most half the M8 pitch, 3.2 um. M8 and M9 carry
# power only, 2 um wide, the widest the kit allows, and every 25 um bump covers three or
# four M9 straps of its net.
set m7_width 0.288
set m7_spacing 0.544
set m7_pitch 10.8
set upper_width 2.0
set upper_spacing 1.2
set upper_pitch 6.4

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset [format %.3f $m5_offset]
foreach start $edge_starts {
  add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset [format %.3f [expr {$start * $m5_track}]] -number_of_straps 1
}
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset [format %.3f $m6_offset]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The wide V6 rows would stand 34 nm apart, and the deck wants 45 nm (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 arrays break the deck's wide-metal rules on M8 and M9.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# Over a tile the M7 pairs come twice as dense and are laid out from the tile's own middle,
# so every instance gets the same straps whatever its column and row. The drop analysis
# draws a block's whole current at the middle of its supply pins, and a pair crosses there.
set tile_m7_pitch 5.4
set tile_m7_offset [expr {fmod($tile_width / 2 - $m7_width / 2 - $m7_spacing / 2, $tile_m7_pitch)}]
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [$master getName] \
  -halo [lrepeat 4 $::env(TILE_HALO)]
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing $m7_spacing -pitch $tile_m7_pitch \
  -offset [format %.3f $tile_m7_offset] -starts_with POWER
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}
pdngen

puts [format "grid: %d M5 pairs at tile halo edges, at %s um" [llength $edge_starts] \
  [join [lmap start $edge_starts {format %.3f [expr {$core_x + $start * $m5_track}]}] ", "]]
puts [format "grid: M5 pairs every %.1f um from %.3f um (%d pin tracks in the way), M6 pairs every %.3f um (%d in the spine), M7 every %.1f um (%.1f um over tiles), M8 and M9 %.1f um wide every %.1f um" \
  $m5_pitch $m5_offset $best_hits $m6_pitch $spine_pairs $m7_pitch $tile_m7_pitch $upper_width $upper_pitch]
