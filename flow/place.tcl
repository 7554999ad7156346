source flow/load.tcl

read_db $out/2_scan.odb
read_constraints placement
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
# Every port that switches gets its own buffer beside the pin.
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(DENSITY)
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
detailed_placement
improve_placement
optimize_mirroring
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
