source flow/load.tcl

set spef $out/5_2_eco_route.spef

# EXTRACTION
# Extraction rewrites the wires in memory and drops the router's patches (about 51,000 on
# the tile), which a later detailed route would have to mend, so it runs in a session of
# its own (ECO_PART = extract) ahead of the repair.
if {$::env(ECO_PART) eq "extract"} {
  read_db $out/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

read_db $out/5_route.odb
set block [ord::get_db_block]
# The kit has one set of extraction rules, so the one SPEF file is read for each corner.
# One read without a corner gave the tile's fast hold 0.5 ps apart from this.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints none
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
report_stage eco_route

# Each net's pins, with their cells' masters and places, so that the nets whose pins
# changed or moved can be found after the repair.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# CELLS AND NETS BEFORE THE REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# ECO_REPAIRS names the repairs that run, in this order: electrical, setup, hold (all three
# when it is not set).
set repairs {electrical setup hold}
if {[info exists ::env(ECO_REPAIRS)]} {
  set repairs $::env(ECO_REPAIRS)
}
foreach repair $repairs {
  if {$repair ni {electrical setup hold}} {
    error "eco: ECO_REPAIRS holds '$repair', not one of electrical, setup, hold"
  }
}
global_route -start_incremental
if {"electrical" in $repairs} {
  repair_electrical
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(ECO_ITERATIONS)
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
}

# LEGALIZATION OF CHANGED CELLS
# Unchanged cells are locked, so that only new and resized cells move, and are then
# given their own status again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}] removed, wires of $changed nets removed"
report_stage eco_repaired

# ROUTING OF CHANGED NETS
global_route -end_incremental -congestion_report_file $out/reports/eco.congestion.rpt
set drt_limit {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set drt_limit [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route -output_drc $out/reports/eco.drc.rpt -output_maze $out/reports/eco.maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$drt_limit
check_placement
write_db $out/5_2_eco.odb
