# NANTES-PCF: synthesis, layout and hand-off views of pcf_part and pcf_top

THREADS ?= 8
CI_STAGE ?= grt
FILE_LIST ?= rtl/files.f

# Partition views the top is built on: the routed partition's (views) or the
# early ones written after its clock tree (abstract)
PART_VIEWS ?= build/pcf_part/views

PART := build/pcf_part
TOP := build/pcf_top

sdc = $(or $(SDC_$(1)),constraints/$(1)/flow.sdc)
RTL_FILES = $(shell grep -v -E '^[[:space:]]*(\#|//|\+|-|$$)' $(FILE_LIST) 2>/dev/null)

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all ci model bench signoff pins flat-timing bumps check-bumps clean-part clean-top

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

FLOW_LIB := $(wildcard flow/lib/*.tcl) $(LAYOUT_TOOL_INPUTS)
PART_SETUP := $(FLOW_LIB) flow/pcf_part/setup.tcl $(call sdc,pcf_part) THREADS=$(THREADS)
TOP_SETUP := $(FLOW_LIB) flow/pcf_top/setup.tcl $(call sdc,pcf_top) THREADS=$(THREADS)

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
  $(PART_RTL_FILES) $(call sdc,pcf_part) THREADS=$(THREADS)
$(TOP)/stamps/synth.sha: INPUTS = $(SYNTH_TOOL_INPUTS) flow/lib/platform.tcl $(FILE_LIST) \
  $(RTL_FILES) $(call sdc,pcf_top) $(PART_VIEWS)/pcf_part_ss.lib THREADS=$(THREADS)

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
$(TOP)/stamps/final.sha: INPUTS = $(TOP_SETUP) flow/pcf_top/eco.tcl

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

$(FLAT_FILES): $(FLAT_REPORTS)/flat_%.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLOW_LIB)
	@mkdir -p $(FLAT_REPORTS) $(FLAT_LOGS)
	$(call layout_session,scripts/flat_timing.tcl,FLAT_CORNER=$* FLAT_REPORT=$@ \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	  FLAT_SDC=$(FLAT_SDC),$(FLAT_LOGS)/flat_timing_$*.log)

flat-timing: $(FLAT_FILES)
	python3 scripts/check_flat_timing.py --reports $(FLAT_REPORTS) --pending $(FLAT_PENDING)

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
	python3 scripts/flow_gate.py signoff/pending $(GATE_STAGES_$(CI_STAGE)) $(PART) $(TOP)
	$(MAKE) check-bumps

model:
	$(MAKE) -C model

bench:
	$(MAKE) -C tb

signoff: final-pcf_part
	$(MAKE) final-pcf_top
	signoff run signoff/pcf_part.toml
	signoff run signoff/pcf_top.toml

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)
