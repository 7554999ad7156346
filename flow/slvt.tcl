source flow/load.tcl

# ROUTED = 5_2_eco when the ECO stage runs
set routed 5_route
if {[info exists ::env(ROUTED)]} {
  set routed $::env(ROUTED)
}
read_db $out/$routed.odb

# SLVT ON EXTRACTED WIRES
# Extraction reads setup 20 to 45 ps worse than the global-route estimate on the select
# and wakeup paths. Cells on paths that still miss are moved to the SLVT flavour of the
# same size, whose layout and pins are alike, so that no wire changes. The list is applied
# by the final stage to a fresh copy of the routed database, because extraction drops the
# router's patches from the one in memory.
# Without detailed routing (ROUTE_DETAILED = 0) there are no wires to extract, and no swaps.
if {[info exists ::env(ROUTE_DETAILED)] && !$::env(ROUTE_DETAILED)} {
  close [open $out/5_slvt.txt w]
  puts "slvt: no detailed routing, no cells moved to SLVT"
  exit
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$routed.spef
set ::clock_tree_built 1
read_constraints $out/$routed.spef

# The swaps stop at a quarter of the cells in SLVT, which keeps the share under the 28%
# limit with room for the final repairs.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [string match *_ASAP7_75t_* $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set budget [expr {int(0.25 * $cells) - $slvt}]

set swaps {}
for {set pass 0} {$pass < 10 && [llength $swaps] / 2 < $budget} {incr pass} {
  set before [llength $swaps]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $::env(FINAL_SETUP_MARGIN)]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst eq "NULL" || ![regexp {^(.+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      if {[llength $swaps] / 2 >= $budget} {
        break
      }
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        lappend swaps [$inst getName] [$twin getName]
      }
    }
  }
  if {[llength $swaps] == $before} {
    break
  }
}

set list [open $out/5_slvt.txt w]
foreach {name master} $swaps {
  puts $list "$name $master"
}
close $list
report_stage slvt
puts "slvt: [expr {[llength $swaps] / 2}] cells to SLVT on paths under $::env(FINAL_SETUP_MARGIN) ps"
