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

.PHONY: all partition-synth partition-floorplan partition-scan partition-place partition-groute \
	partition-early check-floorplan ci-flow print-early FORCE

all: partition-groute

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
$(PARTITION)/3_place.sha1: $(PARTITION)/2_2_scan.odb flow/partition/place.tcl $(STAGE_COMMON)
$(PARTITION)/3_place.odb: $(PARTITION)/3_place.sha1
	$(PNR) flow/partition/place.tcl

# GLOBAL ROUTE
$(PARTITION)/5_1_groute.sha1: $(PARTITION)/3_place.odb flow/partition/groute.tcl $(STAGE_COMMON)
$(PARTITION)/5_1_groute.odb: $(PARTITION)/5_1_groute.sha1
	$(PNR) flow/partition/groute.tcl

partition-synth: $(PARTITION)/1_synth.v
partition-floorplan: $(PARTITION)/2_1_floorplan.odb
partition-scan: $(PARTITION)/2_2_scan.odb
partition-place: $(PARTITION)/3_place.odb
partition-groute: $(PARTITION)/5_1_groute.odb

# CHECKS
check-floorplan: $(PARTITION)/3_place.odb
	python3 scripts/check_floorplan.py --def $(PARTITION)/3_place.def --config flow/partition/config.mk \
	  --limits signoff/srb_partition.limits.toml

partition-early: $(PARTITION)/3_place.odb
	$(SIGNOFF) signoff/srb_partition.toml --early $(PARTITION)/3_place.def --out $(EARLY_OUT)

# Placed databases for the early sign-off in CI, as NAME:DEF
EARLY_DEFS += srb_partition:$(PARTITION)/3_place.def

ci-flow: partition-groute

print-early:
	@echo $(EARLY_DEFS)

# TOP LEVEL
-include flow/top.mk
