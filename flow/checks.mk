# CHECKS OF OUR OWN
CHECK_BUILD = $(BUILD)/checks
SIGNOFF = signoff run
SIGNOFF_CORES ?= 4

.PHONY: check-floorplan check-floorplan-tile check-floorplan-fault ci

check-floorplan-tile: $(TILE_BUILD)/3_place.odb
	@mkdir -p $(CHECK_BUILD)
	CHECK_LEVEL=sanya_tile CHECK_MAX_LAYER=$(TILE_MAX_LAYER) CHECK_UTILIZATION=52 \
	  CHECK_DB=$(TILE_BUILD)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_tile.log 2>&1 \
	  || (cat $(CHECK_BUILD)/floorplan_tile.log; exit 1)
	@grep -E '^(PASS|FAIL|floorplan check)' $(CHECK_BUILD)/floorplan_tile.log

# The check must fail on a copy with a pin off the south edge and a broken chain.
check-floorplan-fault: $(TILE_BUILD)/3_place.odb
	@mkdir -p $(CHECK_BUILD)
	CHECK_DB=$(TILE_BUILD)/3_place.odb CHECK_BAD_DB=$(CHECK_BUILD)/misplaced_pin.odb \
	  $(OPENROAD) tests/cases/misplaced_pin.tcl > $(CHECK_BUILD)/misplaced_pin.log 2>&1
	@if CHECK_LEVEL=sanya_tile CHECK_MAX_LAYER=$(TILE_MAX_LAYER) CHECK_UTILIZATION=52 \
	  CHECK_DB=$(CHECK_BUILD)/misplaced_pin.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_fault.log 2>&1; then \
	  echo "floorplan check passed a misplaced pin"; exit 1; fi
	@grep -q 'FAIL 1 pins off the south edge' $(CHECK_BUILD)/floorplan_fault.log \
	  || (cat $(CHECK_BUILD)/floorplan_fault.log; exit 1)
	@echo "floorplan check fails on the misplaced pin, as it must"

check-floorplan: check-floorplan-tile check-floorplan-fault

# CONTINUOUS INTEGRATION
# Function at the top with mutants and coverage, the tile's bench, the tile through
# placement with its early sign-off, the top's early sign-off on its netlist, and the
# floorplan and scan rules.
ci:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/ci.txt
	@sh scripts/ci_step.sh $(CHECK_BUILD)/ci.txt "top function" \
	  $(SIGNOFF) signoff/sanya_rs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_sanya_rs
	@sh scripts/ci_step.sh $(CHECK_BUILD)/ci.txt "tile bench" \
	  $(SIGNOFF) signoff/sanya_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_sanya_tile
	@sh scripts/ci_step.sh $(CHECK_BUILD)/ci.txt "tile placement" \
	  $(MAKE) --no-print-directory tile-place
	@sh scripts/ci_step.sh $(CHECK_BUILD)/ci.txt "tile early sign-off" \
	  $(SIGNOFF) signoff/sanya_tile.toml --early $(TILE_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_sanya_tile_early
	@sh scripts/ci_step.sh $(CHECK_BUILD)/ci.txt "floorplan and scan rules" \
	  $(MAKE) --no-print-directory check-floorplan
	@sh scripts/ci_step.sh $(CHECK_BUILD)/ci.txt "top synthesis" \
	  $(MAKE) --no-print-directory top-synth
	@sh scripts/ci_step.sh $(CHECK_BUILD)/ci.txt "top early sign-off" \
	  $(SIGNOFF) signoff/sanya_rs.toml --early $(TOP_BUILD)/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_sanya_rs_early
	@sh scripts/ci_summary.sh $(CHECK_BUILD)/ci.txt

# LAYOUT PICTURES
# The tile is drawn on M4 to M6 only, where its tag buses and grid show. The top is drawn on
# M4, M6 and M7, where the spine's wires and the tiles' grids show.
.PHONY: pictures top-pictures
pictures: $(TILE_BUILD)/6_final.gds
	PICTURE_LAYERS=$(KIT)/KLayout/asap7.lyp PICTURE_SHOW="M4 M5 M6" \
	  PICTURE_GDS=$(TILE_BUILD)/6_final.gds PICTURE_OUT=runs/sanya_tile.png \
	  PICTURE_WIDTH=1200 PICTURE_HEIGHT=420 $(KLAYOUT) -r scripts/layout_picture.py
top-pictures: $(TOP_BUILD)/6_final.gds
	PICTURE_LAYERS=$(KIT)/KLayout/asap7.lyp PICTURE_SHOW="M4 M6 M7" \
	  PICTURE_GDS=$(TOP_BUILD)/6_final.gds PICTURE_OUT=runs/sanya_rs.png \
	  PICTURE_WIDTH=1600 PICTURE_HEIGHT=400 $(KLAYOUT) -r scripts/layout_picture.py

# RELEASE RUN
# Both levels from RTL to GDS, the sign-off command on each, then the checks of our own.
# The tile's run must pass before the top's, whose levels check reads it.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory tile
	$(SIGNOFF) signoff/sanya_tile.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/sanya_tile
	$(MAKE) --no-print-directory top
	$(SIGNOFF) signoff/sanya_rs.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/sanya_rs
	$(MAKE) --no-print-directory check-sim-tile check-sim-top checks-levels checks-levels-fault
