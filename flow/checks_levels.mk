# CHECKS ACROSS THE LEVELS
LEVELS_BUILD = $(CHECK_BUILD)/levels
# LEVELS_DESIGN=sanya_tile runs the checks on the tile alone, as its own top.
LEVELS_DESIGN ?= sanya_rs
LEVELS_OUT = $(LEVELS_BUILD)/$(LEVELS_DESIGN)
LEVELS_FAULTS = $(LEVELS_BUILD)/faults/$(LEVELS_DESIGN)
LEVELS_THREADS ?= 4
LEVELS_STA = sta -no_init -no_splash -threads $(LEVELS_THREADS) -exit
LEVELS_OPENROAD = openroad -no_init -no_splash -threads $(LEVELS_THREADS) -exit

# TARGETS
# A missed target fails the make target when enforced.
LEVELS_ENFORCE ?= 1
SKEW_BLOCK_TARGET = 80
SKEW_TARGET = 100
SLVT_LIMIT = 28
UTIL_LIMIT = 52
IR_LIMIT = 3
IR_SCALE = 1.25
LEVELS_SUPPLY = 0.7
LEVELS_POWER_NET = VDD
LEVELS_GROUND_NET = VSS

# INPUTS
# The files of the two sign-off runs. The flow's own can stand in for a run's, for
# example LEVELS_TILE_DB=build/sanya_tile/6_final.odb, and LEVELS_TILE_SPEF for both corners.
LEVELS_TILE_RUN ?= $(BUILD)/signoff/sanya_tile
LEVELS_TOP_RUN ?= $(BUILD)/signoff/sanya_rs
LEVELS_TILE_NETLIST ?= $(LEVELS_TILE_RUN)/layout/final.v
LEVELS_TOP_NETLIST ?= $(LEVELS_TOP_RUN)/layout/final.v
LEVELS_TILE_DB ?= $(LEVELS_TILE_RUN)/layout/final.odb
LEVELS_TOP_DB ?= $(LEVELS_TOP_RUN)/layout/final.odb
LEVELS_TILE_IR ?= $(LEVELS_TILE_RUN)/ir
LEVELS_TOP_IR ?= $(LEVELS_TOP_RUN)/ir
LEVELS_TILE_POWER ?= $(LEVELS_TILE_RUN)/power/instances.tsv
LEVELS_TOP_POWER ?= $(LEVELS_TOP_RUN)/power/instances.tsv
LEVELS_TILE_COUNT = 8
levels_tile_spef = $(or $(LEVELS_TILE_SPEF),$(LEVELS_TILE_RUN)/parasitics/$(1).spef)
levels_top_spef = $(or $(LEVELS_TOP_SPEF),$(LEVELS_TOP_RUN)/parasitics/$(1).spef)

# LIBERTY FOR THE TIMER
# In shift mode scan_en holds every clock gate open. The kit's clock gates give a
# falling-only arc from CLK a condition on ENA and SE, and the timer then drops the gate's
# arcs from CLK, so that no clock reaches the gated registers. The flat runs read copies
# of the sequential libraries without that condition.
LEVELS_LIBERTY = $(LEVELS_BUILD)/liberty
levels_mended = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(LEVELS_LIBERTY)/$(notdir $(lib)),$(lib)))
LEVELS_SS_LIBS = $(call levels_mended,$(SLOW_LIBS))
LEVELS_FF_LIBS = $(call levels_mended,$(FAST_LIBS))
LEVELS_TIMER_LIBS = $(filter $(LEVELS_LIBERTY)/%,$(LEVELS_SS_LIBS) $(LEVELS_FF_LIBS))

$(LEVELS_LIBERTY)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.part
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $@.part) -lt $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) \
	  || (echo "$<: no clock-gate arc condition found to remove"; exit 1)
	mv $@.part $@

# The tile alone, or the top with the tile's copies read into it. Each function takes
# the tile's file that a bad input replaces.
ifeq ($(LEVELS_DESIGN),sanya_tile)
levels_netlists = $(1)
levels_spef = $(call levels_tile_spef,$(1))
levels_blocks =
slvt_inputs = SLVT_DB=$(1) SLVT_BLOCKS=
ir_inputs = IR_TILE=$(1) IR_TOP= IR_TOP_POWER= IR_TOP_DEF= IR_BUMPS=
else
levels_netlists = $(LEVELS_TOP_NETLIST) $(1)
levels_spef = $(call levels_top_spef,$(1))
levels_blocks = sanya_tile $(LEVELS_TILE_COUNT) $(call levels_tile_spef,$(1))
slvt_inputs = SLVT_DB=$(LEVELS_TOP_DB) SLVT_BLOCKS=$(1)
ir_inputs = IR_TILE=$(1) IR_TOP=$(LEVELS_TOP_IR) IR_TOP_POWER=$(LEVELS_TOP_POWER) IR_TOP_DEF=$(or $(2),$(LEVELS_TOP_DEF)) \
  IR_BUMPS=$(LEVELS_BUMPS)
endif

# $(call flat_env,MODE,CORNER,FOLDER,SPEF[,TILE NETLIST]): one timing session, one corner loaded.
flat_env = FLAT_DESIGN=$(LEVELS_DESIGN) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_NETLISTS='$(call levels_netlists,$(or $(5),$(LEVELS_TILE_NETLIST)))' FLAT_LIBS='$(LEVELS_$(2)_LIBS)' \
  FLAT_SDC=constraints/$(LEVELS_DESIGN).$(1).sdc FLAT_SPEF='$(4)' FLAT_BLOCKS='$(call levels_blocks,$(2))' \
  SKEW_TARGET=$(SKEW_TARGET) SKEW_BLOCK_TARGET=$(SKEW_BLOCK_TARGET)
slvt_env = CHECK_SUMMARY=$(1) SLVT_LIMIT=$(SLVT_LIMIT) $(call slvt_inputs,$(2))
util_env = CHECK_SUMMARY=$(1) UTIL_LIMIT=$(UTIL_LIMIT) UTIL_DB=$(2)
ir_env = CHECK_SUMMARY=$(1) IR_SUPPLY=$(LEVELS_SUPPLY) IR_SCALE=$(IR_SCALE) IR_LIMIT=$(IR_LIMIT) \
  IR_BLOCK=sanya_tile IR_BLOCK_COUNT=$(LEVELS_TILE_COUNT) \
  IR_POWER_NET=$(LEVELS_POWER_NET) IR_GROUND_NET=$(LEVELS_GROUND_NET) IR_TILE_POWER=$(LEVELS_TILE_POWER) \
  IR_TILE_DEF=$(or $(3),$(LEVELS_TILE_DEF)) $(call ir_inputs,$(2),$(4))
session_mode = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))

# $(call levels_run,LABEL,LOG,COMMAND)
define levels_run
	@mkdir -p $(dir $(2))
	@echo "$(1) $(LEVELS_DESIGN): $(2)"
	@$(3) > $(2) 2>&1 || (tail -3 $(2); exit 1)
endef

# $(call levels_verdict,SUMMARY,ENFORCE)
define levels_verdict
	@cat $(1)
	@if grep -q '^MISS' $(1); then \
	  if [ "$(2)" = 1 ]; then echo "$(notdir $(1)): target missed"; exit 1; fi; \
	  echo "$(notdir $(1)): target missed, not enforced"; \
	fi
endef

.PHONY: flat-timing clock-skew slvt-share tile-utilization ir-instances checks-levels
checks-levels: flat-timing clock-skew slvt-share tile-utilization ir-instances

# FLAT TIMING
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF
$(LEVELS_OUT)/flat_timing/%/summary.txt: FORCE $(LEVELS_TIMER_LIBS) | kit
	$(call levels_run,flat timing $*,$(@D)/log.txt,$(call flat_env,$(call session_mode,$*),$(call session_corner,$*),$(@D),$(call levels_spef,$(call session_corner,$*))) $(LEVELS_STA) scripts/flat_timing.tcl)

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(LEVELS_OUT)/flat_timing/$(session)/summary.txt)
	@cat $^ > $(LEVELS_OUT)/flat_timing.txt
	$(call levels_verdict,$(LEVELS_OUT)/flat_timing.txt,$(LEVELS_ENFORCE))

# CLOCK SKEW
SKEW_SESSIONS = func_SS func_FF
$(LEVELS_OUT)/clock_skew/%/summary.txt: FORCE $(LEVELS_TIMER_LIBS) | kit
	$(call levels_run,clock skew $*,$(@D)/log.txt,$(call flat_env,$(call session_mode,$*),$(call session_corner,$*),$(@D),$(call levels_spef,$(call session_corner,$*))) $(LEVELS_STA) scripts/clock_skew.tcl)

clock-skew: $(foreach session,$(SKEW_SESSIONS),$(LEVELS_OUT)/clock_skew/$(session)/summary.txt)
	@cat $^ > $(LEVELS_OUT)/clock_skew.txt
	$(call levels_verdict,$(LEVELS_OUT)/clock_skew.txt,$(LEVELS_ENFORCE))

# SLVT SHARE
slvt-share:
	$(call levels_run,SLVT share,$(LEVELS_OUT)/slvt_share.log,$(call slvt_env,$(LEVELS_OUT)/slvt_share.txt,$(LEVELS_TILE_DB)) $(LEVELS_OPENROAD) scripts/slvt_share.tcl)
	$(call levels_verdict,$(LEVELS_OUT)/slvt_share.txt,$(LEVELS_ENFORCE))

# TILE UTILIZATION
tile-utilization:
	$(call levels_run,tile utilization,$(LEVELS_BUILD)/sanya_tile/tile_utilization.log,$(call util_env,$(LEVELS_BUILD)/sanya_tile/tile_utilization.txt,$(LEVELS_TILE_DB)) $(LEVELS_OPENROAD) scripts/tile_utilization.tcl)
	$(call levels_verdict,$(LEVELS_BUILD)/sanya_tile/tile_utilization.txt,$(LEVELS_ENFORCE))

# IR DROP PER INSTANCE
# Besides its summary the check writes the hand-off table and the drop maps of the worst
# tile instance and of the top. A run on the tile alone writes them beside its summary, so
# that the committed ones stay those of the top.
LEVELS_TILE_DEF ?= $(LEVELS_TILE_RUN)/layout/final.def
LEVELS_TOP_DEF ?= $(LEVELS_TOP_RUN)/layout/final.def
LEVELS_BUMPS = signoff/sanya_rs.bumps.toml
ifeq ($(LEVELS_DESIGN),sanya_tile)
IR_TABLE ?= $(LEVELS_OUT)/ir_drop.rst
IR_PICTURES ?= $(LEVELS_OUT)
else
IR_TABLE ?= doc/ir_drop.rst
IR_PICTURES ?= runs
endif

ir-instances:
	$(call levels_run,IR drop per instance,$(LEVELS_OUT)/ir_instances.log,$(call ir_env,$(LEVELS_OUT)/ir_instances.txt,$(LEVELS_TILE_IR)) \
	  IR_TABLE=$(IR_TABLE) IR_PICTURES=$(IR_PICTURES) tclsh scripts/ir_instances.tcl)
	$(call levels_verdict,$(LEVELS_OUT)/ir_instances.txt,$(LEVELS_ENFORCE))

# BAD INPUTS
# Each check must fail on a copy of its input that a script in tests/cases spoils at run
# time. A target succeeds only when its check fails for the expected reason.
.PHONY: flat-timing-fault clock-skew-fault slvt-share-fault tile-utilization-fault ir-instances-fault checks-levels-fault
checks-levels-fault: flat-timing-fault clock-skew-fault slvt-share-fault tile-utilization-fault ir-instances-fault

# $(call expect_failure,LOG,COMMAND,SUMMARY,PATTERN,WHAT)
define expect_failure
	@mkdir -p $(dir $(1))
	@rm -f $(3)
	@if $(2) > $(1) 2>&1 && ! grep -q '^MISS' $(3); then \
	  echo "$(5): the check passed"; exit 1; fi
	@grep -q '$(4)' $(3) || (cat $(3); echo "$(5): the check failed for another reason"; exit 1)
	@grep '$(4)' $(3)
	@echo "$(5): the check fails, as it must"
endef

flat-timing-fault: $(LEVELS_TIMER_LIBS) | kit
	@mkdir -p $(LEVELS_FAULTS)
	tclsh tests/cases/spef_net_removed.tcl $(call levels_spef,SS) $(LEVELS_FAULTS)/net_removed.spef
	$(call expect_failure,$(LEVELS_FAULTS)/flat_timing/log.txt,$(call flat_env,func,SS,$(LEVELS_FAULTS)/flat_timing,$(LEVELS_FAULTS)/net_removed.spef) $(LEVELS_STA) scripts/flat_timing.tcl,$(LEVELS_FAULTS)/flat_timing/summary.txt,^FAIL .* loaded nets unannotated,flat timing with a net removed from the SPEF)
	tclsh tests/cases/netlist_cell_unknown.tcl $(LEVELS_TILE_NETLIST) $(LEVELS_FAULTS)/cell_unknown.v
	$(call expect_failure,$(LEVELS_FAULTS)/flat_unlinked/log.txt,$(call flat_env,func,SS,$(LEVELS_FAULTS)/flat_unlinked,$(call levels_spef,SS),$(LEVELS_FAULTS)/cell_unknown.v) $(LEVELS_STA) scripts/flat_timing.tcl,$(LEVELS_FAULTS)/flat_unlinked/summary.txt,^FAIL .* have no library cell or module,flat timing with an unknown cell in the tile)

clock-skew-fault: $(LEVELS_TIMER_LIBS) | kit
	@mkdir -p $(LEVELS_FAULTS)
	tclsh tests/cases/clock_net_loaded.tcl $(call levels_spef,SS) $(LEVELS_FAULTS)/clock_loaded.spef
	$(call expect_failure,$(LEVELS_FAULTS)/clock_skew/log.txt,$(call flat_env,func,SS,$(LEVELS_FAULTS)/clock_skew,$(LEVELS_FAULTS)/clock_loaded.spef) $(LEVELS_STA) scripts/clock_skew.tcl,$(LEVELS_FAULTS)/clock_skew/summary.txt,^MISS SS: clk ,clock skew with a loaded leaf clock net)

slvt-share-fault:
	@mkdir -p $(LEVELS_FAULTS)
	CHECK_DB=$(LEVELS_TILE_DB) CHECK_BAD_DB=$(LEVELS_FAULTS)/slvt_en_masse.odb \
	  $(LEVELS_OPENROAD) tests/cases/slvt_en_masse.tcl > $(LEVELS_FAULTS)/slvt_en_masse.log 2>&1
	$(call expect_failure,$(LEVELS_FAULTS)/slvt_share.log,$(call slvt_env,$(LEVELS_FAULTS)/slvt_share.txt,$(LEVELS_FAULTS)/slvt_en_masse.odb) $(LEVELS_OPENROAD) scripts/slvt_share.tcl,$(LEVELS_FAULTS)/slvt_share.txt,^MISS SLVT share,SLVT share of a tile moved to SLVT)

tile-utilization-fault:
	@mkdir -p $(LEVELS_FAULTS)
	CHECK_DB=$(LEVELS_TILE_DB) CHECK_BAD_DB=$(LEVELS_FAULTS)/crowded_tile.odb \
	  $(LEVELS_OPENROAD) tests/cases/crowded_tile.tcl > $(LEVELS_FAULTS)/crowded_tile.log 2>&1
	$(call expect_failure,$(LEVELS_FAULTS)/tile_utilization.log,$(call util_env,$(LEVELS_FAULTS)/tile_utilization.txt,$(LEVELS_FAULTS)/crowded_tile.odb) $(LEVELS_OPENROAD) scripts/tile_utilization.tcl,$(LEVELS_FAULTS)/tile_utilization.txt,^MISS utilization,utilization of a tile with doubled flip-flops)

ir-instances-fault:
	@mkdir -p $(LEVELS_FAULTS)
	tclsh tests/cases/ir_large_drop.tcl $(LEVELS_TILE_IR) $(LEVELS_FAULTS)/ir_large_drop $(LEVELS_SUPPLY) $(LEVELS_TILE_POWER)
	$(call expect_failure,$(LEVELS_FAULTS)/ir_large_drop.log,$(call ir_env,$(LEVELS_FAULTS)/ir_large_drop.txt,$(LEVELS_FAULTS)/ir_large_drop) tclsh scripts/ir_instances.tcl,$(LEVELS_FAULTS)/ir_large_drop.txt,^MISS $(LEVELS_POWER_NET) ,IR drop with a large drop in the tile)
	tclsh tests/cases/ir_torn_line.tcl $(LEVELS_TILE_IR) $(LEVELS_FAULTS)/ir_torn_line
	$(call expect_failure,$(LEVELS_FAULTS)/ir_torn_line.log,$(call ir_env,$(LEVELS_FAULTS)/ir_torn_line.txt,$(LEVELS_FAULTS)/ir_torn_line) tclsh scripts/ir_instances.tcl,$(LEVELS_FAULTS)/ir_torn_line.txt,^FAIL line 3 of .* is not a row,IR drop with a torn line in the voltage file)
	tclsh tests/cases/ir_die_unknown.tcl $(LEVELS_TILE_DEF) $(LEVELS_FAULTS)/ir_die_unknown.def
	$(call expect_failure,$(LEVELS_FAULTS)/ir_die_unknown.log,$(call ir_env,$(LEVELS_FAULTS)/ir_die_unknown.txt,$(LEVELS_TILE_IR),$(LEVELS_FAULTS)/ir_die_unknown.def) tclsh scripts/ir_instances.tcl,$(LEVELS_FAULTS)/ir_die_unknown.txt,^FAIL .* has no DIEAREA line,IR drop with no die area in the tile's DEF)
ifneq ($(LEVELS_DESIGN),sanya_tile)
	tclsh tests/cases/ir_tile_unplaced.tcl $(LEVELS_TOP_DEF) $(LEVELS_FAULTS)/ir_tile_unplaced.def sanya_tile
	$(call expect_failure,$(LEVELS_FAULTS)/ir_tile_unplaced.log,$(call ir_env,$(LEVELS_FAULTS)/ir_tile_unplaced.txt,$(LEVELS_TILE_IR),,$(LEVELS_FAULTS)/ir_tile_unplaced.def) tclsh scripts/ir_instances.tcl,$(LEVELS_FAULTS)/ir_tile_unplaced.txt,^FAIL .* has no placement in,IR drop with a tile instance missing from the top's DEF)
endif
