source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Most of the top's wires run the length of the spine or across it, and the router puts
# them on M4 to M7. Placement therefore estimates signals on M4 east-west and M5
# north-south, not on the kit's average for the lower layers, which has 1.6 times their resistance.
set_wire_rc -signal -layers {M4 M5}

# The platform estimates clock wires at 51.4 ohm/um, a fit to small blocks whose clock
# nets are short leaves on the lowest layers (M2 and M3 have 46 and 36 ohm/um). The top's
# tree runs trunks of several hundred microns along the spine on M4 to M7 (20 to 12
# ohm/um). From the tree stage on, CLOCK_RC_LAYERS estimates the clock nets on the mean of
# the layers given, so that the tree is built and balanced against the wires it will get.
# The stages before the tree time ideal clocks and are not given it.
if {[info exists ::env(CLOCK_RC_LAYERS)] && $::env(CLOCK_RC_LAYERS) ne ""} {
  set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
}
