yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set libs $::env(SLOW_LIBS)
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}

# CELLS AND RTL
# Cells that the RTL instantiates (the clock gate) are read as black boxes first.
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang --top $design --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt -purge

# Registers are named after the nets they drive, so that equivalence and scan find them.
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
# No adder map: ABC builds the few adders from gates for delay.
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# COMBINATIONAL MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $::env(MIN_BUFFER) 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $out/abc.constr -D $::env(PERIOD)
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(MIN_BUFFER)
setattr -set keep 1 t:ICG*
check -assert

# NETLIST AND REPORTS
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

set cells 0
set slvt 0
set flops 0
foreach cell [tee -q -s result.string select -list t:*ASAP7*] {
  incr cells
}
foreach cell [tee -q -s result.string select -list t:*_SL] {
  incr slvt
}
foreach cell [tee -q -s result.string select -list t:DFF*] {
  incr flops
}
set area [lindex [regexp -inline {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} \
  [read [open $out/reports/synth_stat.txt]]] 1]
puts [format "synthesis: %d cells, %d flip-flops, %.1f um2, SLVT %.1f%% of cells" \
  $cells $flops $area [expr {100.0 * $slvt / $cells}]]
