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

# LAST HOLD MISSES AT SCAN INPUTS
# repair_timing can leave a hold miss at a scan input whose driver also drives a
# functional path, where a buffer on the shared net would cost that path setup. A scan
# input carries only the chain, so a buffer (ECO_HOLD_BUFFER) goes in front of that pin
# alone, up to three per pin, until its hold slack at every corner is at least 0. Other
# endpoints are left to the sign-off.
if {"hold" in $repairs && [info exists ::env(ECO_HOLD_BUFFER)]} {
  set dbu [$block getDbUnitsPerMicron]
  set scan_buffers 0
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] ne "SI"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      # The names are given, since the command stops on a signal without them.
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$scan_buffers -net_name eco_hold_net_$scan_buffers
      puts "eco: hold buffer at [get_full_name $pin], slack [format %.1f [get_property $path slack]] ps"
      incr inserted
      incr scan_buffers
    }
    if {$inserted == 0} {
      break
    }
  }
  puts "eco: $scan_buffers hold buffers at scan inputs"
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
# The repair itself drops the wires of the nets it changes, so the
# count of nets without wires says how many the routers place.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $added cells added, $resized resized, [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}] removed, wires of $changed nets removed, $unrouted nets without wires"
report_stage eco_repaired

# ROUTING OF CHANGED NETS
# Where the route stage allows congestion (ROUTE_ALLOW_CONGESTION, the top), the
# incremental global route does too, since the unfinished detailed route it starts from
# can leave overflow that the stage's own global route did not have (GRT-0116). The
# detailed router then places the new wires.
set congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -end_incremental {*}$congestion -congestion_report_file $out/reports/eco.congestion.rpt
set drt_limit {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set drt_limit [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route -output_drc $out/reports/eco.drc.rpt -output_maze $out/reports/eco.maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$drt_limit
check_placement
write_db $out/5_2_eco.odb
