source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Most of the top's wires run along the spine or across it on M4 to M7, so signals are
# estimated on M4 east-west and M5 north-south rather than on the kit's average for the
# lower layers, which has 1.6 times their resistance.
set_wire_rc -signal -layers {M4 M5}

# The platform estimates clock wires at 51.4 ohm/um, a fit to small blocks whose clock nets
# are short leaves on M2 and M3 (46 and 36 ohm/um). The top's trunks run several hundred
# microns along the spine on M4 to M7 (20 to 12 ohm/um). From the tree stage on,
# CLOCK_RC_LAYERS estimates clock nets on the mean of the given layers, so that the tree is
# balanced against the wires it will get. The stages before the tree time ideal clocks and
# do not set it.
if {[info exists ::env(CLOCK_RC_LAYERS)] && $::env(CLOCK_RC_LAYERS) ne ""} {
  set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
}
