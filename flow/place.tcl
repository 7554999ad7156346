source flow/load.tcl

read_db $out/2_scan.odb
read_constraints placement
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
buffer_ports

set block [ord::get_db_block]

# GLOBAL PLACEMENT
set modes {-timing_driven}
if {[info exists ::env(ROUTABILITY)] && $::env(ROUTABILITY)} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
  lappend modes -routability_driven
}
# Padding keeps free sites beside every cell in global placement and legalization, so that
# the west block's cells spread over the whole block. Without it they packed against the
# block's east side and global routing overflowed there (run P6, review row 19).
set padding 0
if {[info exists ::env(PADDING)]} {
  set padding $::env(PADDING)
}
if {$padding > 0} {
  lappend modes -pad_left $padding -pad_right $padding
  set_placement_padding -global -left $padding -right $padding
}
global_placement {*}$modes -density $::env(DENSITY)

# REGIONS AND RESERVE STRIPES
# Regions guide global placement only. With the top's west-end region kept, detailed
# placement ran 30 minutes without placing its repair buffers.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
# The floorplan's reserve stripes (flow/sanya_rs/regions.tcl) only spread global placement.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_electrical
legalize
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
legalize
# The wirelength improver pulls the top's spread west-block cells back together and costs
# setup (trial F3), but without it global routing overflowed three times as much (trials G1
# and G2), so both levels keep it.
if {![info exists ::env(IMPROVE_PLACEMENT)] || $::env(IMPROVE_PLACEMENT)} {
  improve_placement
}
optimize_mirroring
# The wirelength improver does not keep the padding, so the check ignores it.
set_placement_padding -global -left 0 -right 0
check_placement

# SUPPLY CONNECTIONS
# A cell or tap left off a rail stops the flow here.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net has unconnected shapes or instances"
  }
}
estimate_parasitics -placement

report_stage place
write_db $out/3_place.odb
