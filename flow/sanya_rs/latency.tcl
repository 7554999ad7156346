# IDEAL LATENCY OF THE TILE CLOCK PINS
# The tile's timing view counts the tile's tree into each arc, and the built tree will clock
# each tile early by that insertion delay. Setup launches on the late latency and captures
# on the early one, so until the tree is built the tile clock pins get the slow view's
# insertion as a negative late latency and 0 as their early one. Without the late latency
# placement sees every tile output about 190 ps late. A capture needs none, because OpenSTA
# already moves an ideal capture at a block by the view's clock tree path ("macro clock tree
# delay"), and a negative latency on both counted the insertion twice at every tile input
# (run P6). Hold at placement therefore reads optimistic at the tiles, and is repaired only
# after the tree.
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
  # before it in the same session must be removed.
  if {!$::ideal_latency} {
    unset_clock_latency $pins
    continue
  }
  set_clock_latency -min 0 $pins
  set_clock_latency -max [expr {-$late}] $pins
  puts [format "latency: %d tile %s pins at 0 ps (early) and -%.1f ps (late); view tree %.1f to %.1f ps" [llength $pins] $pin $late $early $late]
}
