TOP_BUILD = $(BUILD)/sanya_rs

# DESIGN
TOP_DESIGN = sanya_rs
TOP_STAGE_DIR = $(TOP_BUILD)
TOP_RTL = rtl/sanya_pkg.sv rtl/sanya_clock_gate.sv rtl/sanya_sync.sv rtl/sanya_reset_sync.sv \
  rtl/sanya_status_copy.sv $(sort $(wildcard rtl/sanya_rs_*.sv)) rtl/sanya_rs.sv
TOP_TILE_RTL = $(TILE_RTL)
TOP_SDC = constraints/sanya_rs.func.sdc
TOP_SHIFT_SDC = constraints/sanya_rs.shift.sdc

# TILE VIEWS
# The top reads the tile as a block: its abstract and a timing view for each corner.
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/sanya_tile.lef
TOP_TILE_SLOW_LIB = $(TOP_TILE_VIEWS)/sanya_tile_SS.lib
TOP_TILE_FAST_LIB = $(TOP_TILE_VIEWS)/sanya_tile_FF.lib

# KIT
TOP_FLOW_HOME = $(FLOW_HOME)
TOP_CELL_LIBS = $(SLOW_LIBS)
TOP_SLOW_LIBS = $(SLOW_LIBS) $(TOP_TILE_SLOW_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(TOP_TILE_FAST_LIB)
TOP_DFF_LIB = $(SLOW_DFF_LIB)
TOP_TECH_LEF = $(TECH_LEF)
TOP_CELL_LEFS = $(CELL_LEFS)
TOP_CELL_GDS = $(CELL_GDS)
TOP_RC_TCL = flow/sanya_rs/rc.tcl
TOP_RCX_RULES = $(RCX_RULES)
TOP_KLAYOUT_TECH = $(KLAYOUT_TECH)
TOP_DONT_USE = $(DONT_USE)
TOP_TIE_HIGH = $(TIE_HIGH)
TOP_TIE_LOW = $(TIE_LOW)
TOP_MIN_BUFFER = $(MIN_BUFFER)
TOP_TAP_CELL = $(TAP_CELL)
TOP_FILL_CELLS = $(FILL_CELLS)
TOP_SITE = $(SITE)

# SYNTHESIS
TOP_PERIOD = 1111

# FLOORPLAN
# The spine carries every east-west wire of the top, because only M7, a vertical layer, may
# cross a tile. At 60 um it carries the 1,050 wires at the east end on about 60% of the M4
# and M6 tracks that the grid leaves (36.5 tracks a micron, a fifth of them for the grid).
TOP_SPINE = 60.0
TOP_CHANNEL = 10.0
TOP_ROW_STAGGER = 25.0
TOP_MARGIN_WEST = 10.0
TOP_MARGIN_EAST = 10.0
TOP_TILE_HALO = 1.08
TOP_BUMP_PITCH = 50.0
TOP_BUMP_SIZE = 25.0
TOP_TAP_DISTANCE = 25
# Two or three flip-flops a row, so that a fixed bank stands across most of the spine and
# its wires leave on separate tracks.
TOP_BANK_WIDTH = 2.8
TOP_LANE_BANK_WIDTH = 4.2
# The row slices' flip-flops stand in 16 bands over the die's height, in a window of this
# width and offset from the core's west edge (review rows 19 and 24). The 80 um window of run P13b
# spreads the slices' logic over x = 40-110 um at up to 51 um of placed wire per um2. The
# 40 um window of trial P13a packed it into x = 30-70 um at 44 to 53, with x = 0-30 um
# under 22.
TOP_SLICE_OFFSET = 5.0
TOP_SLICE_WIDTH = 80.0
TOP_GRID_TCL = flow/sanya_rs/grid.tcl
TOP_PINS_TCL = flow/sanya_rs/pins.tcl
TOP_REGISTERS_TCL = flow/sanya_rs/registers.tcl
# The west-end region is sized for 45% fill, because timing-driven placement adds about a
# fifth to its cells' area.
TOP_REGIONS_TCL = flow/sanya_rs/regions.tcl
TOP_REGION_FILL = 0.45
TOP_REGION_MIN_LENGTH = 60.0
# A west block of the die's full height takes the region's place, and the tile columns move
# east by its width (review row 19).
TOP_WEST_BLOCK = 110
# West pins spread over this multiple of the spine's height
TOP_WEST_PIN_SPREAD = 2.4
# Share of the west block kept free of cells in global placement
TOP_REGION_RESERVE = 0

# PLACEMENT
TOP_DENSITY = 0.60
# Two free sites on either side of each cell spread the west block's cells and cut the
# trial global route's overflow by a fifth (trials P8a and P8c). One site made global
# placement diverge (trial P8b).
TOP_PADDING ?= 2
# Detailed placement searches 1,000 sites and 200 rows either way, twice its default, because
# electrical repair put a buffer over tile 1, 6 um above its south edge, and found no free
# site for it within the default window (DPL-0036 at the first legalization of run R1).
TOP_DPL_MAX_DISPLACEMENT = 1000 200
# Routability-driven global placement (review row 19)
TOP_ROUTABILITY = 1
# Wirelength improver after legalization
TOP_IMPROVE_PLACEMENT = 1
TOP_SETUP_MARGIN = 0
TOP_HOLD_MARGIN = 15
# Margins as in the tile, for the same reasons
TOP_ROUTE_SETUP_MARGIN = 30
TOP_FINAL_SETUP_MARGIN = 5
TOP_SLEW_MARGIN = 20

# CLOCK TREE
# The tree reads each tile's insertion delay from its timing view and balances the tiles'
# clock pins against the top's own registers.
TOP_CLOCK_BUFFERS = $(TILE_CLOCK_BUFFERS)
TOP_CLOCK_ROOT = $(TILE_CLOCK_ROOT)
# The clock wires are estimated on M4 and M5 (CLOCK_RC_LAYERS in flow/sanya_rs/rc.tcl) in
# place of the platform's clock figure of 51.4 ohm/um, three times M4's 20 and M5's 19,
# because a trial global route of run P10's tree put most of the clock guides there. With
# the tree builder's own buffer distance the tiles' flip-flops (clock pin plus the view's
# 194 to 245 ps) then fall among the top's registers, 90% of which lie within 688.9 to
# 751.6 ps (trials recorded under run P11). With buffers every 80 um, 90% lay within 642.8
# to 696.8 ps.
TOP_CLOCK_RC_LAYERS = M4 M5
TOP_CTS_ARGS =
# TOP_CLOCK_TRUNK = 1 builds the tree of flow/sanya_rs/clock.tcl. A trunk runs from the west
# pin along the middle of the spine into a binary tree whose leaves carry the tile columns'
# clock pins. The west block and the spine registers get taps with a tree from the tree
# builder, each delayed to the tiles' flip-flops, and the ring clock gets the same trunk.
TOP_CLOCK_TRUNK = 1
TOP_CLOCK_TCL = $(if $(filter 1,$(TOP_CLOCK_TRUNK)),flow/sanya_rs/clock.tcl)
# The trunk buffers stand at most 80 um apart, so that buffers make most of the trunk's
# delay and the routed wire less of it: the trunk is routed as ordinary signal wires, whose
# detours differ from one route to the next, and an 80 um wire has a quarter of a 160 um
# wire's RC. The clk taps are balanced on the sum of both corners, as the ring clock's are.
TOP_CLOCK_TRUNK_SPACING = 80
TOP_CLOCK_BALANCE_CORNERS = slow fast
# The taps on the return lines need few delay buffers, so a balance on both corners costs
# them little and holds them near the tiles at FF too.
TOP_RING_BALANCE_CORNERS = slow fast
TOP_CLOCK_BALANCE_ROUNDS = 3
# A tap takes delay buffers only when it is this much (ps) early.
TOP_CLOCK_DELAY_STEP = 15
# The first full pass leaves timing repair after the tree out (see flow/cts.tcl).
TOP_CTS_REPAIR = 0
# Slew, load and setup repair ahead of the tree (see flow/cts.tcl).
TOP_PRE_CTS_REPAIR = 1

# ROUTING
# The top routes signals on M2 to M7 and only M7 crosses a tile. M8 and M9 carry power.
TOP_MIN_LAYER = M2
TOP_MAX_LAYER = M7
TOP_CLOCK_MIN_LAYER = M4
TOP_LAYER_ADJUSTMENT = 0.25
# In global routing only, M4 to M7 carry no cell pins and keep 90% of their tracks, which
# cut the trial global route's overflow from 79,548 to 52,280 on trial P8c's placement.
# Routability-driven placement keeps the global value. M2 and M3 keep it too, although they
# held three quarters of the violations of run P10's trial detailed route, because at half
# and two thirds of their tracks (first attempt of run P11) global routing needed 24 extra
# rounds and 59 minutes against 10 rounds and 12 minutes, and detoured the west block's
# wires (setup -609.0 ps against -138.2 ps).
TOP_LAYER_ADJUSTMENTS = M4 0.1 M5 0.1 M6 0.1 M7 0.1
# 1 lets global routing end with overflow and bounds detailed routing, for a dirty layout.
TOP_ROUTE_ALLOW_CONGESTION = 1
# Extra rounds of global routing, which run P9 left out (see flow/route.tcl). A trial on the
# tree of run P10 cleared the overflow in ten of them.
TOP_CONGESTION_ITERATIONS = 30
# Repair on the global routes is off until its buffers keep off the tiles, because detailed
# placement found no site for 19 of them over the tiles (DPL-0036, first attempt of run P11,
# after 82 minutes of the stage).
TOP_ROUTED_REPAIR = 0
# Hold and setup repair in a fresh session ahead of global routing
TOP_PRE_ROUTE_HOLD = 1
TOP_PRE_ROUTE_SETUP = 1
# Setup repair ahead of global routing runs before the hold repair and stops after this many
# iterations (-max_iterations). Bounded, it took the tree of run P12's attempt c from -177.7
# to -119.0 ps in about six minutes, where P11's unbounded call after the hold repair
# printed no progress row in 15 minutes.
TOP_SETUP_ITERATIONS = 20
# 0 stops after global routing, as the first and second full passes did (runs P6 and P9).
TOP_ROUTE_DETAILED = 1
# Detailed routing ends after its second iteration so that a run ends in the session. The
# router counts the bound inclusively. On P14's global route the first iteration took 27
# minutes at 8 threads and left 84,304 violations, and the second 36 minutes and 59,949
# (run P16, peak 34.5 GB), nearly all in the west block, which does not route clean.
TOP_DRT_END_ITER = 1
# Where the tree stage and the repair on the global routes run, they mend hold only. Setup
# repair in the tree stage did not end its first pass in 25 minutes on run P5, nor did later
# setup repairs in 35 minutes on run P10's tree and in 10 and 15 minutes on run P11's, where
# a stack sample found them in the timer's full required-time updates after each move
# (sta::RequiredVisitor, TagGroup::hasTag). On run P9's tree, whose constraints had no reset
# bound and no estimate of the clock wires, a fresh session's setup repair took 333 s from
# -119.0 to -5.2 ps with hold kept at +8.2 ps. Setup is now repaired ahead of global
# routing, bounded (run P12).
TOP_REPAIR_TNS = 10
TOP_REPAIR_SETUP = 0

# ECO ON EXTRACTED WIRES
# The ECO stage as the tile's (see flow/sanya_tile.mk), with hold repair only. Hold is
# repaired ahead of global routing on the placement estimate, and the routed clock wires of
# the register taps can come later than the estimate, so hold is repaired again on the
# extracted route. The setup and slew misses of the top lie on the west block's unfinished
# route, where repair on the global routes finds no site for its buffers, so the ECO leaves
# them. Its detailed route takes TOP_DRT_END_ITER as the route stage does.
TOP_ECO = 1
TOP_ECO_REPAIRS = hold
# the buffer that flow/eco.tcl puts in front of a scan input that still misses hold
TOP_ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
TOP_ECO_SETUP_MARGIN = $(TOP_FINAL_SETUP_MARGIN)
TOP_ECO_ITERATIONS = $(TOP_SETUP_ITERATIONS)
TOP_ROUTED = $(if $(filter 1,$(TOP_ECO)),5_2_eco,5_route)

# CONSTRAINTS IN THE FLOW
# The flow times scan_en for hold only, buffers the static test_mode net (flow/load.tcl),
# and gives the tiles' clock pins their insertion delay as ideal latency until the tree is
# built.
TOP_SCAN_EN_SETUP = 0
# After the tree, the wires are estimated with the clocks propagated, so that the clock nets'
# wires count (flow/load.tcl, run P10).
TOP_ESTIMATE_CLOCK_WIRES = 1
TOP_TEST_MODE_STATIC = 1
TOP_IDEAL_LATENCY_TCL = flow/sanya_rs/latency.tcl

# STAGE SETTINGS
# The thread count sets the run time only. Placement and global routing wrote the same logs
# apart from run times at 8 and 12 threads (run R4), the tree stage at 4 and 12, and the
# detailed router's first iteration gave the same violation counts at every progress line
# at 8 and 12 (run R5b).
TOP_THREADS ?= 12
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
top_env = env $(foreach name,$(1),$(name)='$(TOP_$(name))')
TOP_COMMON = DESIGN STAGE_DIR FLOW_HOME SDC SLOW_LIBS FAST_LIBS RC_TCL DONT_USE SCAN_EN_SETUP TEST_MODE_STATIC IDEAL_LATENCY_TCL TILE_SLOW_LIB ESTIMATE_CLOCK_WIRES DPL_MAX_DISPLACEMENT
TOP_SYNTH = DESIGN STAGE_DIR FLOW_HOME CELL_LIBS DONT_USE RTL TILE_RTL PERIOD DFF_LIB TIE_HIGH TIE_LOW MIN_BUFFER
TOP_FLOORPLAN = $(TOP_COMMON) TECH_LEF CELL_LEFS TILE_LEF SITE SPINE CHANNEL MARGIN_WEST MARGIN_EAST \
  ROW_STAGGER TILE_HALO BUMP_PITCH BUMP_SIZE TAP_CELL TAP_DISTANCE TIE_HIGH TIE_LOW MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER \
  BANK_WIDTH LANE_BANK_WIDTH SLICE_OFFSET SLICE_WIDTH GRID_TCL PINS_TCL REGISTERS_TCL REGIONS_TCL REGION_FILL REGION_MIN_LENGTH WEST_BLOCK WEST_PIN_SPREAD REGION_RESERVE
TOP_SCAN = $(TOP_COMMON) DENSITY
TOP_PLACE = $(TOP_COMMON) DENSITY PADDING SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN ROUTABILITY IMPROVE_PLACEMENT MIN_LAYER MAX_LAYER LAYER_ADJUSTMENT
TOP_CTS = $(TOP_COMMON) CLOCK_RC_LAYERS CLOCK_BUFFERS CLOCK_ROOT CTS_ARGS CTS_REPAIR PRE_CTS_REPAIR SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN REPAIR_TNS REPAIR_SETUP \
  CLOCK_TCL CLOCK_TRUNK_SPACING CLOCK_BALANCE_CORNERS RING_BALANCE_CORNERS CLOCK_BALANCE_ROUNDS CLOCK_DELAY_STEP TILE_FAST_LIB
TOP_GRT = $(TOP_COMMON) CLOCK_RC_LAYERS PRE_ROUTE_HOLD PRE_ROUTE_SETUP SETUP_ITERATIONS SETUP_MARGIN MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER LAYER_ADJUSTMENT LAYER_ADJUSTMENTS ROUTE_ALLOW_CONGESTION CONGESTION_ITERATIONS ROUTED_REPAIR ROUTE_DETAILED ROUTE_SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN REPAIR_TNS REPAIR_SETUP
TOP_ROUTE = $(TOP_COMMON) MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER ROUTE_DETAILED DRT_END_ITER
TOP_ECO_REPAIR = $(TOP_COMMON) CLOCK_RC_LAYERS RCX_RULES MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER DRT_END_ITER \
  ECO_SETUP_MARGIN ECO_ITERATIONS HOLD_MARGIN SLEW_MARGIN ECO_REPAIRS ECO_HOLD_BUFFER ROUTE_ALLOW_CONGESTION
TOP_SLVT = $(TOP_COMMON) CLOCK_RC_LAYERS RCX_RULES FINAL_SETUP_MARGIN ROUTE_DETAILED ROUTED
TOP_FINAL = $(TOP_COMMON) CLOCK_RC_LAYERS FILL_CELLS RCX_RULES ROUTE_DETAILED ROUTED
TOP_GDS = DESIGN STAGE_DIR TECH_LEF GDS_LEFS GDS_FILES KLAYOUT_TECH GDS_BLOCKS
TOP_BUMPS = BUMP_PITCH BUMP_SIZE STAGE_DIR

# The GDS takes the tile from its own stream, and places each tile again from the DEF
# (flow/gds.py).
TOP_GDS_BLOCKS = sanya_tile
TOP_GDS_LEFS = $(TOP_CELL_LEFS) $(TOP_TILE_LEF)
TOP_GDS_FILES = $(TOP_CELL_GDS) $(TILE_BUILD)/6_final.gds

# $(call top_run,STAGE,LOG,COMMAND)
define top_run
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@echo "$(TOP_DESIGN) $(1): $(TOP_BUILD)/logs/$(2).log"
	@$(call top_env,$(TOP_$(1))) $(3) > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/logs/$(2).log; exit 1)
	@grep -h '^[a-z]*: ' $(TOP_BUILD)/logs/$(2).log || true
endef

.PHONY: top top-synth top-floorplan top-scan top-place top-cts top-grt top-route top-eco top-final top-bumps
top: top-final top-bumps
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/2_scan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_2_eco.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
top-bumps: $(TOP_BUILD)/bumps.toml
	@cmp -s $< signoff/sanya_rs.bumps.toml \
	  || (echo "bumps: signoff/sanya_rs.bumps.toml differs from $<"; exit 1)

# SYNTHESIS
TOP_SYNTH_FILES = $(sort $(TOP_RTL) $(TOP_TILE_RTL)) flow/sanya_rs/synth.tcl
$(TOP_BUILD)/stamps/synth: $(TOP_SYNTH_FILES) kit FORCE
	$(call stamp,$(TOP_SYNTH_FILES),$(call top_env,$(TOP_SYNTH)))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	$(call top_run,SYNTH,1_synth,$(YOSYS) flow/sanya_rs/synth.tcl)

# FLOORPLAN
TOP_FLOORPLAN_FILES = flow/sanya_rs/floorplan.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_IDEAL_LATENCY_TCL) \
  $(TOP_GRID_TCL) $(TOP_PINS_TCL) $(TOP_REGISTERS_TCL) $(TOP_REGIONS_TCL) \
  $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/stamps/floorplan: $(TOP_FLOORPLAN_FILES) FORCE
	$(call stamp,$(TOP_FLOORPLAN_FILES),$(call top_env,$(TOP_FLOORPLAN)))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_run,FLOORPLAN,2_floorplan,$(TOP_OPENROAD) flow/sanya_rs/floorplan.tcl)

# SCAN
TOP_SCAN_FILES = flow/sanya_rs/scan.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_IDEAL_LATENCY_TCL) $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/stamps/scan: $(TOP_SCAN_FILES) FORCE
	$(call stamp,$(TOP_SCAN_FILES),$(call top_env,$(TOP_SCAN)))
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/stamps/scan
	$(call top_run,SCAN,2_scan,$(TOP_OPENROAD) flow/sanya_rs/scan.tcl)

# PLACEMENT
TOP_PLACE_FILES = flow/place.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_IDEAL_LATENCY_TCL) $(TOP_BUILD)/2_scan.odb
$(TOP_BUILD)/stamps/place: $(TOP_PLACE_FILES) FORCE
	$(call stamp,$(TOP_PLACE_FILES),$(call top_env,$(TOP_PLACE)))
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place
	$(call top_run,PLACE,3_place,$(TOP_OPENROAD) flow/place.tcl)

# CLOCK TREE
TOP_CTS_FILES = flow/cts.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_IDEAL_LATENCY_TCL) $(TOP_CLOCK_TCL) \
  $(TOP_TILE_FAST_LIB) $(TOP_BUILD)/3_place.odb
$(TOP_BUILD)/stamps/cts: $(TOP_CTS_FILES) FORCE
	$(call stamp,$(TOP_CTS_FILES),$(call top_env,$(TOP_CTS)))
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call top_run,CTS,4_cts,$(TOP_OPENROAD) flow/cts.tcl)

# ROUTING
# Global routing with the repair on its routes, and detailed routing, run as two stages
# (ROUTE_PART in flow/route.tcl), so that detailed routing restarts from 5_1_grt.odb.
TOP_GRT_FILES = flow/route.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_BUILD)/4_cts.odb
$(TOP_BUILD)/stamps/grt: $(TOP_GRT_FILES) FORCE
	$(call stamp,$(TOP_GRT_FILES),$(call top_env,$(TOP_GRT)) global)
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/grt
	$(call top_run,GRT,5_1_grt,env ROUTE_PART=global $(TOP_OPENROAD) flow/route.tcl)

TOP_ROUTE_FILES = flow/route.tcl flow/load.tcl $(TOP_BUILD)/5_1_grt.odb
$(TOP_BUILD)/stamps/route: $(TOP_ROUTE_FILES) FORCE
	$(call stamp,$(TOP_ROUTE_FILES),$(call top_env,$(TOP_ROUTE)) detailed)
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/stamps/route
	$(call top_run,ROUTE,5_2_route,env ROUTE_PART=detailed $(TOP_OPENROAD) flow/route.tcl)

# ECO ON EXTRACTED WIRES
TOP_ECO_FILES = flow/eco.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_IDEAL_LATENCY_TCL) $(TOP_BUILD)/5_route.odb
$(TOP_BUILD)/stamps/eco: $(TOP_ECO_FILES) FORCE
	$(call stamp,$(TOP_ECO_FILES),$(call top_env,$(TOP_ECO_REPAIR)))
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/stamps/eco
	$(call top_run,ECO_REPAIR,5_2_eco_extract,env ECO_PART=extract $(TOP_OPENROAD) flow/eco.tcl)
	$(call top_run,ECO_REPAIR,5_2_eco,env ECO_PART=repair $(TOP_OPENROAD) flow/eco.tcl)

# SLVT SWAPS ON EXTRACTED WIRES
TOP_SLVT_FILES = flow/slvt.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_BUILD)/$(TOP_ROUTED).odb
$(TOP_BUILD)/stamps/slvt: $(TOP_SLVT_FILES) FORCE
	$(call stamp,$(TOP_SLVT_FILES),$(call top_env,$(TOP_SLVT)))
$(TOP_BUILD)/5_slvt.txt: $(TOP_BUILD)/stamps/slvt
	$(call top_run,SLVT,5_slvt,$(TOP_OPENROAD) flow/slvt.tcl)

# FINAL
TOP_FINAL_FILES = flow/final.tcl flow/load.tcl $(TOP_SDC) $(TOP_RC_TCL) $(TOP_BUILD)/$(TOP_ROUTED).odb $(TOP_BUILD)/5_slvt.txt
$(TOP_BUILD)/stamps/final: $(TOP_FINAL_FILES) FORCE
	$(call stamp,$(TOP_FINAL_FILES),$(call top_env,$(TOP_FINAL)))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/final
	$(call top_run,FINAL,6_final,$(TOP_OPENROAD) flow/final.tcl)

TOP_GDS_STAGE_FILES = flow/gds.py $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds
$(TOP_BUILD)/stamps/gds: $(TOP_GDS_STAGE_FILES) FORCE
	$(call stamp,$(TOP_GDS_STAGE_FILES),$(call top_env,$(TOP_GDS)))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds
	$(call top_run,GDS,6_gds,env CELL_LEFS='$(TOP_GDS_LEFS)' CELL_GDS='$(TOP_GDS_FILES)' $(KLAYOUT) -r flow/gds.py)

# BUMPS
# The bump pattern, written as the supply sources of the top's sign-off configuration. The
# configuration includes a committed copy, which must equal what the floorplan gives.
TOP_BUMPS_FILES = scripts/bumps.tcl $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/stamps/bumps: $(TOP_BUMPS_FILES) FORCE
	$(call stamp,$(TOP_BUMPS_FILES),$(call top_env,$(TOP_BUMPS)))
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/stamps/bumps
	$(call top_run,BUMPS,bumps,$(TOP_OPENROAD) scripts/bumps.tcl)

# The stream writer's block placement guard must refuse a DEF with two mirrored tiles on
# one column (tests/cases/gds_block_misplaced.sh).
.PHONY: top-gds-fault
top-gds-fault: $(TOP_BUILD)/6_final.gds
	@$(call top_env,$(TOP_GDS)) CELL_LEFS='$(TOP_GDS_LEFS)' CELL_GDS='$(TOP_GDS_FILES)' \
	  sh tests/cases/gds_block_misplaced.sh $(TOP_BUILD) $(BUILD)/checks/gds_fault
