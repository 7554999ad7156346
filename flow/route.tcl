source flow/load.tcl

# ROUTE_PART = global stops after the repair on the global routes and writes 5_1_grt.odb
# with the routing guides, and ROUTE_PART = detailed starts from that database. The split
# lets a long detailed route restart without repeating the repair ahead of it. The tile
# runs both parts in one session.
set part both
if {[info exists ::env(ROUTE_PART)]} {
  set part $::env(ROUTE_PART)
}
if {$part ni {both global detailed}} {
  error "route: ROUTE_PART must be global or detailed, not '$part'"
}
set detailed [expr {![info exists ::env(ROUTE_DETAILED)] || $::env(ROUTE_DETAILED)}]

if {$part eq "detailed"} {
  read_db $out/5_1_grt.odb
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
} else {
  read_db $out/4_cts.odb
  set ::clock_tree_built 1
  read_constraints placement
  set_dont_use $::env(DONT_USE)

  # HOLD REPAIR AHEAD OF GLOBAL ROUTING
  # PRE_ROUTE_HOLD = 1 repairs hold on the placement estimate in this fresh session. Here
  # it took 28 seconds on the top's tree (run P6), while in the tree stage it ran for over
  # 90 minutes without finishing (trial P5d). PRE_ROUTE_SETUP = 1 repairs setup first,
  # bounded to SETUP_ITERATIONS where given, because each unbounded pass on the top spent
  # its time in the timer's full required-time updates (run P11).
  if {[info exists ::env(PRE_ROUTE_HOLD)] && $::env(PRE_ROUTE_HOLD)} {
    estimate_parasitics -placement
    if {[info exists ::env(PRE_ROUTE_SETUP)] && $::env(PRE_ROUTE_SETUP)} {
      set bound {}
      if {[info exists ::env(SETUP_ITERATIONS)] && $::env(SETUP_ITERATIONS) ne ""} {
        set bound [list -max_iterations $::env(SETUP_ITERATIONS)]
      }
      repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) {*}$bound
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    legalize
    estimate_parasitics -placement
    report_stage pre_route
  }

  # GLOBAL ROUTING
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
  # Per-layer adjustments replace the global one on their layers.
  if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  # Pin access serves detailed routing only (4 minutes and 31 minutes of CPU on the top in
  # run P6), so a run without detailed routing leaves it out.
  if {$detailed && $part eq "both"} {
    pin_access
  }
  # ROUTE_ALLOW_CONGESTION = 1 ends global routing with overflow rather than an error and
  # stops detailed routing after a few iterations, so that a dirty layout exists to be
  # judged. Without CONGESTION_ITERATIONS it also skips the extra rounds, which restart each
  # time they drop a clock net's non-default rule, at two to three minutes a restart (465
  # clock nets on the top). Skipping them left the top's overflow of run P9, and ten rounds
  # cleared it (run P10). DRT_END_ITER bounds the detailed router's iterations.
  set congestion {}
  set drt_limit {}
  set repair_routed 1
  if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set iterations 0
    if {[info exists ::env(CONGESTION_ITERATIONS)]} {
      set iterations $::env(CONGESTION_ITERATIONS)
    }
    set congestion [list -allow_congestion -congestion_iterations $iterations]
    set drt_limit {-droute_end_iter 4}
    set repair_routed 0
  }
  if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    set drt_limit [list -droute_end_iter $::env(DRT_END_ITER)]
  }
  # ROUTED_REPAIR = 1 repairs on the global routes even where congestion is allowed, for a
  # route whose extra rounds should clear the overflow.
  if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR)} {
    set repair_routed 1
  }
  global_route {*}$congestion -congestion_report_file $out/reports/route.congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage global_route

  # REPAIR ON GLOBAL ROUTES
  # A dirty route has no wires worth repairing on and goes straight to detailed routing.
  if {$repair_routed} {
    global_route -start_incremental
    repair_electrical
    set tns 100
    if {[info exists ::env(REPAIR_TNS)]} {
      set tns $::env(REPAIR_TNS)
    }
    set kinds {-setup -hold}
    if {[info exists ::env(REPAIR_SETUP)] && !$::env(REPAIR_SETUP)} {
      set kinds {-hold}
    }
    repair_timing {*}$kinds -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
      -repair_tns $tns
    legalize
    global_route -end_incremental -congestion_report_file $out/reports/route.congestion_repaired.rpt
    estimate_parasitics -global_routing
    report_stage global_route_repaired
  }

  if {$part eq "global"} {
    write_db $out/5_1_grt.odb
    puts "route: global routing written to 5_1_grt.odb"
    exit
  }
}

# DETAILED ROUTING
# ROUTE_DETAILED = 0 writes the database after global routing, without signal wires. The
# top's first full pass stopped here, because with overflow left the first detailed-routing
# iteration was far too slow (run P6).
if {$part eq "detailed"} {
  set drt_limit {}
  if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    set drt_limit [list -droute_end_iter $::env(DRT_END_ITER)]
  }
  pin_access
}
if {$detailed} {
  detailed_route -output_drc $out/reports/route.drc.rpt -output_maze $out/reports/route.maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$drt_limit
} else {
  puts "route: no detailed routing; the database has no signal wires"
}
check_placement
write_db $out/5_route.odb
