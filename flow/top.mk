# TOP LEVEL
TOP := build/srb_top
TOP_SDC := constraints/srb_top.sdc
TOP_PARTITION := build/srb_partition
TOP_PARTITION_LEF ?= $(TOP_PARTITION)/srb_partition.lef
TOP_PARTITION_LIB ?= $(TOP)/views/srb_partition_slow.lib
TOP_DESIGN_JSON = designs/srb_top.json
TOP_RTL_FILES = $(if $(wildcard $(TOP_DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN_JSON)"))["files"]))'),rtl/srb_pkg.sv $(filter-out rtl/srb_pkg.sv,$(wildcard rtl/*.sv)))
TOP_EARLY_OUT ?= build/signoff/srb_top.early
ASAP7 = $(FLOW_HOME)/platforms/asap7

# Reset synchronizers need the clear flop, which the partition bars.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

TOP_VT_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
TOP_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,$(TOP_VT_GROUPS),$(ASAP7)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
TOP_CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Stages read these from the environment.
$(TOP)/%: export PLATFORM_DIR = $(ASAP7)
$(TOP)/%: export TOP_RESULTS = $(TOP)
$(TOP)/%: export TOP_SDC := $(TOP_SDC)
$(TOP)/%: export TOP_NETLIST = $(TOP)/1_synth.v
$(TOP)/%: export TOP_LEFS = $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)
$(TOP)/%: export TOP_LIBS = $(TOP_CELL_LIBS) $(TOP_PARTITION_LIB)
$(TOP)/%: export TOP_DONT_USE := $(TOP_DONT_USE)

.PHONY: top-synth top-floorplan top-place top-groute top-views top-early top-flat-timing

$(TOP)/%.sha1: FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(sort $(filter-out FORCE,$^)); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# The partition is a black box, timed by the view of the placed partition.
$(TOP)/1_synth.sha1: $(TOP_RTL_FILES) $(TOP_SDC) tools/synth.tcl flow/top.mk $(TOP_PARTITION_LIB)
$(TOP)/1_synth.v: export DESIGN_NAME = srb_top
$(TOP)/1_synth.v: export RTL_FILES = $(TOP_RTL_FILES)
$(TOP)/1_synth.v: export BUILD_DIR = $(TOP)
$(TOP)/1_synth.v: export SDC_FILE = $(TOP_SDC)
$(TOP)/1_synth.v: export SYNTH_NETLIST = $(TOP)/1_synth.v
$(TOP)/1_synth.v: export SYNTH_DONT_USE = $(TOP_DONT_USE)
$(TOP)/1_synth.v: export SYNTH_BLACKBOXES = srb_partition
$(TOP)/1_synth.v: export SYNTH_EXTRA_LIBS = $(TOP_PARTITION_LIB)
$(TOP)/1_synth.v: export MACRO_MASTERS =
$(TOP)/1_synth.v: $(TOP)/1_synth.sha1
	$(SYNTH) 2>&1 | tee $(TOP)/1_synth.log

# FLOORPLAN, PARTITIONS, KEEP-OUT, POWER GRID AND PINS
$(TOP)/2_floorplan.sha1: $(TOP)/1_synth.v $(TOP_PARTITION_LEF) flow/top/floorplan.tcl flow/top/setup.tcl $(TOP_SDC)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha1
	$(PNR) flow/top/floorplan.tcl

# PLACEMENT
$(TOP)/3_place.sha1: $(TOP)/2_floorplan.odb flow/top/place.tcl flow/top/setup.tcl $(TOP_SDC)
$(TOP)/3_place.odb: $(TOP)/3_place.sha1
	$(PNR) flow/top/place.tcl

# GLOBAL ROUTE
$(TOP)/4_groute.sha1: $(TOP)/3_place.odb flow/top/groute.tcl flow/top/setup.tcl $(TOP_SDC)
$(TOP)/4_groute.odb: $(TOP)/4_groute.sha1
	$(PNR) flow/top/groute.tcl

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-groute: $(TOP)/4_groute.odb

# PARTITION VIEWS
# Written from the placed partition, one corner a session, without driving cells. The slow session also
# writes the netlist and estimated parasitics that flat timing reads.
TOP_PARTITION_DB ?= $(TOP_PARTITION)/3_place.odb
TOP_VIEW_CORNER_slow = SS
TOP_VIEW_CORNER_typical = TT
TOP_VIEW_CORNER_fast = FF

$(TOP)/views/srb_partition_slow.lib $(TOP)/flat/srb_partition.v $(TOP)/flat/srb_partition.spef &: \
	$(TOP_PARTITION_DB) flow/top/partition_view.tcl constraints/srb_partition.sdc
	@mkdir -p $(TOP)/views $(TOP)/flat
	PLATFORM_DIR=$(ASAP7) PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_SDC=constraints/srb_partition.sdc \
	VIEW_CORNER=SS VIEW_FILE=$(TOP)/views/srb_partition_slow.lib \
	VIEW_NETLIST=$(TOP)/flat/srb_partition.v VIEW_SPEF=$(TOP)/flat/srb_partition.spef \
	$(PNR) flow/top/partition_view.tcl

$(TOP)/views/srb_partition_typical.lib $(TOP)/views/srb_partition_fast.lib: $(TOP)/views/srb_partition_%.lib: \
	$(TOP_PARTITION_DB) flow/top/partition_view.tcl constraints/srb_partition.sdc
	@mkdir -p $(TOP)/views
	PLATFORM_DIR=$(ASAP7) PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_SDC=constraints/srb_partition.sdc \
	VIEW_CORNER=$(TOP_VIEW_CORNER_$*) VIEW_FILE=$@ $(PNR) flow/top/partition_view.tcl

top-views: $(foreach corner,slow typical fast,$(TOP)/views/srb_partition_$(corner).lib)

# FLAT TIMING
# Both levels' netlists with estimated parasitics from their placements, at the slow and fast corners.
$(TOP)/flat/%/summary.rpt: $(TOP)/3_place.odb $(TOP)/flat/srb_partition.v $(TOP)/flat/srb_partition.spef \
	scripts/flat_timing.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7) FLAT_CORNER=$* FLAT_OUT=$(@D) TOP_SDC=$(TOP_SDC) \
	TOP_NETLIST=$(TOP)/3_place.v TOP_SPEF=$(TOP)/3_place.spef \
	PARTITION_NETLIST=$(TOP)/flat/srb_partition.v PARTITION_SPEF=$(TOP)/flat/srb_partition.spef \
	$(PNR) scripts/flat_timing.tcl

top-flat-timing: $(TOP)/flat/SS/summary.rpt $(TOP)/flat/FF/summary.rpt

# CHECKS
top-early: $(TOP)/3_place.odb top-views
	$(SIGNOFF) signoff/srb_top.toml --early $(TOP)/3_place.def --out $(TOP_EARLY_OUT)

# For the ci-flow target
TOP_CI_TARGETS = top-groute top-flat-timing
ci-flow: $(TOP_CI_TARGETS)
