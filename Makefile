FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := all
SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/flow.mk
include flow/partition/config.mk

PARTITION := build/srb_partition
export BUILD_DIR = $(PARTITION)
export SDC_FILE = constraints/srb_partition.sdc
export NETLIST ?= $(PARTITION)/1_synth.v
DESIGN_JSON = designs/srb_partition.json
export RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'),rtl/srb_pkg.sv $(filter-out rtl/srb_pkg.sv,$(wildcard rtl/*.sv)))
export SYNTH_NETLIST = $(PARTITION)/1_synth.v
export THREADS
EARLY_OUT ?= build/signoff/srb_partition.early
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: all partition-synth partition-floorplan partition-scan partition-place partition-stitch partition-cts \
	partition-groute partition-route partition-eco partition-final check-scan partition-early check-floorplan \
	ci-flow print-early flow-gate flow-gate-faults partition-clock-report signoff check-gates check-spares spare-faults FORCE

all: partition-final

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changed: the stamp file is rewritten
# only when the hash of the inputs (and of the variables named in STAMP_VARS) differs.
STAMP_VARS = NETLIST THREADS
STAGE_COMMON = flow/partition/setup.tcl flow/partition/config.mk tools/flow.mk $(SDC_FILE)

$(PARTITION)/%.sha1: FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(sort $(filter-out FORCE,$^)); echo '$(foreach v,$(STAMP_VARS),$(v)=$($(v)))'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
$(PARTITION)/1_synth.sha1: $(RTL_FILES) $(wildcard $(DESIGN_JSON)) tools/synth.tcl tools/flow.mk $(SDC_FILE) \
	flow/partition/config.mk
$(PARTITION)/1_synth.v: $(PARTITION)/1_synth.sha1
	@mkdir -p $(@D)
	$(SYNTH) 2>&1 | tee $(PARTITION)/1_synth.log

# FLOORPLAN, MACROS, PINS AND POWER GRID
$(PARTITION)/2_1_floorplan.sha1: $(NETLIST) flow/partition/floorplan.tcl $(STAGE_COMMON)
$(PARTITION)/2_1_floorplan.odb: $(PARTITION)/2_1_floorplan.sha1
	$(PNR) flow/partition/floorplan.tcl

# SCAN FLOPS
$(PARTITION)/2_2_scan.sha1: $(PARTITION)/2_1_floorplan.odb flow/partition/scan.tcl $(STAGE_COMMON)
$(PARTITION)/2_2_scan.odb: $(PARTITION)/2_2_scan.sha1
	$(PNR) flow/partition/scan.tcl

# PLACEMENT
$(PARTITION)/3_place.sha1: $(PARTITION)/2_2_scan.odb flow/partition/place.tcl scripts/spares.tcl $(STAGE_COMMON)
$(PARTITION)/3_place.odb: $(PARTITION)/3_place.sha1
	$(PNR) flow/partition/place.tcl

# SCAN CHAINS
$(PARTITION)/3_2_stitch.sha1: $(PARTITION)/3_place.odb flow/partition/stitch.tcl $(STAGE_COMMON)
$(PARTITION)/3_2_stitch.odb: $(PARTITION)/3_2_stitch.sha1
	$(PNR) flow/partition/stitch.tcl

# CLOCK TREE
$(PARTITION)/4_cts.sha1: $(PARTITION)/3_2_stitch.odb flow/partition/cts.tcl scripts/scan_order.tcl $(STAGE_COMMON)
$(PARTITION)/4_cts.odb: $(PARTITION)/4_cts.sha1
	$(PNR) flow/partition/cts.tcl

# GLOBAL ROUTE
$(PARTITION)/5_1_groute.sha1: $(PARTITION)/4_cts.odb flow/partition/groute.tcl $(STAGE_COMMON)
$(PARTITION)/5_1_groute.odb: $(PARTITION)/5_1_groute.sha1
	$(PNR) flow/partition/groute.tcl

# DETAILED ROUTE
$(PARTITION)/5_2_route.sha1: $(PARTITION)/5_1_groute.odb flow/partition/route.tcl $(STAGE_COMMON)
$(PARTITION)/5_2_route.odb: $(PARTITION)/5_2_route.sha1
	$(PNR) flow/partition/route.tcl

# ROUTED REPAIR
$(PARTITION)/5_3_eco.sha1: $(PARTITION)/5_2_route.odb flow/partition/eco.tcl $(STAGE_COMMON)
$(PARTITION)/5_3_eco.odb: $(PARTITION)/5_3_eco.sha1
	$(PNR) flow/partition/eco.tcl

# FILL, DEF, NETLIST AND ABSTRACT
$(PARTITION)/6_final.sha1: $(PARTITION)/5_3_eco.odb flow/partition/final.tcl scripts/flow_gate.tcl $(STAGE_COMMON)
$(PARTITION)/6_final.odb: $(PARTITION)/6_final.sha1
	$(PNR) flow/partition/final.tcl

# GDS
CELL_VIEWS = $(foreach flavor,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_LAYOUTS = $(foreach flavor,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(PARTITION)/6_final.gds: $(PARTITION)/6_final.odb flow/partition/merge_gds.py
	$(MEASURE) $(LAYOUT_PYTHON) flow/partition/merge_gds.py --def $(PARTITION)/6_final.def --top $(DESIGN_NAME) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_VIEWS) $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(CELL_LAYOUTS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(PARTITION)/6_final_gds.log

# TIMING VIEWS
# One session a corner, from the SDC without its driving cells and with the hand-off's parasitics.
VIEWS = $(foreach corner,$(VIEW_CORNERS),$(PARTITION)/views/$(DESIGN_NAME)_$(corner).lib)
$(PARTITION)/views/$(DESIGN_NAME)_%.lib: $(PARTITION)/6_final.odb build/handoff/$(DESIGN_NAME)/$(DESIGN_NAME)_%.spef \
  flow/partition/views.tcl
	@mkdir -p $(@D)
	SDC_NO_DRIVERS=1 VIEW_CORNER=$* VIEW_SPEF=build/handoff/$(DESIGN_NAME)/$(DESIGN_NAME)_$*.spef \
	$(PNR) flow/partition/views.tcl

# CLOCK ARRIVAL AT THE PORT REGISTERS
$(PARTITION)/6_final_clock.rpt: $(PARTITION)/6_final.odb scripts/clock_report.tcl
	CLOCK_DB=$(PARTITION)/6_final.odb CLOCK_SPEF=$(PARTITION)/6_final.spef CLOCK_REPORT=$@ $(PNR) scripts/clock_report.tcl

partition-synth: $(PARTITION)/1_synth.v
partition-floorplan: $(PARTITION)/2_1_floorplan.odb
partition-scan: $(PARTITION)/2_2_scan.odb
partition-place: $(PARTITION)/3_place.odb
partition-stitch: $(PARTITION)/3_2_stitch.odb
partition-cts: $(PARTITION)/4_cts.odb
partition-groute: $(PARTITION)/5_1_groute.odb
partition-route: $(PARTITION)/5_2_route.odb
partition-eco: $(PARTITION)/5_3_eco.odb
partition-final: $(PARTITION)/6_final.odb $(PARTITION)/6_final.gds $(VIEWS)
partition-clock-report: $(PARTITION)/6_final_clock.rpt

# CHECKS
check-floorplan: $(PARTITION)/3_place.odb
	python3 scripts/check_floorplan.py --def $(PARTITION)/3_place.def --config flow/partition/config.mk \
	  --limits signoff/srb_partition.limits.toml

# Spares by type and the distance from every standard cell to the nearest complete group.
SPARE_CHECK = python3 scripts/spare_reach.py --level srb_partition --mix "$(SPARE_MIX)" --reach $(SPARE_REACH)

check-spares: $(PARTITION)/6_final.odb
	$(SPARE_CHECK) --def $(PARTITION)/6_final.def --report $(PARTITION)/6_final_spares.rpt

# Copies of the final DEF with spare groups taken out, each of which the check must fail.
spare-faults: $(PARTITION)/6_final.odb tests/spare_faults.sh
	SPARE_CHECK='$(SPARE_CHECK)' tests/spare_faults.sh $(PARTITION)/6_final.def $(PARTITION)/spare_faults

check-scan: $(PARTITION)/6_final.odb
	$(SCAN_SHIFT) $(PARTITION)/6_final.v $(PARTITION)/scan_chains.txt $(PARTITION)/scan_shift

# Every run of the testbench with each clock gate's enable checked in every cycle, under the
# locked check and the check of the gates added in release 1.1, in one simulation
GATES_RTL ?= rtl

check-gates:
	tools/bench.sh --new-gates --rtl $(GATES_RTL) --build build/check_gates

partition-early: $(PARTITION)/3_place.odb
	$(SIGNOFF) signoff/srb_partition.toml --early $(PARTITION)/3_place.def --out $(EARLY_OUT)

# Placed databases for the early sign-off in CI, as NAME:DEF
EARLY_DEFS += srb_partition:$(PARTITION)/3_place.def

ci-flow: partition-final

print-early:
	@echo $(EARLY_DEFS)

# TOP LEVEL
-include flow/top.mk
include flow/handoff.mk
include flow/eq.mk
include flow/checks.mk
include flow/eco_release.mk

# ROUTED FIGURES AGAINST THE PENDING LIST
GATE_REPORTS = srb_partition=$(PARTITION)/6_final_gate.rpt $(TOP_GATE_REPORT)

flow-gate:
	python3 scripts/flow_gate.py --pending signoff/pending $(GATE_REPORTS)

# Copies of each level's final DEF with one more input port left without a load, and of the top's
# report with an allowed one read, each of which the gate must fail.
PARTITION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_VIEWS) \
	$(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

flow-gate-faults: $(PARTITION)/6_final.odb $(TOP)/6_final.odb tests/flow_gate/faults.sh
	FAULT_PNR='$(PNR_PLAIN)' FAULT_LEFS='$(PARTITION_LEFS)' tests/flow_gate/faults.sh srb_partition \
	  $(PARTITION)/6_final.def $(PARTITION)/6_final_gate.rpt 'in_data[0]' $(PARTITION)/gate_faults
	FAULT_PNR='$(PNR_PLAIN)' FAULT_LEFS='$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)' tests/flow_gate/faults.sh srb_top \
	  $(TOP)/6_final.def $(TOP)/6_final_gate.rpt 'ingress0_data[0]' $(TOP)/gate_faults

# SIGN-OFF
# Every level from an empty build folder to GDS and views, both levels' whole sign-off runs, and the
# project's own checks, with one summary in build/make_signoff/summary.txt.
signoff:
	scripts/make_signoff.sh
