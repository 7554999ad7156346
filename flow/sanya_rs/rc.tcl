source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Most of the top's wires run the length of the spine or across it, and the router puts
# them on M4 to M7. Placement therefore estimates signals on M4 east-west and M5
# north-south, not on the kit's average for the lower layers, which has 1.6 times their resistance.
set_wire_rc -signal -layers {M4 M5}
