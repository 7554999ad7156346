source flow/load.tcl

read_db $out/3_place.odb
read_constraints placement
set_dont_use $::env(DONT_USE)

# REPAIR AHEAD OF THE TREE
# The wirelength improver runs after the placement stage's repairs and moves cells over any
# distance. On the top's placement of run P6, legalization and the improver after setup
# repair took setup from -127.5 to -210.2 ps and left 1,144 slew violations, with slews up
# to 715 ps at cells and 1,743 ps at tile pins, whose views carry no limit of their own;
# with the corrected ideal latency, run P9 went from +0.0 ps after repair to -143.2 ps.
# PRE_CTS_REPAIR = 1 repairs slews and loads again before the tree, with the cells' 320 ps
# limit on every pin, tile pins included, and then setup.
if {[info exists ::env(PRE_CTS_REPAIR)] && $::env(PRE_CTS_REPAIR)} {
  set_max_transition 320 [current_design]
  repair_electrical
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
  report_stage pre_cts
}

# CLOCK TREE
set extra {}
if {[info exists ::env(CTS_ARGS)]} {
  set extra $::env(CTS_ARGS)
}
# A level with a tree structure of its own builds it in CLOCK_TCL, which runs the tree
# builder on its taps.
if {[info exists ::env(CLOCK_TCL)] && $::env(CLOCK_TCL) ne ""} {
  source $::env(CLOCK_TCL)
} else {
  clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT) \
    -sink_clustering_enable -repair_clock_nets {*}$extra
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints placement

# TIMING REPAIR
set tns 100
if {[info exists ::env(REPAIR_TNS)]} {
  set tns $::env(REPAIR_TNS)
}
set kinds {-setup -hold}
if {[info exists ::env(REPAIR_SETUP)] && !$::env(REPAIR_SETUP)} {
  set kinds {-hold}
}
# CTS_REPAIR = 0 leaves repair out: the top's hold repair after the tree ran for over 90
# minutes without finishing on the placement of trial P5d, which leaves no time for a
# first full pass.
if {![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR)} {
  repair_timing {*}$kinds -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -repair_tns $tns
}
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew > $out/reports/cts.skew.txt
report_clock_latency > $out/reports/cts.latency.txt
report_stage cts
write_db $out/4_cts.odb
