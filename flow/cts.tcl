source flow/load.tcl

read_db $out/3_place.odb
read_constraints placement
set_dont_use $::env(DONT_USE)

# REPAIR AHEAD OF THE TREE
# PRE_CTS_REPAIR = 1 repairs slews, loads and then setup again, because the wirelength
# improver at the end of placement moves cells over any distance and undoes part of the
# placement repair (runs P6 and P9). The cells' 320 ps slew limit is set on every pin, since
# the tile views carry no limit of their own.
if {[info exists ::env(PRE_CTS_REPAIR)] && $::env(PRE_CTS_REPAIR)} {
  set_max_transition 320 [current_design]
  repair_electrical
  legalize
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  legalize
  estimate_parasitics -placement
  report_stage pre_cts
}

# CLOCK TREE
set extra {}
if {[info exists ::env(CTS_ARGS)]} {
  set extra $::env(CTS_ARGS)
}
# A level with its own tree structure builds it in CLOCK_TCL, which runs the tree builder
# below its taps.
if {[info exists ::env(CLOCK_TCL)] && $::env(CLOCK_TCL) ne ""} {
  source $::env(CLOCK_TCL)
} else {
  clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT) \
    -sink_clustering_enable -repair_clock_nets {*}$extra
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
legalize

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
# CTS_REPAIR = 0 leaves repair out, because the top's hold repair after the tree did not
# finish in 90 minutes (trial P5d). The top repairs hold ahead of global routing instead
# (PRE_ROUTE_HOLD).
if {![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR)} {
  repair_timing {*}$kinds -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -repair_tns $tns
}
legalize
check_placement
estimate_parasitics -placement

report_clock_skew > $out/reports/cts.skew.txt
report_clock_latency > $out/reports/cts.latency.txt
report_stage cts
write_db $out/4_cts.odb
