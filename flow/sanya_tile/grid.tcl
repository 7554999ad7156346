# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCHES
# The ten tag buses (nine spine inputs and the local broadcast, 90 wires) cross the entry
# array east-west on M4 and M6. Each gap between two M6 strap pairs is to hold all 90
# tag wires with M6 no more than 60% used, so 90 / 0.6 = 150 free tracks. A pair takes
# 0.288 + 0.096 + 0.288 um and the 0.072 um wide-metal spacing on each side, 13 tracks
# of 0.064 um. The M6 pitch is therefore (150 + 13) x 0.064 = 10.432 um, and the grid
# takes 8% of M6 where the stock 5.4 um pitch would take 15%.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [expr {(150 + 13) * 0.064}]

# The tile's share of the static drop is 0.4% at the virus power, and nearly all of it lies
# in the 0.018 um rails and the M2-M5 via stacks between a cell and its nearest M5 strap,
# so the M5 pitch sets it. On the routed tile, 0.12 um straps every 10.8 um dropped 1.44%
# on VDD, every 5.4 um 0.62%, and 0.216 um straps every 3.6 um 0.30%, which keeps a
# quarter of the share in hand. Each pair's stacks take M3 and M4 tracks at every rail,
# while M5 itself carries few signals.
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 3.6

# The pairs are centred in the core, so that a mirrored tile has its straps in the same places.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m5_count [expr {int(($core_width - $m5_pair) / $m5_pitch) + 1}]
set m6_count [expr {int(($core_height - $m6_pair) / $m6_pitch) + 1}]
set m5_offset [expr {($core_width - ($m5_count - 1) * $m5_pitch - $m5_pair) / 2}]
set m6_offset [expr {($core_height - ($m6_count - 1) * $m6_pitch - $m6_pair) / 2}]

# STANDARD CELL GRID
# The top level lands its M7 straps on the M6 straps, which are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset [format %.3f $m5_offset]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch [format %.3f $m6_pitch] -offset [format %.3f $m6_offset]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

puts [format "grid: %d M5 strap pairs at %.3f um, %d M6 strap pairs at %.3f um" \
  $m5_count $m5_pitch $m6_count $m6_pitch]
