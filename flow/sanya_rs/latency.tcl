# IDEAL LATENCY OF THE TILE CLOCK PINS
# Until the tree is built every clock pin is ideal, while the tile's timing view counts the
# tile's own tree into each of its arcs. The tree will clock each tile early by that
# insertion delay, so the tiles' clock pins get it now as a negative latency, read from the
# slow view. Without it, placement sees every tile output about 230 ps late and every
# tile input as much early.
set file [open $::env(TILE_SLOW_LIB)]
set view [read $file]
close $file
foreach pin {clk ring_clk} {
  set start [string first "pin(\"$pin\")" $view]
  set group [string range $view $start [string first "pin(" $view [expr {$start + 1}]]]
  set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {$start < 0
      || ![regexp [string map {TYPE min_clock_tree_path} $pattern] $group -> early]
      || ![regexp [string map {TYPE max_clock_tree_path} $pattern] $group -> late]} {
    error "latency: no clock tree path for pin $pin in $::env(TILE_SLOW_LIB)"
  }
  set pins [get_pins -hierarchical gen_tile*/$pin]
  if {![llength $pins]} {
    error "latency: no tile pin $pin"
  }
  # Once the tree is built the pins take their propagated arrival, and the latency set
  # before it in the same session must go.
  if {!$::ideal_latency} {
    unset_clock_latency $pins
    continue
  }
  set_clock_latency -min [expr {-$early}] $pins
  set_clock_latency -max [expr {-$late}] $pins
  puts [format "latency: %d tile %s pins at -%.1f ps (early) and -%.1f ps (late)" [llength $pins] $pin $early $late]
}
