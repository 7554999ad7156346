# IDEAL LATENCY OF THE TILE CLOCK PINS
# Until the tree is built every clock pin is ideal, while the tile's timing view counts the
# tile's own tree into each of its arcs. The tree will clock each tile early by that
# insertion delay. A path launched in a tile needs that as a negative latency at the tile's
# clock pin, read from the slow view: without it, placement sees every tile output about
# 190 ps late. A path captured in a tile needs none, because OpenSTA already moves an ideal
# capture at a block by the view's clock tree path ("macro clock tree delay"). With the
# negative latency on both, run P6's placement counted the insertion twice at every tile
# input: its worst placed path, a lane valid into tile 6, read -210.2 ps at placement and
# +47.5 ps after the tree. Setup launches on the late latency and captures on the early
# one, so the pins get the insertion as their late latency and none as their early one.
# Hold at placement then reads optimistic at the tiles; the flow repairs hold only once the
# tree is built, where the pins take their propagated arrival.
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
  set_clock_latency -min 0 $pins
  set_clock_latency -max [expr {-$late}] $pins
  puts [format "latency: %d tile %s pins at 0 ps (early) and -%.1f ps (late); view tree %.1f to %.1f ps" [llength $pins] $pin $late $early $late]
}
