source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]

# OUTLINE
# The core holds the scan netlist at the target utilization once its area has grown by
# repair and the clock tree. The scan netlist is this netlist with every flip-flop
# replaced by its scan twin, as the scan stage does.
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {$scan_area * $::env(GROWTH) / $::env(UTILIZATION)}]

# The height is a whole number of row pairs, so that the rails start and end alike, and
# the width a whole number of 0.432 um steps, where sites (0.054) and M5 tracks (0.048) meet.
set row_pair 0.54
set step 0.432
set margin $::env(MARGIN)
set core_height [expr {$row_pair * round(sqrt($core_area / $::env(ASPECT)) / $row_pair)}]
set core_width [expr {$step * ceil($core_area / $core_height / $step)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: scan netlist %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $scan_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

# TRACKS AND ROUTING LAYERS
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

# TIE CELLS
# Each tie drives one load and sits beside it.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# WELL TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# POWER GRID AND PINS
# The pins go in after the grid, so that they can keep clear of the M5 straps.
source $::env(GRID_TCL)
source $::env(PINS_TCL)

report_design_area
write_db $out/2_floorplan.odb
