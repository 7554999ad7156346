TILE_BUILD = $(BUILD)/sanya_tile

# DESIGN
TILE_DESIGN = sanya_tile
TILE_STAGE_DIR = $(TILE_BUILD)
TILE_RTL = rtl/sanya_pkg.sv rtl/sanya_clock_gate.sv rtl/sanya_sync.sv rtl/sanya_status_copy.sv \
  $(sort $(wildcard rtl/sanya_tile_*.sv)) rtl/sanya_tile.sv
TILE_SDC = constraints/sanya_tile.func.sdc
TILE_SHIFT_SDC = constraints/sanya_tile.shift.sdc

# KIT
TILE_FLOW_HOME = $(FLOW_HOME)
TILE_SLOW_LIBS = $(SLOW_LIBS)
TILE_FAST_LIBS = $(FAST_LIBS)
TILE_DFF_LIB = $(SLOW_DFF_LIB)
TILE_TECH_LEF = $(TECH_LEF)
TILE_CELL_LEFS = $(CELL_LEFS)
TILE_CELL_GDS = $(CELL_GDS)
TILE_RC_TCL = $(RC_TCL)
TILE_RCX_RULES = $(RCX_RULES)
TILE_KLAYOUT_TECH = $(KLAYOUT_TECH)
TILE_DONT_USE = $(LAYOUT_DONT_USE)
TILE_SYNTH_DONT_USE = $(DONT_USE)
TILE_TIE_HIGH = $(TIE_HIGH)
TILE_TIE_LOW = $(TIE_LOW)
TILE_MIN_BUFFER = $(MIN_BUFFER)
TILE_TAP_CELL = $(TAP_CELL)
TILE_FILL_CELLS = $(FILL_CELLS)
TILE_SITE = $(SITE)

# SYNTHESIS
TILE_PERIOD = 1111

# FLOORPLAN
# The outline allows for 8% of cell growth from the scan netlist to routing, the low end of
# the plan's 8 to 24%, because the first routed run grew 3,071 um2 of scan netlist to
# 3,298 um2 of cells and taps (7.4%).
TILE_GROWTH = 1.08
TILE_UTILIZATION = 0.52
TILE_ASPECT = 3.0
TILE_MARGIN = 0.54
TILE_TAP_DISTANCE = 25
TILE_GRID_TCL = flow/sanya_tile/grid.tcl
TILE_PINS_TCL = flow/sanya_tile/pins.tcl

# PLACEMENT AND REPAIR
# Repair on the global routes keeps 30 ps of setup in hand, earlier repair 10 ps, and the
# final stage moves cells on paths still under 5 ps to SLVT, because extraction read the
# select and payload paths 28 to 43 ps worse than the global-route estimate (runs T2 to
# T4). The hold margin covers the 3 ps lost the same way and the 4 to 6 ps by which flat
# timing across the levels reads hold worse.
TILE_DENSITY = 0.60
TILE_SETUP_MARGIN = 10
TILE_ROUTE_SETUP_MARGIN = 30
TILE_HOLD_MARGIN = 10
TILE_FINAL_SETUP_MARGIN = 5

# Repair keeps 20% of the slew and capacitance limits in hand, because without it the scan
# enable's routed tree came out 2% over the slew limit at the fast corner (run T4).
TILE_SLEW_MARGIN = 20

# CLOCK TREE
TILE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12_ASAP7_75t_$(PRIMARY_TAG)
TILE_CLOCK_ROOT = BUFx12_ASAP7_75t_$(PRIMARY_TAG)

# ROUTING
# Signals stay on M1 to M6, since M7 belongs to the top level.
TILE_MIN_LAYER = M2
TILE_MAX_LAYER = M6
TILE_CLOCK_MIN_LAYER = M4
TILE_LAYER_ADJUSTMENT = 0.25

# ECO ON EXTRACTED WIRES
# The ECO stage repairs on extracted parasitics what detailed routing left and routes the
# changes again, with setup to the final stage's margin because the wires are now measured.
# It is off. On the routed tile it took hold from 7.1 to 5.9 ps for a setup gain from 9.2
# to 9.9 ps, because repair timed the new hold buffers' wires without an estimate
# (EST-0027), and its detailed route took 41 minutes at 4 threads.
TILE_ECO = 0
TILE_ECO_SETUP_MARGIN = $(TILE_FINAL_SETUP_MARGIN)
TILE_ECO_ITERATIONS = 50
TILE_ROUTED = $(if $(filter 1,$(TILE_ECO)),5_2_eco,5_route)

# STAGE SETTINGS
# A stage sees exactly the settings that its stamp hashes.
tile_env = env $(foreach name,$(1),$(name)='$(TILE_$(name))')
TILE_COMMON = DESIGN STAGE_DIR FLOW_HOME SDC SLOW_LIBS FAST_LIBS RC_TCL DONT_USE
TILE_SYNTH = DESIGN STAGE_DIR FLOW_HOME SLOW_LIBS SYNTH_DONT_USE RTL PERIOD DFF_LIB TIE_HIGH TIE_LOW MIN_BUFFER
TILE_FLOORPLAN = $(TILE_COMMON) TECH_LEF CELL_LEFS SITE GROWTH UTILIZATION ASPECT MARGIN \
  TAP_CELL TAP_DISTANCE TIE_HIGH TIE_LOW MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER GRID_TCL PINS_TCL
TILE_SCAN = $(TILE_COMMON) DENSITY
TILE_PLACE = $(TILE_COMMON) DENSITY SETUP_MARGIN SLEW_MARGIN
TILE_CTS = $(TILE_COMMON) CLOCK_BUFFERS CLOCK_ROOT SETUP_MARGIN HOLD_MARGIN
TILE_ROUTE = $(TILE_COMMON) MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER LAYER_ADJUSTMENT ROUTE_SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN
TILE_ECO_REPAIR = $(TILE_COMMON) RCX_RULES MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER ECO_SETUP_MARGIN ECO_ITERATIONS \
  HOLD_MARGIN SLEW_MARGIN
TILE_SLVT = $(TILE_COMMON) RCX_RULES FINAL_SETUP_MARGIN ROUTED
TILE_FINAL = $(TILE_COMMON) FILL_CELLS RCX_RULES ROUTED
TILE_GDS = DESIGN STAGE_DIR TECH_LEF CELL_LEFS CELL_GDS KLAYOUT_TECH

# $(call tile_run,STAGE,LOG,COMMAND)
define tile_run
	@mkdir -p $(TILE_BUILD)/reports $(TILE_BUILD)/logs
	@echo "$(TILE_DESIGN) $(1): $(TILE_BUILD)/logs/$(2).log"
	@$(call tile_env,$(TILE_$(1))) $(3) > $(TILE_BUILD)/logs/$(2).log 2>&1 \
	  || (tail -30 $(TILE_BUILD)/logs/$(2).log; exit 1)
	@grep -h '^[a-z_]*: ' $(TILE_BUILD)/logs/$(2).log || true
endef

.PHONY: tile tile-synth tile-floorplan tile-scan tile-place tile-cts tile-route tile-eco tile-final
tile: tile-final tile-views
tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-scan: $(TILE_BUILD)/2_scan.odb
tile-place: $(TILE_BUILD)/3_place.odb
tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_route.odb
tile-eco: $(TILE_BUILD)/5_2_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.gds

# SYNTHESIS
$(TILE_BUILD)/stamps/synth: $(TILE_RTL) flow/synth.tcl kit FORCE
	$(call stamp,$(TILE_RTL) flow/synth.tcl,$(call tile_env,$(TILE_SYNTH)))
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/synth
	$(call tile_run,SYNTH,1_synth,$(YOSYS) flow/synth.tcl)

# FLOORPLAN
TILE_FLOORPLAN_FILES = flow/floorplan.tcl flow/load.tcl $(TILE_GRID_TCL) $(TILE_PINS_TCL) $(TILE_BUILD)/1_synth.v
$(TILE_BUILD)/stamps/floorplan: $(TILE_FLOORPLAN_FILES) FORCE
	$(call stamp,$(TILE_FLOORPLAN_FILES),$(call tile_env,$(TILE_FLOORPLAN)))
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call tile_run,FLOORPLAN,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# SCAN
TILE_SCAN_FILES = flow/scan.tcl flow/load.tcl $(TILE_BUILD)/2_floorplan.odb
$(TILE_BUILD)/stamps/scan: $(TILE_SCAN_FILES) FORCE
	$(call stamp,$(TILE_SCAN_FILES),$(call tile_env,$(TILE_SCAN)))
$(TILE_BUILD)/2_scan.odb: $(TILE_BUILD)/stamps/scan
	$(call tile_run,SCAN,2_scan,$(OPENROAD) flow/scan.tcl)

# PLACEMENT
TILE_PLACE_FILES = flow/place.tcl flow/load.tcl $(TILE_SDC) $(TILE_BUILD)/2_scan.odb
$(TILE_BUILD)/stamps/place: $(TILE_PLACE_FILES) FORCE
	$(call stamp,$(TILE_PLACE_FILES),$(call tile_env,$(TILE_PLACE)))
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/stamps/place
	$(call tile_run,PLACE,3_place,$(OPENROAD) flow/place.tcl)

# CLOCK TREE
TILE_CTS_FILES = flow/cts.tcl flow/load.tcl $(TILE_SDC) $(TILE_BUILD)/3_place.odb
$(TILE_BUILD)/stamps/cts: $(TILE_CTS_FILES) FORCE
	$(call stamp,$(TILE_CTS_FILES),$(call tile_env,$(TILE_CTS)))
$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/stamps/cts
	$(call tile_run,CTS,4_cts,$(OPENROAD) flow/cts.tcl)

# ROUTING
TILE_ROUTE_FILES = flow/route.tcl flow/load.tcl $(TILE_SDC) $(TILE_BUILD)/4_cts.odb
$(TILE_BUILD)/stamps/route: $(TILE_ROUTE_FILES) FORCE
	$(call stamp,$(TILE_ROUTE_FILES),$(call tile_env,$(TILE_ROUTE)))
$(TILE_BUILD)/5_route.odb: $(TILE_BUILD)/stamps/route
	$(call tile_run,ROUTE,5_route,$(OPENROAD) flow/route.tcl)

# ECO ON EXTRACTED WIRES
TILE_ECO_FILES = flow/eco.tcl flow/load.tcl $(TILE_SDC) $(TILE_BUILD)/5_route.odb
$(TILE_BUILD)/stamps/eco: $(TILE_ECO_FILES) FORCE
	$(call stamp,$(TILE_ECO_FILES),$(call tile_env,$(TILE_ECO_REPAIR)))
$(TILE_BUILD)/5_2_eco.odb: $(TILE_BUILD)/stamps/eco
	$(call tile_run,ECO_REPAIR,5_2_eco_extract,env ECO_PART=extract $(OPENROAD) flow/eco.tcl)
	$(call tile_run,ECO_REPAIR,5_2_eco,env ECO_PART=repair $(OPENROAD) flow/eco.tcl)

# SLVT SWAPS ON EXTRACTED WIRES
TILE_SLVT_FILES = flow/slvt.tcl flow/load.tcl $(TILE_SDC) $(TILE_BUILD)/$(TILE_ROUTED).odb
$(TILE_BUILD)/stamps/slvt: $(TILE_SLVT_FILES) FORCE
	$(call stamp,$(TILE_SLVT_FILES),$(call tile_env,$(TILE_SLVT)))
$(TILE_BUILD)/5_slvt.txt: $(TILE_BUILD)/stamps/slvt
	$(call tile_run,SLVT,5_slvt,$(OPENROAD) flow/slvt.tcl)

# FINAL
TILE_FINAL_FILES = flow/final.tcl flow/load.tcl $(TILE_SDC) $(TILE_BUILD)/$(TILE_ROUTED).odb $(TILE_BUILD)/5_slvt.txt
$(TILE_BUILD)/stamps/final: $(TILE_FINAL_FILES) FORCE
	$(call stamp,$(TILE_FINAL_FILES),$(call tile_env,$(TILE_FINAL)))
$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/stamps/final
	$(call tile_run,FINAL,6_final,$(OPENROAD) flow/final.tcl)

TILE_GDS_FILES = flow/gds.py $(TILE_BUILD)/6_final.odb
$(TILE_BUILD)/stamps/gds: $(TILE_GDS_FILES) FORCE
	$(call stamp,$(TILE_GDS_FILES),$(call tile_env,$(TILE_GDS)))
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/stamps/gds
	$(call tile_run,GDS,6_gds,$(KLAYOUT) -r flow/gds.py)

# VIEWS FOR THE TOP LEVEL
# An abstract and one Liberty file for each corner, from the final database or, for a
# trial at the top, from an earlier one (TILE_VIEW_SOURCE=3_place).
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_CORNERS = SS TT FF
TILE_VIEWS = $(TILE_BUILD)/views
TILE_LEF = $(TILE_VIEWS)/$(TILE_DESIGN).lef
TILE_LIBS = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/$(TILE_DESIGN)_$(corner).lib)
TILE_VIEW_SS_LIBS = $(SLOW_LIBS)
TILE_VIEW_TT_LIBS = $(TYPICAL_LIBS)
TILE_VIEW_FF_LIBS = $(FAST_LIBS)
TILE_VIEW = DESIGN STAGE_DIR FLOW_HOME SDC RC_TCL

.PHONY: tile-views
tile-views: $(TILE_LIBS)
$(TILE_LEF): $(TILE_VIEWS)/$(TILE_DESIGN)_SS.lib

$(TILE_VIEWS)/$(TILE_DESIGN)_%.lib: $(TILE_BUILD)/stamps/views_%
	@mkdir -p $(TILE_BUILD)/logs
	@echo "$(TILE_DESIGN) views $*: $(TILE_BUILD)/logs/7_views_$*.log"
	@$(call tile_env,$(TILE_VIEW)) VIEW_SOURCE=$(TILE_VIEW_SOURCE) VIEW_CORNER=$* \
	  VIEW_LIBS='$(TILE_VIEW_$*_LIBS)' VIEW_LEF=$(if $(filter SS,$*),1,0) \
	  $(OPENROAD) flow/views.tcl > $(TILE_BUILD)/logs/7_views_$*.log 2>&1 \
	  || (tail -30 $(TILE_BUILD)/logs/7_views_$*.log; exit 1)

.PRECIOUS: $(TILE_BUILD)/stamps/views_%
$(TILE_BUILD)/stamps/views_%: flow/views.tcl $(TILE_SDC) $(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call stamp,flow/views.tcl $(TILE_SDC) $(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb,\
	  $(call tile_env,$(TILE_VIEW)) $(TILE_VIEW_SOURCE) $(TILE_VIEW_$*_LIBS))

# HAND-OFF
TILE_HANDOFF = $(TILE_BUILD)/handoff
.PHONY: tile-handoff tile-clean
tile-handoff: tile-final tile-views
	@mkdir -p $(TILE_HANDOFF)
	cp $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
	  $(TILE_LEF) $(TILE_LIBS) $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_HANDOFF)/

tile-clean:
	rm -rf $(TILE_BUILD)
