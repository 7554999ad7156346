yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set libs $::env(CELL_LIBS)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}

# CELLS
foreach lib $libs {
  read_liberty -lib $lib
}

# TILE
# The tile is hardened on its own and placed as a block, so the top keeps only its ports.
read_slang --top sanya_tile --ignore-assertions {*}$::env(TILE_RTL)
blackbox sanya_tile

# RTL
# The scoreboard's read ports unroll 18 x 256 times, past the reader's default limit.
read_slang --top $design --ignore-assertions --unroll-limit=100000 {*}$::env(RTL)
hierarchy -check -top $design

# SPINE BANKS
# The two spine banks are equal registers on the same inputs, and synthesis would merge
# them into one that drives the whole spine.
yosys proc
select -assert-count 4 {t:$*dff*} {n:*u_spine.bus_*} {n:*u_spine.east_*} %u %i
setattr -set keep 1 {t:$*dff*} {n:*u_spine.bus_*} {n:*u_spine.east_*} %u %i

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt -purge

# Registers are named after the nets they drive, so that equivalence and scan find them.
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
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
set tiles 0
foreach cell [tee -q -s result.string select -list t:*ASAP7*] {
  incr cells
}
foreach cell [tee -q -s result.string select -list t:*_SL] {
  incr slvt
}
foreach cell [tee -q -s result.string select -list t:DFF*] {
  incr flops
}
foreach cell [tee -q -s result.string select -list t:sanya_tile] {
  incr tiles
}
set area [lindex [regexp -inline {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} \
  [read [open $out/reports/synth_stat.txt]]] 1]
puts [format "synthesis: %d cells, %d flip-flops, %.1f um2, SLVT %.1f%% of cells, %d tiles" \
  $cells $flops $area [expr {100.0 * $slvt / $cells}] $tiles]
