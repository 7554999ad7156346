set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set source $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views

# LIBRARIES
# Each corner's view is written in a session of its own. With several corners loaded,
# every view would get the slow corner's clock-to-output and hide hold at the top.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $out/$source.odb

# CONSTRAINTS
# The functional constraints without drivers, and with scan_en free, so that the view
# holds the scan arcs as well for the top level's shift mode.
set ::timing_views 1
set ::clock_tree_built [file exists $out/$source.spef]
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
if {[file exists $out/$source.spef]} {
  read_spef $out/$source.spef
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "views: $corner from $source"
