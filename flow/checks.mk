# CHECKS OF OUR OWN
CHECK_BUILD = $(BUILD)/checks
SIGNOFF = signoff run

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

# METAL GAPS AT EVERY EDGE
# The sign-off's drc check runs signoff/rules/metal_gaps.drc on each whole GDS (decks.own).
# Here the deck must pass the case's shapes kept 18 nm apart and report each of its three
# gaps under 18 nm (tests/cases/metal_gaps.py).
METAL_GAPS_BUILD = $(abspath $(CHECK_BUILD))/metal_gaps
METAL_GAPS_RULES = M1.S.1 M2.S.1 M3.S.1
.PHONY: metal-gaps-fault
metal-gaps-fault:
	@mkdir -p $(METAL_GAPS_BUILD)
	@for part in good bad; do \
	  $(KLAYOUT) -r tests/cases/metal_gaps.py -rd out=$(METAL_GAPS_BUILD)/$$part.gds -rd part=$$part \
	    > $(METAL_GAPS_BUILD)/$$part.log 2>&1 || { cat $(METAL_GAPS_BUILD)/$$part.log; exit 1; }; \
	  $(KLAYOUT) -r signoff/rules/metal_gaps.drc -rd input=$(METAL_GAPS_BUILD)/$$part.gds \
	    -rd top_cell=metal_gaps_case -rd report=$(METAL_GAPS_BUILD)/$$part.lyrdb -rd threads=1 \
	    >> $(METAL_GAPS_BUILD)/$$part.log 2>&1 || { cat $(METAL_GAPS_BUILD)/$$part.log; exit 1; }; \
	  grep -q 'METAL GAPS FINISHED' $(METAL_GAPS_BUILD)/$$part.log \
	    || { cat $(METAL_GAPS_BUILD)/$$part.log; exit 1; }; \
	done
	@python3 scripts/metal_gaps_count.py $(METAL_GAPS_BUILD)/good.lyrdb metal_gaps_case \
	  $(foreach rule,$(METAL_GAPS_RULES),$(rule)=0)
	@if python3 scripts/metal_gaps_count.py $(METAL_GAPS_BUILD)/bad.lyrdb metal_gaps_case \
	  $(foreach rule,$(METAL_GAPS_RULES),$(rule)=0) > $(METAL_GAPS_BUILD)/bad.txt; then \
	  cat $(METAL_GAPS_BUILD)/bad.txt; echo "metal gap deck passed gaps under 18 nm"; exit 1; fi
	@cat $(METAL_GAPS_BUILD)/bad.txt
	@test "$$(grep -c '^FAIL M[123]\.S\.1: [1-9][0-9]* markers' $(METAL_GAPS_BUILD)/bad.txt)" = 3 \
	  || { echo "metal gap deck missed a gap of the case"; exit 1; }
	@echo "metal gap deck reports the gap on each of M1, M2 and M3, and passes them at 18 nm, as it must"

# CONTINUOUS INTEGRATION
# The steps run at most three at a time on the CI machine's 15 cores. The top's function
# gets nine, because the sign-off command builds its bench, coverage and mutant simulators
# with four cores each and starts the third only while a core is left. A step that reads
# another's database or netlist starts after that step, whatever its verdict.
CI_CORES_FUNCTION = 9
CI_CORES_LAYOUT = 3
CI_CORES_OTHER = 3
CI_RESULTS = $(CHECK_BUILD)/ci.txt
CI_STEPS = ci-top-function ci-tile-placement ci-tile-bench ci-top-synthesis \
  ci-tile-early ci-floorplan ci-top-early ci-metal-gaps

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CI_RESULTS)
	@$(MAKE) --no-print-directory --keep-going --jobs=3 --output-sync=recurse $(CI_STEPS) || true
	@sh scripts/ci_summary.sh $(CI_RESULTS) $(words $(CI_STEPS))

ci-top-function:
	@sh scripts/ci_step.sh $(CI_RESULTS) "top function" \
	  $(SIGNOFF) signoff/sanya_rs.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES_FUNCTION) --out $(BUILD)/signoff/ci_sanya_rs

ci-tile-bench:
	@sh scripts/ci_step.sh $(CI_RESULTS) "tile bench" \
	  $(SIGNOFF) signoff/sanya_tile.toml --only lock,design,bench -j $(CI_CORES_OTHER) --out $(BUILD)/signoff/ci_sanya_tile

# The kit's Liberty is unpacked once here, since both flows would otherwise write it at once.
ci-tile-placement: kit
	@sh scripts/ci_step.sh $(CI_RESULTS) "tile placement" \
	  $(MAKE) --no-print-directory THREADS=$(CI_CORES_LAYOUT) tile-place

ci-tile-early: ci-tile-placement
	@sh scripts/ci_step.sh $(CI_RESULTS) "tile early sign-off" \
	  $(SIGNOFF) signoff/sanya_tile.toml --early $(TILE_BUILD)/3_place.odb -j $(CI_CORES_LAYOUT) --out $(BUILD)/signoff/ci_sanya_tile_early

ci-floorplan: ci-tile-placement
	@sh scripts/ci_step.sh $(CI_RESULTS) "floorplan and scan rules" \
	  $(MAKE) --no-print-directory THREADS=$(CI_CORES_OTHER) check-floorplan

ci-metal-gaps:
	@sh scripts/ci_step.sh $(CI_RESULTS) "metal gap deck" \
	  $(MAKE) --no-print-directory metal-gaps-fault

ci-top-synthesis: kit
	@sh scripts/ci_step.sh $(CI_RESULTS) "top synthesis" \
	  $(MAKE) --no-print-directory top-synth

ci-top-early: ci-top-synthesis
	@sh scripts/ci_step.sh $(CI_RESULTS) "top early sign-off" \
	  $(SIGNOFF) signoff/sanya_rs.toml --early $(TOP_BUILD)/1_synth.v -j $(CI_CORES_OTHER) --out $(BUILD)/signoff/ci_sanya_rs_early

# GRID TRACKS
# The M3 and M4 tracks of the tile that its supply grid's straps and via stacks cut, in the
# tile's final database (Sanya-RS integration notes, Hot spots under the virus).
.PHONY: tile-grid-tracks
tile-grid-tracks: $(TILE_BUILD)/6_final.odb
	@mkdir -p $(BUILD)/checks/sanya_tile
	GRID_DB=$(TILE_BUILD)/6_final.odb GRID_OUT=$(BUILD)/checks/sanya_tile/grid_tracks.txt \
	  $(OPENROAD) scripts/grid_tracks.tcl > $(BUILD)/checks/sanya_tile/grid_tracks.log 2>&1
	cat $(BUILD)/checks/sanya_tile/grid_tracks.txt

# TILE POWER BY KIND OF CELL
# The virus power of the tile's cells by kind, from the power check of its sign-off run.
.PHONY: tile-power-groups
tile-power-groups:
	@mkdir -p $(BUILD)/checks/sanya_tile
	POWER_TSV=$(BUILD)/signoff/sanya_tile/power/instances.tsv \
	  POWER_OUT=$(BUILD)/checks/sanya_tile/power_groups.txt python3 scripts/power_groups.py
	cat $(BUILD)/checks/sanya_tile/power_groups.txt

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
# The tile's sign-off runs beside the top's flow (12 threads), and must end before the top's
# sign-off, whose levels check reads it. Both sign-off runs write their figures to
# runs/signoff.csv. The checks of our own, the views, the IR table and the pictures follow
# side by side, and -k lets every one of them run when another misses its target.
SIGNOFF_TILE_CORES ?= 3
SIGNOFF_TOP_CORES ?= 14
.PHONY: signoff signoff-tile signoff-top
signoff:
	$(MAKE) --no-print-directory tile
	$(MAKE) --no-print-directory -j 2 signoff-tile top
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory -k -j 3 check-sim-tile check-sim-top checks-levels checks-levels-fault \
	  views pictures top-pictures
signoff-tile:
	$(SIGNOFF) signoff/sanya_tile.toml -j $(SIGNOFF_TILE_CORES) --record --out $(BUILD)/signoff/sanya_tile
signoff-top:
	$(SIGNOFF) signoff/sanya_rs.toml -j $(SIGNOFF_TOP_CORES) --record --out $(BUILD)/signoff/sanya_rs
