source flow/load.tcl

read_db $out/5_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach pattern [concat $::env(FILL_CELLS) TAPCELL*] {
  foreach master [get_lib_cells -quiet */$pattern] {
    lappend physical [get_name $master]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
set ::clock_tree_built 1
read_constraints $out/6_final.spef

report_clock_skew > $out/reports/final.skew.txt
report_stage final
