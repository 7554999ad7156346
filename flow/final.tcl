source flow/load.tcl

# ROUTED = 5_2_eco when the ECO stage runs
set routed 5_route
if {[info exists ::env(ROUTED)]} {
  set routed $::env(ROUTED)
}
read_db $out/$routed.odb
set block [ord::get_db_block]

# SLVT SWAPS
# The list comes from the timing of the extracted routed database (flow/slvt.tcl).
set swapped 0
set list [open $out/5_slvt.txt]
while {[gets $list line] >= 0} {
  lassign [split $line] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "cannot move $name to $master"
  }
  incr swapped
}
close $list
puts "final: $swapped cells moved to SLVT"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# NETS NAMED AFTER A PORT THEY NO LONGER REACH
# The top's scan stage moves each scan_out port to the end of its chain, and the net that
# the port leaves keeps the port's name. A netlist reads a port and a net of one name as one
# signal, which gave each scan_out two drivers in run P9's first netlist, so such nets are
# renamed before anything is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    set name [$net getName]
    set new "${name}_inner"
    regsub {^(.*)\[([0-9]+)\]$} $name {\1_inner[\2]} new
    if {[$block findNet $new] ne "NULL"} {
      error "final: cannot rename net $name, since $new exists"
    }
    $net rename $new
    puts "final: net $name renamed $new, apart from its port"
  }
}

# DATABASE, DEF AND NETLIST
# These are written before the last extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
# Fill, decap and tap cells have no Liberty view, so they are found among the LEF masters.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern [concat $::env(FILL_CELLS) TAPCELL*] {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v

# PARASITICS AND TIMING
# Without detailed routing (ROUTE_DETAILED = 0) the report uses placement estimates.
set ::clock_tree_built 1
if {[info exists ::env(ROUTE_DETAILED)] && !$::env(ROUTE_DETAILED)} {
  read_constraints placement
  puts "final: no detailed routing, no extraction; timing from placement estimates"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/6_final.spef
  read_constraints $out/6_final.spef
}

report_clock_skew > $out/reports/final.skew.txt
report_stage final
