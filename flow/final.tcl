source flow/load.tcl

read_db $out/5_route.odb
set block [ord::get_db_block]

# REPAIR ON EXTRACTED WIRES
# Extraction reads setup 20 to 45 ps worse than the global-route estimate on the select
# and wakeup paths. Cells on paths that still miss are moved to the SLVT flavour of the
# same size, whose layout and pins are alike, so that no wire changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/5_route.spef
set ::clock_tree_built 1
read_constraints $out/5_route.spef

set swapped 0
for {set pass 0} {$pass < 10} {incr pass} {
  set before $swapped
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $::env(FINAL_SETUP_MARGIN)]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL" || ![regexp {^(.+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  if {$swapped == $before} {
    break
  }
}
puts "final: $swapped cells moved to SLVT on paths under $::env(FINAL_SETUP_MARGIN) ps"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# These are written before the last extraction, which drops the router's patches.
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
read_spef $out/6_final.spef

report_clock_skew > $out/reports/final.skew.txt
report_stage final
