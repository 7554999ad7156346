set design $::env(DESIGN)
set out $::env(STAGE_DIR)
file mkdir $out/reports

# LIBRARIES
# The slow corner sets up timing and the fast one holds it, so repair sees both.
define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# CONSTRAINTS
# After the tree the port budgets count from the registers' mean clock arrival, which the
# wires move, so the constraints are read again once the wires have parasitics (placement,
# global_routing, a SPEF file or none). The first read, without the tree, defines the clocks
# for the clock wires' estimate.
# The tile's clock wires keep the platform's estimate, whose median register latency on the
# routed tile came within 5 ps of extraction. M5's values read 50 ps short and hid 40 ps of
# skew. The top sets its own from the tree stage on (CLOCK_RC_LAYERS in its RC_TCL).
proc read_constraints {parasitics} {
  source $::env(RC_TCL)
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  # ESTIMATE_CLOCK_WIRES = 1 propagates a built tree's clocks before the estimate, because
  # under ideal clocks the estimate leaves the clock wires out and every later check sees
  # the tree without them (run P10). The tile's runs were made without it.
  if {$tree && [info exists ::env(ESTIMATE_CLOCK_WIRES)] && $::env(ESTIMATE_CLOCK_WIRES)} {
    set_propagated_clock [all_clocks]
  }
  switch $parasitics {
    none {}
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    default {
      read_spef $parasitics
    }
  }
  if {$tree} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
  }
  if {[info exists ::env(IDEAL_LATENCY_TCL)]} {
    set ::ideal_latency [expr {!$tree}]
    source $::env(IDEAL_LATENCY_TCL)
  }

  # Scan paths are timed with the functional ones, so that hold repair covers the chains.
  # Sign-off holds scan_en in each mode instead.
  unset_case_analysis [get_ports scan_en]

  # SCAN_EN_SETUP = 0 cuts setup from scan_en. At the top it reaches the tiles' flip-flops
  # through their enable trees and misses the functional clock by about 200 ps, which only
  # costs repair time, since sign-off times it in shift mode at 100 MHz.
  if {[info exists ::env(SCAN_EN_SETUP)] && !$::env(SCAN_EN_SETUP)} {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# LEGALIZATION
# DPL_MAX_DISPLACEMENT widens detailed placement's search from its default of 500 sites and
# 100 rows. On the top, repair can put a buffer over a tile, farther than that from any row
# (DPL-0036 on one buffer over tile 1 in the release run R1).
proc legalize {} {
  if {[info exists ::env(DPL_MAX_DISPLACEMENT)] && $::env(DPL_MAX_DISPLACEMENT) ne ""} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  } else {
    detailed_placement
  }
}

# ELECTRICAL REPAIR
# Repair leaves a net under case analysis alone, and at the top test_mode runs the length of
# the die to all eight tiles, so TEST_MODE_STATIC = 1 lifts its case analysis for this step.
# Timing keeps it, because test_mode also selects the raw reset in the reset synchronizers.
proc repair_electrical {} {
  set static [expr {[info exists ::env(TEST_MODE_STATIC)] && $::env(TEST_MODE_STATIC)}]
  if {$static} {
    unset_case_analysis [get_ports test_mode]
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  if {$static} {
    set_case_analysis 0 [get_ports test_mode]
  }
}

# STAGE REPORTS
proc report_stage {stage} {
  set reports $::env(STAGE_DIR)/reports
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -scenes slow > $reports/$stage.setup.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -scenes fast > $reports/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt

  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set core [[$block getCoreArea] area]
  set utilization [expr {100.0 * $area / ($core / 1e6)}]
  set line [format "%s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps (fast), %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $stage $setup $tns $hold $cells $area $utilization [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $line
  set summary [open $reports/$stage.summary.txt w]
  puts $summary $line
  close $summary
}

# SCAN TWINS
# The scan flip-flop of the same drive and flavour. DFFHQN and SDFH both store the inverse
# of their data and drive QN, so the swap keeps every functional connection.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive flavour]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}
