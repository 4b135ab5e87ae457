# Commands of the tools in use. The Makefile and the flow name only these
# variables, so a change of tools stays in this folder.

SYNTH_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

# Synthesis of level $(1) into build/$(1)/synth.v
synthesize = LEVEL=$(1) LEVEL_DIR=build/$(1) THREADS=$(THREADS) \
  FILE_LIST=$(call level_file_list,$(1)) SDC=$(call sdc,$(1)) BOX_LIB=$(PART_VIEWS)/pcf_part_ss.lib \
  TMPDIR=/tmp gatesyn tools/synth.tcl > build/$(1)/logs/synth.log 2>&1

# One layout step: flow/$(1)/$(2).tcl, with further environment in $(3)
layout = THREADS=$(THREADS) SDC=$(call sdc,$(1)) FLOW_HOOKS=tools/hooks \
  PART_VIEWS=$(PART_VIEWS) $(3) \
  laypnr -threads $(THREADS) -no_splash -exit flow/$(1)/$(2).tcl > build/$(1)/logs/$(2)$(4).log 2>&1

# A session of the layout tool outside the flow: script $(1), environment
# $(2), log $(3)
layout_session = THREADS=$(THREADS) $(2) \
  laypnr -threads $(THREADS) -no_splash -exit $(1) > $(3) 2>&1

# Equivalence of level $(1)'s last netlist with the RTL, in build/$(1)/equiv
equivalence = LEVEL=$(1) LEVEL_DIR=build/$(1) FILE_LIST=$(FILE_LIST) THREADS=$(THREADS) \
  CLOCKS="$(EQUIV_CLOCKS_$(1))" BOXES="$(EQUIV_BOXES_$(1))" BUDGET=$(EQUIV_BUDGET) \
  TMPDIR=/tmp tools/equiv.sh

# Simulation of file list $(1) from top $(2), with plusargs in $(3).
# Netlists run with zero delay from X; the kit's cell files set their own time
# unit, the netlists none.
SIM_THREADS ?= 2
SIM_SEED ?= 1
simulate_netlist = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps $(3)
simulate_four_state = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) $(3)

# One run of the testbench: file list $(1), plusargs $(2)
simulate = poppy sim -f $(1) --top pcf_tb --seed 1 --threads 1 --build-threads 1 $(2)

# Files the layout tool reads besides the flow's own
# Hooks each level's flow sources, for its stamps
LAYOUT_TOOL_INPUTS_pcf_part := tools/hooks/clock_balance.tcl tools/hooks/routed_repair.tcl tools/hooks/wiring.tcl
LAYOUT_TOOL_INPUTS_pcf_top := $(wildcard tools/hooks/*.tcl)
SYNTH_TOOL_INPUTS := tools/synth.tcl

# Every command the project runs, for the CI's first step
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff openroad verilator klayout make python3

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done; echo "all tools found"
