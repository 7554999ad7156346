source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_verilog $out/1_synth.v
link_design $design
read_constraints none
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILES
# Tile t serves port t, and tiles 2k and 2k+1 serve port type k.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> port]} {
      error "block [$inst getName] is no tile"
    }
    dict set tiles $port $inst
  }
}
if {[dict size $tiles] != 8} {
  error "found [dict size $tiles] tiles, not 8"
}
set master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]

# OUTLINE
# Columns and the row stagger are whole steps of 0.432 um, where sites (0.054 um) and M5
# tracks (0.048 um) meet, so that every tile's pins land on the top's tracks.
set step 0.432
set row_pair 0.54
set column_pitch [expr {$step * floor(($tile_width + $::env(CHANNEL)) / $step)}]
set channel [expr {$column_pitch - $tile_width}]
set stagger [expr {$step * round($::env(ROW_STAGGER) / $step)}]
set spine [expr {$row_pair * ceil($::env(SPINE) / $row_pair)}]
set tile_rows [expr {$row_pair * ceil($tile_height / $row_pair)}]
set margin $row_pair
set west_block 0.0
if {[info exists ::env(WEST_BLOCK)]} {
  set west_block $::env(WEST_BLOCK)
}
set west [expr {$step * ceil(($::env(MARGIN_WEST) + $west_block) / $step)}]
set columns_west $west
set east [expr {$step * ceil($::env(MARGIN_EAST) / $step)}]
set die_width [expr {$west + $stagger + 3 * $column_pitch + $tile_width + $east}]
# The supply bumps stand on a grid that starts half a bump from the west edge
# (scripts/bumps.tcl). The width is rounded up to a whole number of bump pitches plus one
# bump, so that the grid's last column ends at the east edge. A change of the tiles' width
# then moves only the east margin, and the bumps keep their places over the west block.
set bump_pitch $::env(BUMP_PITCH)
set bump_size $::env(BUMP_SIZE)
set bump_gaps [expr {int(ceil(($die_width - $bump_size) / $bump_pitch - 1e-6))}]
set die_width [expr {max($die_width, $bump_size + $bump_gaps * $bump_pitch)}]
set die_width [expr {$step * ceil($die_width / $step - 1e-6)}]
set die_height [expr {2 * $margin + 2 * $tile_rows + $spine}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set south_row $margin
set spine_bottom [expr {$margin + $tile_rows}]
set spine_top [expr {$spine_bottom + $spine}]
set north_row $spine_top
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, columns every %.3f um (channel %.3f um), south row %.3f um east, spine %.2f um from y %.2f to %.2f" \
  $die_width $die_height $tile_width $tile_height $column_pitch $channel $stagger $spine $spine_bottom $spine_top]

# TRACKS AND ROUTING LAYERS
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# TILE PLACEMENT
# Column k, counted from the west, holds the two tiles of type k: the even port in the
# north row and the odd port in the south row. The north row stands upright, the south
# row is mirrored, so that the pins of both rows face the spine. The south row starts
# half a bump pitch further east (see the bump offsets below).
dict for {port inst} $tiles {
  set x [expr {$west + ($port / 2) * $column_pitch}]
  if {$port % 2 == 0} {
    set y $north_row
    set orientation R0
  } else {
    set x [expr {$x + $stagger}]
    set y $south_row
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tile: port %d %s at (%.3f, %.3f) %s" $port [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# BUMP OFFSETS
# Each tile is to meet the supply bump grid at its own offset. The column pitch moves each
# column 7 um further along the 50 um grid, and the stagger of the south row puts the two
# tiles of a column half a pitch apart, which the mirrored south row would otherwise cancel
# by symmetry. Two tiles closer than 2 um in both directions count as one offset. The
# offsets count from the grid's first bump centre, which scripts/bumps.tcl puts half a bump
# from the west edge and, with the rows centred on the die's height, at the same y.
set pitch $::env(BUMP_PITCH)
set grid_x [expr {$bump_size / 2}]
set grid_y [expr {($die_height - $pitch * floor(($die_height - $bump_size) / $pitch)) / 2}]
set offsets {}
dict for {port inst} $tiles {
  set box [$inst getBBox]
  set offset [list [expr {fmod(double([$box xMin]) / $dbu - $grid_x + $pitch, $pitch)}] \
    [expr {fmod(double([$box yMin]) / $dbu - $grid_y + $pitch, $pitch)}]]
  foreach other $offsets {
    set near 1
    foreach a $offset b $other {
      set gap [expr {fmod(abs($a - $b), $pitch)}]
      if {min($gap, $pitch - $gap) >= 2.0} {
        set near 0
      }
    }
    if {$near} {
      error "tile $port meets the bump grid at ($offset), too near another tile's offset ($other)"
    }
  }
  lappend offsets $offset
}
puts "bump offsets: [join [lmap offset $offsets {format (%.2f,%.2f) {*}$offset}] { }]"

# TIE CELLS
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# WELL TAPS
# The rows stop a halo short of each tile, which keeps cells off its pin edge.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(TILE_HALO) -halo_width_y $::env(TILE_HALO)

# POWER GRID, PINS, REGISTER BANKS AND REGIONS
source $::env(GRID_TCL)
source $::env(PINS_TCL)
source $::env(REGISTERS_TCL)
source $::env(REGIONS_TCL)

report_design_area
write_db $out/2_floorplan.odb
