# NANTES-PCF: synthesis, layout and hand-off views of pcf_part and pcf_top

# The stages gave the same results at 2 and 8 threads (every stage of both
# levels, run 11), so the thread count is no input of the stamps; CI pins 8.
THREADS ?= 8
CI_STAGE ?= final
FILE_LIST ?= rtl/files.f

# Partition views the top is built on: the routed partition's (views) or the
# early ones written after its clock tree (abstract)
PART_VIEWS ?= build/pcf_part/views

PART := build/pcf_part
TOP := build/pcf_top

sdc = $(or $(SDC_$(1)),constraints/$(1)/flow.sdc)
# The flow's SDC and the files it sources, for the stamps
sdc_inputs = $(call sdc,$(1)) $(wildcard constraints/$(1)/boundary.sdc constraints/$(1)/crossings.sdc)
RTL_FILES = $(shell grep -v -E '^[[:space:]]*(\#|//|\+|-|$$)' $(FILE_LIST) 2>/dev/null)

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all ci model bench bench-sync-order signoff pins flat-timing ir-estimate bumps check-bumps clean-part clean-top flow-gate \
  gate-sims mbist-netlist mbist-clean-netlist mbist-flip-netlist scan-netlist xcheck xcheck-rtl xcheck-netlist \
  scan-chains chain-file check-chain-file mbist-replay-netlist check-floorplan-pcf_part check-floorplan-pcf_top \
  signoff-pcf_part signoff-pcf_top

all: final-pcf_top

# Stage targets
synth-%: build/%/synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
place-%: build/%/3_place.odb ;
cts-%: build/%/4_cts.odb ;
grt-%: build/%/5_1_grt.odb ;
route-%: build/%/5_route.odb ;
final-pcf_part: $(PART)/6_final.gds $(PART)/views/pcf_part.lef picture-pcf_part
final-pcf_top: $(TOP)/6_final.gds $(TOP)/views/pcf_top.lef picture-pcf_top

# Content stamps
#
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns when the content of its inputs changes,
# whatever their dates. A stamp's prerequisites are the files that other
# stages make; INPUTS are sources and settings.
build/%.sha: FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) $(INPUTS)

FLOW_LIB := $(wildcard flow/lib/*.tcl)
PART_SETUP := $(FLOW_LIB) $(LAYOUT_TOOL_INPUTS_pcf_part) flow/pcf_part/setup.tcl $(call sdc_inputs,pcf_part)
TOP_SETUP := $(FLOW_LIB) $(LAYOUT_TOOL_INPUTS_pcf_top) flow/pcf_top/setup.tcl $(call sdc_inputs,pcf_top)

# Synthesis
#
# The partition reads only its own sources, so that a change at the top
# leaves it alone.
level_file_list = $(if $(filter pcf_part,$(1)),$(PART)/files.f,$(FILE_LIST))
PART_RTL_FILES = $(filter-out rtl/top/%,$(RTL_FILES))

$(PART)/files.f: $(FILE_LIST)
	@mkdir -p $(PART)
	grep -v '^rtl/top/' $(FILE_LIST) > $@

$(PART)/stamps/synth.sha: $(PART)/files.f
$(PART)/stamps/synth.sha: INPUTS = $(SYNTH_TOOL_INPUTS) flow/lib/platform.tcl \
  $(PART_RTL_FILES) $(call sdc_inputs,pcf_part)
$(TOP)/stamps/synth.sha: INPUTS = $(SYNTH_TOOL_INPUTS) flow/lib/platform.tcl $(FILE_LIST) \
  $(RTL_FILES) $(call sdc_inputs,pcf_top) $(PART_VIEWS)/pcf_part_ss.lib

build/%/synth.v: build/%/stamps/synth.sha
	@mkdir -p build/$*/logs build/$*/reports
	$(call synthesize,$*)

# Floorplan, grid and scan swap
$(PART)/stamps/floorplan.sha: $(PART)/synth.v
$(PART)/stamps/floorplan.sha: INPUTS = $(PART_SETUP) flow/pcf_part/floorplan.tcl \
  flow/pcf_part/pdn.tcl doc/pins/pcf_part.csv
$(TOP)/stamps/floorplan.sha: $(TOP)/synth.v $(PART_VIEWS)/pcf_part.lef
$(TOP)/stamps/floorplan.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/floorplan.tcl \
  flow/pcf_top/pdn.tcl flow/pcf_top/bumps.tcl doc/pins/pcf_top.csv $(wildcard $(PART_VIEWS)/pcf_part_*.lib)

build/%/2_floorplan.odb: build/%/stamps/floorplan.sha
	@mkdir -p build/$*/logs build/$*/reports
	$(call layout,$*,floorplan)

# Placement and scan chains
$(PART)/stamps/place.sha: $(PART)/2_floorplan.odb
$(PART)/stamps/place.sha: INPUTS = $(PART_SETUP) flow/pcf_part/place.tcl flow/pcf_part/scan.tcl
$(TOP)/stamps/place.sha: $(TOP)/2_floorplan.odb $(PART)/scan_chains.txt
$(TOP)/stamps/place.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/place.tcl flow/pcf_top/scan.tcl

build/%/3_place.odb: build/%/stamps/place.sha
	$(call layout,$*,place)
build/%/3_place.def build/%/scan_chains.txt: build/%/3_place.odb ;

# Clock tree
$(PART)/stamps/cts.sha: $(PART)/3_place.odb
$(PART)/stamps/cts.sha: INPUTS = $(PART_SETUP) flow/pcf_part/cts.tcl
$(TOP)/stamps/cts.sha: $(TOP)/3_place.odb
$(TOP)/stamps/cts.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/cts.tcl

build/%/4_cts.odb: build/%/stamps/cts.sha
	$(call layout,$*,cts)

# Early partition views, from the clock tree stage unless told otherwise
PART_ABSTRACT_STAGE ?= 4_cts
$(PART)/stamps/abstract.sha: $(PART)/$(PART_ABSTRACT_STAGE).odb
$(PART)/stamps/abstract.sha: INPUTS = $(PART_SETUP) flow/pcf_part/views.tcl

views = $(foreach corner,ff tt ss,$(call layout,$(1),views,VIEW_SOURCE=$(2) VIEW_DIR=$(3) \
  VIEW_CORNER=$(corner),_$(notdir $(3))_$(corner)) &&) true

$(PART)/abstract/pcf_part.lef: $(PART)/stamps/abstract.sha
	$(call views,pcf_part,$(PART_ABSTRACT_STAGE),$(PART)/abstract)
$(PART)/abstract/pcf_part_ss.lib: $(PART)/abstract/pcf_part.lef ;

# Global route and repair on its wires
$(PART)/stamps/grt.sha: $(PART)/4_cts.odb
$(PART)/stamps/grt.sha: INPUTS = $(PART_SETUP) flow/pcf_part/grt.tcl
$(TOP)/stamps/grt.sha: $(TOP)/4_cts.odb
$(TOP)/stamps/grt.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/grt.tcl

build/%/5_1_grt.odb: build/%/stamps/grt.sha
	$(call layout,$*,grt)

# Detailed route
$(PART)/stamps/route.sha: $(PART)/5_1_grt.odb
$(PART)/stamps/route.sha: INPUTS = $(PART_SETUP) flow/pcf_part/route.tcl
$(TOP)/stamps/route.sha: $(TOP)/5_1_grt.odb
$(TOP)/stamps/route.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/route.tcl

build/%/5_route.odb: build/%/stamps/route.sha
	$(call layout,$*,route)

# Final round, netlist and DEF
$(PART)/stamps/final.sha: $(PART)/5_route.odb
$(PART)/stamps/final.sha: INPUTS = $(PART_SETUP) flow/pcf_part/eco.tcl
$(TOP)/stamps/final.sha: $(TOP)/5_route.odb
$(TOP)/stamps/final.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/eco.tcl flow/pcf_top/skew.tcl constraints/pcf_top/final_round.sdc

build/%/6_final.odb: build/%/stamps/final.sha
	$(call layout,$*,eco)
build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# GDS: the cells' and macros' layouts merged under the routed DEF
build/%/6_final.gds: build/%/6_final.def scripts/merge_gds.py
	KLAYOUT_DEF=$< KLAYOUT_GDS=$@ LEVEL=$* PART_VIEWS=$(PART_VIEWS) \
	  klayout -zz -r scripts/merge_gds.py > build/$*/logs/gds.log 2>&1

# Hand-off views: LEF and Liberty at SS, TT and FF
$(PART)/stamps/views.sha: $(PART)/6_final.odb
$(PART)/stamps/views.sha: INPUTS = $(PART_SETUP) flow/pcf_part/views.tcl
$(TOP)/stamps/views.sha: $(TOP)/6_final.odb
$(TOP)/stamps/views.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/views.tcl

$(PART)/views/pcf_part.lef: $(PART)/stamps/views.sha
	$(call views,pcf_part,6_final,$(PART)/views)
$(TOP)/views/pcf_top.lef: $(TOP)/stamps/views.sha
	$(call views,pcf_top,6_final,$(TOP)/views)
$(PART)/views/pcf_part_ss.lib: $(PART)/views/pcf_part.lef ;

# Flat timing of the top with the partition's netlist and parasitics in each
# instance, in the functional mode, one corner a session
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_PART_NETLIST ?= $(PART)/6_final.v
FLAT_PART_SPEF ?= $(PART)/6_final.spef
FLAT_SDC ?= constraints/pcf_top/func.sdc
FLAT_REPORTS ?= $(TOP)/reports
FLAT_LOGS ?= $(TOP)/logs
FLAT_PENDING ?= signoff/pending

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF) \
  $(FLAT_SDC) $(wildcard $(dir $(FLAT_SDC))*.sdc)
FLAT_FILES = $(FLAT_REPORTS)/flat_ss.txt $(FLAT_REPORTS)/flat_ff.txt

$(FLAT_FILES): $(FLAT_REPORTS)/flat_%.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLOW_LIB) $(LAYOUT_TOOL_INPUTS_pcf_top)
	@mkdir -p $(FLAT_REPORTS) $(FLAT_LOGS)
	$(call layout_session,scripts/flat_timing.tcl,FLAT_CORNER=$* FLAT_REPORT=$@ \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	  FLAT_SDC=$(FLAT_SDC),$(FLAT_LOGS)/flat_timing_$*.log)

flat-timing: $(FLAT_FILES)
	python3 scripts/check_flat_timing.py --reports $(FLAT_REPORTS) --pending $(FLAT_PENDING)

# Static drop of the top with each partition's current spread along its supply pins, from the
# instance powers of a sign-off run of pcf_top (IR_POWER: its power/instances.tsv). Its IR analysis adds
# power to each macro: the partition's recorded power_mw, and for the SRAMs the figures below (mW per
# instance, as sign-off run 60 counted them). The pieces give where the current enters each pin. OpenROAD
# runs the analysis: it reads the same drop as sign-off with whole pins (3.14% on run 57's layout).
IR_POWER ?=
IR_PART_MW = $(shell awk -F, '$$1 == "pcf_part" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
IR_ADD_MW = pcf_part $(IR_PART_MW) fakeram_256x128 4.0 fakeram7_64x28 0.8 fakeregfile_64x64 1.2
IR_PIECES ?= 16
IR_LIMIT ?= 1.8
IR_DIR := $(TOP)/ir_estimate

ir-estimate:
	@test -n "$(IR_POWER)" -a -n "$(IR_PART_MW)" || \
	  { echo "ir-estimate needs IR_POWER (power/instances.tsv of a sign-off run of pcf_top) and the partition's power_mw in runs/signoff.csv"; exit 1; }
	@mkdir -p $(IR_DIR)
	python3 scripts/split_supply_pins.py $(PART_VIEWS)/pcf_part.lef $(IR_DIR)/pcf_part.lef --pieces $(IR_PIECES)
	for net in VDD VSS; do \
	  python3 scripts/check_ir_estimate.py sources --bumps signoff/pcf_top_bumps.toml --net $$net \
	    --supply 0.7 --out $(IR_DIR)/sources_$$net.csv || exit 1; \
	  IR_PART_LEF=$(IR_DIR)/pcf_part.lef IR_DEF=$(TOP)/6_final.def \
	    IR_POWER=$(IR_POWER) IR_ADD_MW="$(IR_ADD_MW)" IR_SUPPLY=0.7 IR_NET=$$net \
	    IR_SOURCES=$(IR_DIR)/sources_$$net.csv IR_OUT=$(IR_DIR) \
	    openroad -threads 1 -no_splash -exit scripts/ir_estimate.tcl > $(IR_DIR)/$$net.log 2>&1 || exit 1; \
	done
	python3 scripts/check_ir_estimate.py judge --log $(IR_DIR)/VDD.log --net VDD --limit $(IR_LIMIT); \
	  vdd=$$?; python3 scripts/check_ir_estimate.py judge --log $(IR_DIR)/VSS.log --net VSS --limit $(IR_LIMIT) && exit $$vdd

# Equivalence of the last netlist of a level with the RTL, with the
# partitions as boxes at the top
EQUIV_CLOCKS_pcf_part := tex_clk
EQUIV_CLOCKS_pcf_top := tex_clk fab_clk tck
EQUIV_BOXES_pcf_top := pcf_part
EQUIV_BUDGET ?= 1200

equiv-%:
	$(call equivalence,$*)

# Supply bumps for the IR-drop analysis, written by the top's floorplan
# from its M9 straps and committed for sign-off; CI holds the two equal
bumps: $(TOP)/2_floorplan.odb
	cp $(TOP)/bumps.toml signoff/pcf_top_bumps.toml

check-bumps: $(TOP)/2_floorplan.odb
	cmp $(TOP)/bumps.toml signoff/pcf_top_bumps.toml || \
	  { echo "signoff/pcf_top_bumps.toml is not the floorplan's: run make bumps"; exit 1; }

# Layout picture of the furthest stage reached
picture-%:
	@def=$$(ls -t $(foreach stage,6_final 5_1_grt 4_cts 3_place 2_floorplan,build/$*/$(stage).def) 2>/dev/null | head -1); \
	test -n "$$def" || { echo "no layout of $* to draw"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen DEF=$$def PNG=build/$*/$*.png EXTRA_LEF=$(PART_VIEWS)/pcf_part.lef \
	  klayout -zz -r scripts/layout_picture.py > build/$*/logs/picture.log 2>&1 && tail -1 build/$*/logs/picture.log

pins:
	python3 scripts/pin_order.py doc/pins

# Gate-level simulation of the final netlists, both levels together
#
# The partition's netlist supplies the module that the top's netlist places
# four times. The kit's regular-threshold cell models are read in place, and
# the other flavours are generated around them under build/.
PART_NETLIST ?= $(PART)/6_final.v
TOP_NETLIST ?= $(TOP)/6_final.v
PART_CHAINS ?= $(PART)/scan_chains.txt
TOP_CHAINS ?= $(TOP)/scan_chains.txt
SIM := build/sim
SIM_TIMEOUT ?= 900

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v

# The netlists take the kit's clock gate model, so the project's own model of
# ICGx1 stays out to avoid a second definition.
MACRO_MODELS := $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(wildcard rtl/lib/model/*.sv))
BENCH_FILES = $(shell grep -v -E '^[[:space:]]*(\#|//|$$)' tb/files.f 2>/dev/null)
BENCH_SUPPORT = tb/pcf_ref.sv tb/pcf_l2_model.sv tb/pcf_ahb_master.sv tb/pcf_tap_driver.sv
NETLIST_FILES = rtl/pcf_pkg.sv tb/pcf_fault_pkg.sv $(MACRO_MODELS) $(CELL_MODELS) $(SIM)/cells_vt.v \
  $(PART_NETLIST) $(TOP_NETLIST)
RTL_SIM_FILES = rtl/pcf_pkg.sv tb/pcf_fault_pkg.sv $(wildcard rtl/lib/model/*.sv) \
  $(filter-out rtl/pcf_pkg.sv,$(RTL_FILES))

file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# Run a simulation into build/sim/NAME.log; it passes only on exit 0 with the
# pass line last
define run_sim
	@mkdir -p $(SIM)
	@start=$$(date +%s); timeout $(SIM_TIMEOUT) $(2) > $(SIM)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM)/$(1).log)" = "$(3)" ]; then \
	  echo "$(1): $(3) in $$seconds s"; \
	else \
	  tail -n 25 $(SIM)/$(1).log; \
	  echo "$(1): FAILED with exit $$status after $$seconds s, log $(SIM)/$(1).log"; exit 1; \
	fi
endef

$(SIM)/cells_vt.v: scripts/cell_models.py
	python3 scripts/cell_models.py --out $@ $(CELL_MODELS)

gate-sims: mbist-netlist scan-netlist xcheck

# MBIST through the TAP: March C- on all 77 macros, clean and with one bit flipped
mbist-netlist: mbist-clean-netlist mbist-flip-netlist mbist-replay-netlist

$(SIM)/mbist.f: $(SIM)/cells_vt.v $(PART_NETLIST) $(TOP_NETLIST) FORCE
	@$(call file_list,$@,$(NETLIST_FILES) $(filter-out tb/pcf_fault_pkg.sv,$(BENCH_FILES)))

mbist-clean-netlist: $(SIM)/mbist.f
	$(call run_sim,mbist_netlist,$(call simulate_netlist,$<,pcf_tb,+test=mbist +period_ns=0.6944),BENCH PASS)

mbist-flip-netlist: $(SIM)/mbist.f
	$(call run_sim,mbist_flip_netlist,$(call simulate_netlist,$<,pcf_tb,+test=mbist_flip +period_ns=0.6944),BENCH PASS)

# The MBIST sequence of the test description, replayed cycle by cycle with a fixed wait
MBIST_WAIT ?= 100

mbist-replay-netlist: $(SIM)/cells_vt.v $(PART_NETLIST) $(TOP_NETLIST)
	@$(call file_list,$(SIM)/mbist_replay.f,$(NETLIST_FILES) tb/pcf_mbist_replay_tb.sv)
	$(call run_sim,mbist_replay_netlist,$(call simulate_netlist,$(SIM)/mbist_replay.f,pcf_mbist_replay_tb,+period_ns=0.6944 +wait=$(MBIST_WAIT)),REPLAY PASS)

# Scan shift through all 56 chains, and the chain descriptions for the test team
SCAN_DATA ?= $(SIM)/pcf_scan_chains.sv
CHAIN_FILE ?= $(TOP)/chains.csv

$(TOP)/chains.txt $(SIM)/pcf_scan_chains.sv $(CHAIN_FILE) &: scripts/scan_chains.py $(PART_NETLIST) $(TOP_NETLIST) \
  $(PART_CHAINS) $(TOP_CHAINS)
	python3 scripts/scan_chains.py --part-netlist $(PART_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --part-chains $(PART_CHAINS) --top-chains $(TOP_CHAINS) \
	  --description $(TOP)/chains.txt --bench-data $(SIM)/pcf_scan_chains.sv --chain-file $(CHAIN_FILE)

scan-chains: $(CHAIN_FILE)

# The chain file is committed under doc/ for the test team; CI holds the two equal
chain-file: $(CHAIN_FILE)
	cp $(CHAIN_FILE) doc/scan_chains.csv

check-chain-file: $(CHAIN_FILE)
	cmp $(CHAIN_FILE) doc/scan_chains.csv || \
	  { echo "doc/scan_chains.csv is not the final netlists' chain file: run make chain-file"; exit 1; }

scan-netlist: $(SIM)/cells_vt.v $(TOP)/chains.txt $(CHAIN_FILE) $(SCAN_DATA)
	@$(call file_list,$(SIM)/scan.f,$(NETLIST_FILES) $(SCAN_DATA) tb/pcf_scan_tb.sv)
	$(call run_sim,scan_netlist,$(call simulate_netlist,$(SIM)/scan.f,pcf_scan_tb,),SCAN PASS)

# No unknown control output after reset, on the RTL and on the netlists
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(call file_list,$(SIM)/xcheck_rtl.f,$(RTL_SIM_FILES) $(BENCH_SUPPORT) tb/pcf_xcheck_tb.sv)
	$(call run_sim,xcheck_rtl,$(call simulate_four_state,$(SIM)/xcheck_rtl.f,pcf_xcheck_tb,+period_ns=0.6944),XCHECK PASS)

xcheck-netlist: $(SIM)/cells_vt.v $(PART_NETLIST) $(TOP_NETLIST)
	@$(call file_list,$(SIM)/xcheck_netlist.f,$(NETLIST_FILES) $(BENCH_SUPPORT) tb/pcf_xcheck_tb.sv)
	$(call run_sim,xcheck_netlist,$(call simulate_netlist,$(SIM)/xcheck_netlist.f,pcf_xcheck_tb,+period_ns=0.6944),XCHECK PASS)

# Continuous integration: both levels at full size up to CI_STAGE (place,
# cts, grt, route or final), each stage held to the gate (constraints,
# macros, supplies, routes, DRC and slack). Up to detailed routing the top
# stands on the partition's early views; at final it stands on the routed
# partition's own views, and both levels get their GDS.
CI_ABSTRACT = $(if $(filter place,$(CI_STAGE)),3_place,4_cts)
GATE_STAGES_place := 2_floorplan,3_place
GATE_STAGES_cts := $(GATE_STAGES_place),4_cts
GATE_STAGES_grt := $(GATE_STAGES_cts),5_1_grt
GATE_STAGES_route := $(GATE_STAGES_grt),5_route
GATE_STAGES_final := $(GATE_STAGES_route),6_final

ci:
	test -n "$(GATE_STAGES_$(CI_STAGE))" || { echo "CI_STAGE $(CI_STAGE) is none of place, cts, grt, route, final"; exit 1; }
ifeq ($(CI_STAGE),final)
	$(MAKE) final-pcf_part
	$(MAKE) final-pcf_top
else
	$(MAKE) $(CI_STAGE)-pcf_part
	$(MAKE) PART_ABSTRACT_STAGE=$(CI_ABSTRACT) $(PART)/abstract/pcf_part.lef
	$(MAKE) PART_ABSTRACT_STAGE=$(CI_ABSTRACT) PART_VIEWS=$(PART)/abstract $(CI_STAGE)-pcf_top
endif
	$(MAKE) flow-gate
	$(MAKE) check-bumps

# The stage figures of both levels up to CI_STAGE held to the gate
flow-gate:
	python3 scripts/flow_gate.py signoff/pending $(GATE_STAGES_$(CI_STAGE)) $(PART) $(TOP)

# Floorplan and scan targets on each level's routed DEF
check-floorplan-pcf_part:
	python3 scripts/check_floorplan.py pcf_part --def $(PART)/6_final.def --chains $(PART)/scan_chains.txt

check-floorplan-pcf_top:
	python3 scripts/check_floorplan.py pcf_top --def $(TOP)/6_final.def --chains $(TOP)/scan_chains.txt \
	  --lef $(PART_VIEWS)/pcf_part.lef --part-def $(PART)/6_final.def

model:
	$(MAKE) -C model

# Every run of the testbench in the simulator, as designs/pcf_top.json lists them, at
# the first clock's period; each run's last line is printed and any other than BENCH PASS fails
BENCH_DESIGN := designs/pcf_top.json
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')

bench:
	@mkdir -p build/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=build/bench/$$(echo $$run | tr -d '+').log; \
	  $(call simulate,tb/sim.f,$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(tail -n 1 $$log); \
	  echo "$$run: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	exit $$failed

# The mbist run with the order monitor bound into the MBIST controller, which at two of its
# trst_n events holds the first synchronizer flop of one MBIST_CTRL bit a tex_clk cycle late.
# The sign-off bench leaves the monitor out, because it forces a flop inside the design. A run
# in which the monitor did not model both events fails, whatever its last line.
SYNC_ORDER_LOG := build/bench/sync_order.log

bench-sync-order:
	@mkdir -p $(dir $(SYNC_ORDER_LOG))
	@$(call simulate,tb/sim_order.f,+test=mbist +period_ns=$(BENCH_PERIOD)) > $(SYNC_ORDER_LOG) 2>&1; \
	status=$$?; \
	failed=0; \
	grep -E "^ERROR|sync order: trst_n event" $(SYNC_ORDER_LOG) | head -n 10; \
	for bit in mode start; do \
	  grep -q "sync order: trst_n event [0-9]* modelled, $$bit bit late" $(SYNC_ORDER_LOG) || \
	    { echo "no trst_n event modelled with the $$bit bit late"; failed=1; }; \
	done; \
	if grep -q "order not modelled" $(SYNC_ORDER_LOG); then echo "the order monitor is not bound"; failed=1; fi; \
	last=$$(tail -n 1 $(SYNC_ORDER_LOG)); \
	echo "+test=mbist with the order monitor: $$last"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "bench-sync-order: FAILED, log $(SYNC_ORDER_LOG)"; fi; \
	exit $$failed

# Sign-off: both levels built, the sign-off command on each, then every own
# check that stands for a target. Each step runs in a make of its own and
# every step runs before the verdict, so that one failure hides no other.
SIGNOFF_STEPS := signoff-pcf_part signoff-pcf_top flow-gate flat-timing check-floorplan-pcf_part \
  check-floorplan-pcf_top check-chain-file check-bumps ir-estimate gate-sims
SIGNOFF_MAKE ?= $(MAKE)

signoff-pcf_part signoff-pcf_top: signoff-%:
	signoff run signoff/$*.toml

signoff:
	$(SIGNOFF_MAKE) final-pcf_part
	$(SIGNOFF_MAKE) final-pcf_top
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(SIGNOFF_MAKE) $$step IR_POWER=build/signoff/pcf_top/power/instances.tsv || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both sign-off runs and every own check passed"

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

# Hand-off views of both levels in one folder, with their manifest, and the
# checks that the views agree with each other, with the layout and with the
# flat timing
HANDOFF ?= build/handoff
HANDOFF_CHECKS ?= build/handoff_checks
HANDOFF_SESSIONS := flat part_model top_model
HANDOFF_TIMING = $(foreach session,$(HANDOFF_SESSIONS),$(foreach corner,ss ff,$(HANDOFF_CHECKS)/$(session)_$(corner).txt))
HANDED_TOP := $(HANDOFF)/pcf_top/pcf_top
HANDED_PART := $(HANDOFF)/pcf_part/pcf_part
# The cell that the mode files drive every input with, the clock pins included
HANDOFF_DRIVER := BUFx2_ASAP7_75t_R

.PHONY: handoff handoff-collect handoff-check

# The hand-off goes on from the best routed database, so it takes the flat
# timing's reports but not its judgement against signoff/pending.
handoff:
	$(MAKE) final-pcf_part
	$(MAKE) final-pcf_top
	$(MAKE) $(FLAT_FILES)
	$(MAKE) handoff-check

handoff-collect:
	python3 scripts/handoff.py collect --out $(HANDOFF)

$(HANDED_TOP).v $(HANDED_TOP).spef $(HANDED_TOP)_ss.lib $(HANDED_TOP)_ff.lib \
  $(HANDED_PART).v $(HANDED_PART).spef $(HANDED_PART)_ss.lib $(HANDED_PART)_ff.lib: handoff-collect ;

# The flat design, the top on the partition's view, and the top's view alone
$(HANDOFF_CHECKS)/flat_%.txt: $(HANDED_TOP).v $(HANDED_TOP).spef $(HANDED_PART).v $(HANDED_PART).spef \
  scripts/handoff_timing.tcl scripts/flat_timing.tcl $(FLAT_SDC)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call layout_session,scripts/handoff_timing.tcl,HANDOFF_SESSION=flat HANDOFF_CORNER=$* HANDOFF_REPORT=$@ \
	  FLAT_CORNER=$* FLAT_REPORT=$(HANDOFF_CHECKS)/flat_timing_$*.txt \
	  FLAT_TOP_NETLIST=$(HANDED_TOP).v FLAT_TOP_SPEF=$(HANDED_TOP).spef \
	  FLAT_PART_NETLIST=$(HANDED_PART).v FLAT_PART_SPEF=$(HANDED_PART).spef \
	  FLAT_SDC=$(FLAT_SDC),$(HANDOFF_CHECKS)/flat_$*.log)

$(HANDOFF_CHECKS)/part_model_%.txt: $(HANDED_TOP).v $(HANDED_TOP).spef $(HANDED_PART)_%.lib \
  scripts/handoff_timing.tcl $(FLAT_SDC)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call layout_session,scripts/handoff_timing.tcl,HANDOFF_SESSION=part_model HANDOFF_CORNER=$* HANDOFF_REPORT=$@ \
	  HANDOFF_PART_LIB=$(HANDED_PART)_$*.lib HANDOFF_TOP_NETLIST=$(HANDED_TOP).v \
	  HANDOFF_TOP_SPEF=$(HANDED_TOP).spef HANDOFF_SDC=$(FLAT_SDC),$(HANDOFF_CHECKS)/part_model_$*.log)

$(HANDOFF_CHECKS)/top_model_%.txt: $(HANDOFF_CHECKS)/flat_%.txt $(HANDED_TOP)_%.lib scripts/handoff.py \
  scripts/handoff_timing.tcl
	python3 scripts/handoff.py wrapper --lib $(HANDED_TOP)_$*.lib --flat $< --corner $* \
	  --verilog $(HANDOFF_CHECKS)/wrapper_$*.v --sdc $(HANDOFF_CHECKS)/wrapper_$*.sdc \
	  --driver $(HANDOFF_DRIVER)
	$(call layout_session,scripts/handoff_timing.tcl,HANDOFF_SESSION=top_model HANDOFF_CORNER=$* HANDOFF_REPORT=$@ \
	  HANDOFF_TOP_LIB=$(HANDED_TOP)_$*.lib HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/wrapper_$*.v \
	  HANDOFF_WRAPPER_SDC=$(HANDOFF_CHECKS)/wrapper_$*.sdc,$(HANDOFF_CHECKS)/top_model_$*.log)

handoff-check: handoff-collect
	$(MAKE) $(HANDOFF_TIMING)
	python3 scripts/handoff.py check --handoff $(HANDOFF) --timing $(HANDOFF_CHECKS) \
	  --report $(HANDOFF_CHECKS)/report.txt
