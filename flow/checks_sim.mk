# GATE-LEVEL SIMULATION
# A missing netlist fails the check, and nothing here builds one.
SIM_BUILD = $(CHECK_BUILD)/sim
SIM_THREADS ?= 2
SIM_LEFS = $(TECH_LEF) $(CELL_LEFS)
SIM_ENV = SIM_LEFS='$(SIM_LEFS)' SIM_KIT_VERILOG=$(KIT)/verilog/stdcell SIM_THREADS=$(SIM_THREADS)
SIM_OPENROAD = openroad -no_init -no_splash -threads $(SIM_THREADS) -exit
SIM_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
SIM_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SIM_TILE_LEF = $(TOP_TILE_LEF)

.PHONY: scan-shift-tile scan-shift-top reset-check-tile reset-check-top
.PHONY: scan-shift-tile-fault scan-shift-top-fault reset-check-tile-fault reset-check-top-fault
.PHONY: check-sim-tile check-sim-top

# CHECKS
scan-shift-tile:
	@$(SIM_ENV) sh scripts/scan_shift.sh $(SIM_BUILD)/tile/shift sanya_tile $(SIM_TILE_NETLIST)

scan-shift-top:
	@$(SIM_ENV) sh scripts/scan_shift.sh $(SIM_BUILD)/top/shift sanya_rs $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST)

reset-check-tile:
	@$(SIM_ENV) sh scripts/reset_check.sh $(SIM_BUILD)/tile/reset gate_reset_tile $(SIM_TILE_NETLIST)

reset-check-top:
	@$(SIM_ENV) sh scripts/reset_check.sh $(SIM_BUILD)/top/reset gate_reset_top $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST)

# BAD INPUTS
# Each check must fail on a copy of the netlist made here: chain 0 one flip-flop short,
# or one control flip-flop without its reset. At the top the copy is made of the top's
# own netlist, which reads the tile as a block from its abstract.
# $(call sim_fault_netlist,CASE,OUT,DESIGN,LEFS,NETLIST,SETTINGS)
define sim_fault_netlist
	@mkdir -p $(dir $(2))
	@for file in $(4) $(5); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	@FAULT_LEFS='$(4)' FAULT_NETLISTS='$(5)' FAULT_DESIGN=$(3) FAULT_OUT=$(2) $(6) \
	  $(SIM_OPENROAD) tests/cases/$(1).tcl > $(basename $(2)).log 2>&1 \
	  || (tail -20 $(basename $(2)).log; exit 1)
	@grep '^fault:' $(basename $(2)).log
endef

# The short chain must be measured at one flip-flop less than its count.
short_chain = awk '/^chain 0 on clk: length/ { gsub(",", ""); if ($$6 == $$7 - 1 && $$NF == "FAIL") found = 1 } \
  END { exit !found }'

scan-shift-tile-fault:
	$(call sim_fault_netlist,scan_flop_bypassed,$(SIM_BUILD)/tile/fault/scan_flop_bypassed.v,sanya_tile,$(SIM_LEFS),$(SIM_TILE_NETLIST))
	@if $(SIM_ENV) sh scripts/scan_shift.sh $(SIM_BUILD)/tile/fault/shift sanya_tile \
	  $(SIM_BUILD)/tile/fault/scan_flop_bypassed.v > $(SIM_BUILD)/tile/fault/shift.log 2>&1; then \
	  echo "scan shift passed a chain one flip-flop short"; exit 1; fi
	@$(short_chain) $(SIM_BUILD)/tile/fault/shift.log || (cat $(SIM_BUILD)/tile/fault/shift.log; exit 1)
	@grep '^chain 0' $(SIM_BUILD)/tile/fault/shift.log
	@echo "scan shift fails on the chain one flip-flop short, as it must"

scan-shift-top-fault:
	$(call sim_fault_netlist,scan_flop_bypassed,$(SIM_BUILD)/top/fault/scan_flop_bypassed.v,sanya_rs,$(SIM_LEFS) $(SIM_TILE_LEF),$(SIM_TOP_NETLIST))
	@if $(SIM_ENV) sh scripts/scan_shift.sh $(SIM_BUILD)/top/fault/shift sanya_rs \
	  $(SIM_BUILD)/top/fault/scan_flop_bypassed.v $(SIM_TILE_NETLIST) > $(SIM_BUILD)/top/fault/shift.log 2>&1; then \
	  echo "scan shift passed a chain one flip-flop short"; exit 1; fi
	@$(short_chain) $(SIM_BUILD)/top/fault/shift.log || (cat $(SIM_BUILD)/top/fault/shift.log; exit 1)
	@grep '^chain 0' $(SIM_BUILD)/top/fault/shift.log
	@echo "scan shift fails on the chain one flip-flop short, as it must"

reset-check-tile-fault:
	$(call sim_fault_netlist,reset_removed,$(SIM_BUILD)/tile/fault/reset_removed.v,sanya_tile,$(SIM_LEFS),$(SIM_TILE_NETLIST),FAULT_PORT=ring_enable)
	@if $(SIM_ENV) sh scripts/reset_check.sh $(SIM_BUILD)/tile/fault/reset gate_reset_tile \
	  $(SIM_BUILD)/tile/fault/reset_removed.v > $(SIM_BUILD)/tile/fault/reset.log 2>&1; then \
	  echo "reset check passed a control flip-flop without reset"; exit 1; fi
	@grep '^unknown: ring_enable ' $(SIM_BUILD)/tile/fault/reset.log || (cat $(SIM_BUILD)/tile/fault/reset.log; exit 1)
	@echo "reset check fails on the flip-flop without reset, as it must"

reset-check-top-fault:
	$(call sim_fault_netlist,reset_removed,$(SIM_BUILD)/top/fault/reset_removed.v,sanya_rs,$(SIM_LEFS) $(SIM_TILE_LEF),$(SIM_TOP_NETLIST),FAULT_PORT='credit_tile[0]')
	@if $(SIM_ENV) sh scripts/reset_check.sh $(SIM_BUILD)/top/fault/reset gate_reset_top \
	  $(SIM_BUILD)/top/fault/reset_removed.v $(SIM_TILE_NETLIST) > $(SIM_BUILD)/top/fault/reset.log 2>&1; then \
	  echo "reset check passed a control flip-flop without reset"; exit 1; fi
	@grep -F 'unknown: credit_tile[0] ' $(SIM_BUILD)/top/fault/reset.log || (cat $(SIM_BUILD)/top/fault/reset.log; exit 1)
	@echo "reset check fails on the flip-flop without reset, as it must"

check-sim-tile: scan-shift-tile reset-check-tile scan-shift-tile-fault reset-check-tile-fault
check-sim-top: scan-shift-top reset-check-top scan-shift-top-fault reset-check-top-fault
