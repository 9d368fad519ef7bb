# TOP LEVEL
TOP := build/srb_top
TOP_SDC := constraints/srb_top.sdc
TOP_PARTITION := build/srb_partition
TOP_DESIGN_JSON = designs/srb_top.json
TOP_RTL_FILES = $(if $(wildcard $(TOP_DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN_JSON)"))["files"]))'),rtl/srb_pkg.sv $(filter-out rtl/srb_pkg.sv,$(wildcard rtl/*.sv)))
TOP_EARLY_OUT ?= build/signoff/srb_top.early
ASAP7 = $(FLOW_HOME)/platforms/asap7

# PARTITION VIEWS
# The routed partition's abstract, timing views, netlist, parasitics and layout. Its final stage
# writes the abstract, netlist and parasitics beside the database.
TOP_PARTITION_LEF ?= $(TOP_PARTITION)/srb_partition.lef
TOP_PARTITION_LIB ?= $(TOP_PARTITION)/views/srb_partition_SS.lib
TOP_PARTITION_FAST_LIB ?= $(TOP_PARTITION)/views/srb_partition_FF.lib
TOP_PARTITION_NETLIST ?= $(TOP_PARTITION)/6_final.v
TOP_PARTITION_SPEF ?= $(TOP_PARTITION)/6_final.spef
TOP_PARTITION_GDS ?= $(TOP_PARTITION)/6_final.gds
TOP_PARTITION_FILES = $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_PARTITION_FAST_LIB)

$(TOP_PARTITION_LEF) $(TOP_PARTITION_NETLIST) $(TOP_PARTITION_SPEF): $(TOP_PARTITION)/6_final.odb

# Reset synchronizers need the clear flop, which the partition bars.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
TOP_HOLD_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

TOP_VT_GROUPS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
	SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
top_cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(TOP_VT_GROUPS),$(ASAP7)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))
TOP_CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# SCAN
TOP_SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
TOP_SCAN_EXCLUDE = *u_reset_*
TOP_SCAN_SYNC_STAGES = *u_sync*.stage[12]*
TOP_SCAN_COLUMN_FLOPS = 100
TOP_SCAN_CORE_CHAINS = 8
TOP_SCAN_LAST_PARTITION = u_partition3
TOP_SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
TOP_SCAN_OUT_GATE = AND2x2_ASAP7_75t_R

# PLACEMENT
TOP_CROWDED_REGIONS = 0,142,70,177 0,217,70,252 40,177,70,217
TOP_CROWDED_DENSITY = 35

# SPARE CELLS
# As in the partition's config. The APB side (registers, bridge and both FIFOs) and the crossbars'
# arbitration take extra groups.
TOP_SPARE_MIX = NAND2x1:2 NOR2x1:1 INVx1:2 AOI22x1:1 OAI22x1:2 XOR2x1:1 BUFx2:2 HB1xp67:1 SDFHx1:1 TIEHIx1:1 TIELOx1:1
TOP_SPARE_FLAVOR = R
TOP_SPARE_PITCH = 40
TOP_SPARE_CLOCK = clk
TOP_SPARE_UNITS = u_regs*:3 u_apb_bridge*:1 u_command_*:1 u_response_*:1 u_ingress_xbar*:3 u_egress_xbar*:2
TOP_SPARE_REACH = 30

# CLOCK TREE
# The trunk joins the spine axis just east of the keep-out and meets both partition columns from
# the spine's center, so that the west and east taps see the same wire.
TOP_SPINE_AXIS = 197
TOP_SPINE_TOP = 252
TOP_CLOCK_TRUNK_X = 44 137 230
TOP_CLOCK_TAPS = u_partition0:112 u_partition1:112 u_partition2:348 u_partition3:348
TOP_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
TOP_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
TOP_CTS_BUFFER_SIZES = 4 8 12
TOP_CTS_MAX_SKEW = 30
TOP_SETUP_MARGIN = 10
TOP_HOLD_MARGIN = 10
# Paths of one hop between the levels need 30 ps of hold in flat timing, which reads them up to
# 6 ps worse than the partition's view does, so the view is held to 36.
TOP_ONE_HOP_HOLD_MARGIN = 36
# Every ingress input needs hold buffers against the derated clock latency, and so does every scan
# link between leaf clusters, which passes the tool's default cap of a fifth of the cells.
TOP_HOLD_BUFFER_PERCENT = 40

# ROUTING
TOP_DROUTE_END_ITER = 64
TOP_DROUTE_TIME_LIMIT = 2400
TOP_ECO_ROUNDS = 3
TOP_ECO_SETUP_MARGIN = 5
TOP_ECO_HOLD_MARGIN = 10
TOP_FILL_CELLS = FILLERxp5 FILLER

# Stages read these from the environment.
$(TOP)/%: export PLATFORM_DIR = $(ASAP7)
$(TOP)/%: export TOP_RESULTS = $(TOP)
$(TOP)/%: export TOP_SDC := $(TOP_SDC)
$(TOP)/%: export TOP_NETLIST = $(TOP)/1_synth.v
$(TOP)/%: export TOP_LEFS = $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)
$(TOP)/%: export TOP_LIBS = $(call top_cell_libs,SS) $(TOP_PARTITION_LIB)
$(TOP)/%: export TOP_FAST_LIBS = $(call top_cell_libs,FF) $(TOP_PARTITION_FAST_LIB)
$(TOP)/%: export TOP_PARTITION_VIEW = $(TOP_PARTITION_LIB)
$(TOP)/%: export TOP_PARTITION_FAST_VIEW = $(TOP_PARTITION_FAST_LIB)
$(TOP)/%: export TOP_DONT_USE := $(TOP_DONT_USE)
$(TOP)/%: export TOP_HOLD_CELLS := $(TOP_HOLD_CELLS)
$(TOP)/%: export TOP_SCAN_FLOP_MAP := $(TOP_SCAN_FLOP_MAP)
$(TOP)/%: export TOP_SCAN_EXCLUDE := $(TOP_SCAN_EXCLUDE)
$(TOP)/%: export TOP_SCAN_SYNC_STAGES := $(TOP_SCAN_SYNC_STAGES)
$(TOP)/%: export TOP_SCAN_COLUMN_FLOPS := $(TOP_SCAN_COLUMN_FLOPS)
$(TOP)/%: export TOP_SCAN_CORE_CHAINS := $(TOP_SCAN_CORE_CHAINS)
$(TOP)/%: export TOP_SCAN_LAST_PARTITION := $(TOP_SCAN_LAST_PARTITION)
$(TOP)/%: export TOP_SCAN_PORT_BUFFER := $(TOP_SCAN_PORT_BUFFER)
$(TOP)/%: export TOP_SCAN_OUT_GATE := $(TOP_SCAN_OUT_GATE)
$(TOP)/%: export TOP_CROWDED_REGIONS := $(TOP_CROWDED_REGIONS)
$(TOP)/%: export TOP_CROWDED_DENSITY := $(TOP_CROWDED_DENSITY)
$(TOP)/%: export TOP_SPINE_AXIS := $(TOP_SPINE_AXIS)
$(TOP)/%: export TOP_SPINE_TOP := $(TOP_SPINE_TOP)
$(TOP)/%: export TOP_CLOCK_TRUNK_X := $(TOP_CLOCK_TRUNK_X)
$(TOP)/%: export TOP_CLOCK_TAPS := $(TOP_CLOCK_TAPS)
$(TOP)/%: export TOP_CLOCK_BUFFER := $(TOP_CLOCK_BUFFER)
$(TOP)/%: export TOP_CLOCK_DELAY_BUFFER := $(TOP_CLOCK_DELAY_BUFFER)
$(TOP)/%: export TOP_CTS_BUFFER_SIZES := $(TOP_CTS_BUFFER_SIZES)
$(TOP)/%: export TOP_CTS_MAX_SKEW := $(TOP_CTS_MAX_SKEW)
$(TOP)/%: export TOP_SETUP_MARGIN := $(TOP_SETUP_MARGIN)
$(TOP)/%: export TOP_HOLD_MARGIN := $(TOP_HOLD_MARGIN)
$(TOP)/%: export TOP_ONE_HOP_HOLD_MARGIN := $(TOP_ONE_HOP_HOLD_MARGIN)
$(TOP)/%: export TOP_HOLD_BUFFER_PERCENT := $(TOP_HOLD_BUFFER_PERCENT)
$(TOP)/%: export TOP_DROUTE_END_ITER := $(TOP_DROUTE_END_ITER)
$(TOP)/%: export TOP_DROUTE_TIME_LIMIT := $(TOP_DROUTE_TIME_LIMIT)
$(TOP)/%: export TOP_ECO_ROUNDS := $(TOP_ECO_ROUNDS)
$(TOP)/%: export TOP_ECO_SETUP_MARGIN := $(TOP_ECO_SETUP_MARGIN)
$(TOP)/%: export TOP_ECO_HOLD_MARGIN := $(TOP_ECO_HOLD_MARGIN)
$(TOP)/%: export TOP_FILL_CELLS := $(TOP_FILL_CELLS)
$(TOP)/%: export TOP_SPARE_MIX := $(TOP_SPARE_MIX)
$(TOP)/%: export TOP_SPARE_FLAVOR := $(TOP_SPARE_FLAVOR)
$(TOP)/%: export TOP_SPARE_PITCH := $(TOP_SPARE_PITCH)
$(TOP)/%: export TOP_SPARE_CLOCK := $(TOP_SPARE_CLOCK)
$(TOP)/%: export TOP_SPARE_UNITS := $(TOP_SPARE_UNITS)

.PHONY: top-synth top-floorplan top-scan top-place top-stitch top-cts top-groute top-route top-eco top-final \
	top-gds top-views top-abstract top-early top-flat-timing top-check-scan top-bus-delays top-clock-report \
	top-check-floorplan top-floorplan-faults top-check-spares top-spare-faults

# A stage reruns when the content of its inputs or one of the settings above changed.
TOP_STAMP_VARS = TOP_DONT_USE TOP_HOLD_CELLS TOP_SCAN_FLOP_MAP TOP_SCAN_EXCLUDE TOP_SCAN_SYNC_STAGES \
	TOP_SCAN_COLUMN_FLOPS TOP_SCAN_CORE_CHAINS TOP_SCAN_LAST_PARTITION TOP_SCAN_PORT_BUFFER TOP_SCAN_OUT_GATE TOP_CROWDED_REGIONS \
	TOP_CROWDED_DENSITY TOP_SPINE_AXIS TOP_SPINE_TOP TOP_CLOCK_TRUNK_X TOP_CLOCK_TAPS TOP_CLOCK_BUFFER \
	TOP_CLOCK_DELAY_BUFFER TOP_CTS_BUFFER_SIZES TOP_CTS_MAX_SKEW TOP_SETUP_MARGIN TOP_HOLD_MARGIN \
	TOP_ONE_HOP_HOLD_MARGIN TOP_HOLD_BUFFER_PERCENT TOP_DROUTE_END_ITER TOP_DROUTE_TIME_LIMIT TOP_ECO_ROUNDS \
	TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_FILL_CELLS TOP_SPARE_MIX TOP_SPARE_FLAVOR TOP_SPARE_PITCH \
	TOP_SPARE_CLOCK TOP_SPARE_UNITS THREADS
TOP_STAMP_VARS += HOLD_REPAIR_OPTIONS

define top_stamp
	@mkdir -p $(@D)
	@{ sha1sum $(sort $(filter-out FORCE,$^)); echo '$(foreach v,$(TOP_STAMP_VARS),$(v)=$($(v)))'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A pattern rule with two targets would make both at once, so each folder has its own.
$(TOP)/%.sha1: FORCE
	$(top_stamp)

TOP_STAGE_COMMON = flow/top/setup.tcl $(TOP_SDC) $(TOP_PARTITION_FILES)

# SYNTHESIS
# The partition is a black box, timed by its slow view.
$(TOP)/1_synth.sha1: $(TOP_RTL_FILES) $(TOP_SDC) tools/synth.tcl $(TOP_PARTITION_LIB)
$(TOP)/1_synth.v: private export DESIGN_NAME = srb_top
$(TOP)/1_synth.v: private export RTL_FILES = $(TOP_RTL_FILES)
$(TOP)/1_synth.v: private export BUILD_DIR = $(TOP)
$(TOP)/1_synth.v: private export SDC_FILE = $(TOP_SDC)
$(TOP)/1_synth.v: private export SYNTH_NETLIST = $(TOP)/1_synth.v
$(TOP)/1_synth.v: private export SYNTH_DONT_USE = $(TOP_DONT_USE)
$(TOP)/1_synth.v: private export SYNTH_BLACKBOXES = srb_partition
$(TOP)/1_synth.v: private export SYNTH_EXTRA_LIBS = $(TOP_PARTITION_LIB)
$(TOP)/1_synth.v: private export MACRO_MASTERS =
$(TOP)/1_synth.v: $(TOP)/1_synth.sha1
	$(SYNTH) 2>&1 | tee $(TOP)/1_synth.log

# FLOORPLAN, PARTITIONS, KEEP-OUT, POWER GRID AND PINS
$(TOP)/2_floorplan.sha1: $(TOP)/1_synth.v flow/top/floorplan.tcl $(TOP_STAGE_COMMON)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha1
	$(PNR) flow/top/floorplan.tcl

# SCAN FLOPS
$(TOP)/2_2_scan.sha1: $(TOP)/2_floorplan.odb flow/top/scan.tcl $(TOP_STAGE_COMMON)
$(TOP)/2_2_scan.odb: $(TOP)/2_2_scan.sha1
	$(PNR) flow/top/scan.tcl

# PLACEMENT
$(TOP)/3_place.sha1: $(TOP)/2_2_scan.odb flow/top/place.tcl scripts/spares.tcl flow/top/revision.tcl $(TOP_STAGE_COMMON)
$(TOP)/3_place.odb: $(TOP)/3_place.sha1
	$(PNR) flow/top/place.tcl

# SCAN CHAINS
$(TOP)/3_2_stitch.sha1: $(TOP)/3_place.odb flow/top/stitch.tcl $(TOP_STAGE_COMMON)
$(TOP)/3_2_stitch.odb: $(TOP)/3_2_stitch.sha1
	$(PNR) flow/top/stitch.tcl

# CLOCK TREE
$(TOP)/4_cts.sha1: $(TOP)/3_2_stitch.odb flow/top/cts.tcl scripts/scan_order.tcl $(TOP_STAGE_COMMON)
$(TOP)/4_cts.odb: $(TOP)/4_cts.sha1
	$(PNR) flow/top/cts.tcl

# GLOBAL ROUTE
$(TOP)/5_1_groute.sha1: $(TOP)/4_cts.odb flow/top/groute.tcl $(TOP_STAGE_COMMON)
$(TOP)/5_1_groute.odb: $(TOP)/5_1_groute.sha1
	$(PNR) flow/top/groute.tcl

# DETAILED ROUTE
$(TOP)/5_2_route.sha1: $(TOP)/5_1_groute.odb flow/top/route.tcl $(TOP_STAGE_COMMON)
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.sha1
	$(PNR) flow/top/route.tcl

# ROUTED REPAIR
$(TOP)/5_3_eco.sha1: $(TOP)/5_2_route.odb flow/top/eco.tcl $(TOP_STAGE_COMMON)
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.sha1
	$(PNR) flow/top/eco.tcl

# FILL, DEF, NETLIST AND PARASITICS
$(TOP)/6_final.sha1: $(TOP)/5_3_eco.odb flow/top/final.tcl scripts/flow_gate.tcl $(TOP_STAGE_COMMON)
$(TOP)/6_final.odb: $(TOP)/6_final.sha1
	$(PNR) flow/top/final.tcl

$(TOP)/scan_chains.txt: $(TOP)/3_2_stitch.odb

# GDS
# The four copies of the partition take its own layout.
TOP_CELL_LAYOUTS = $(foreach flavor,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP_PARTITION_GDS) flow/top/merge_gds.py
	$(MEASURE) $(LAYOUT_PYTHON) flow/top/merge_gds.py --def $(TOP)/6_final.def --top srb_top \
	  --lyt $(ASAP7)/KLayout/asap7.lyt --lef $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF) \
	  --gds $(TOP_CELL_LAYOUTS) --block srb_partition=$(TOP_PARTITION_GDS) \
	  --allow-empty 'fakeram_.*|fakeregfile_.*' --out $@ 2>&1 | tee $(TOP)/6_final_gds.log

# TIMING VIEWS
# One session a corner, with the cells and the partition's view of that corner, from the SDC without
# its driving cells and with the hand-off's parasitics.
TOP_VIEW_CORNERS = SS TT FF
TOP_VIEWS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/srb_top_$(corner).lib)
$(TOP)/views/srb_top_%.lib: $(TOP)/6_final.odb $(TOP_PARTITION)/views/srb_partition_%.lib build/handoff/srb_top/srb_top_%.spef \
  flow/top/views.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	SDC_NO_DRIVERS=1 VIEW_CORNER=$* VIEW_SPEF=build/handoff/srb_top/srb_top_$*.spef \
	TOP_LIBS="$(call top_cell_libs,$*) $(TOP_PARTITION)/views/srb_partition_$*.lib" $(PNR) flow/top/views.tcl

# ABSTRACT
$(TOP)/srb_top.lef: $(TOP)/6_final.odb flow/top/abstract.tcl
	$(PNR) flow/top/abstract.tcl

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/2_2_scan.odb
top-place: $(TOP)/3_place.odb
top-stitch: $(TOP)/3_2_stitch.odb
top-cts: $(TOP)/4_cts.odb
top-groute: $(TOP)/5_1_groute.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds
top-gds: $(TOP)/6_final.gds
top-views: $(TOP_VIEWS)
top-abstract: $(TOP)/srb_top.lef

# FLAT TIMING
# Both levels' routed netlists with extracted parasitics, one corner a session. Paths of one hop
# between the levels must keep this hold margin (ps).
TOP_FLAT_ONE_HOP_HOLD = 30
TOP_FLAT_INPUTS = $(TOP)/6_final.odb $(TOP_PARTITION_NETLIST) $(TOP_PARTITION_SPEF) scripts/flat_timing.tcl $(TOP_SDC)
$(TOP)/flat/%/summary.rpt: $(TOP_FLAT_INPUTS)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7) FLAT_CORNER=$* FLAT_OUT=$(@D) TOP_SDC=$(TOP_SDC) FLAT_ONE_HOP_HOLD=$(TOP_FLAT_ONE_HOP_HOLD) \
	TOP_NETLIST=$(TOP)/6_final.v TOP_SPEF=$(TOP)/6_final.spef \
	PARTITION_NETLIST=$(TOP_PARTITION_NETLIST) PARTITION_SPEF=$(TOP_PARTITION_SPEF) \
	$(PNR) scripts/flat_timing.tcl

top-flat-timing: $(TOP)/flat/SS/summary.rpt $(TOP)/flat/FF/summary.rpt

# CHECKS
SCAN_SHIFT_TOP = tools/scan_shift_top.sh

top-early: $(TOP)/3_place.odb
	$(SIGNOFF) signoff/srb_top.toml --early $(TOP)/3_place.def --out $(TOP_EARLY_OUT)

# Placed database for the early sign-off in CI
EARLY_DEFS += srb_top:$(TOP)/3_place.def

top-check-scan: $(TOP)/6_final.odb $(TOP)/scan_chains.txt $(TOP_PARTITION)/scan_chains.txt
	$(SCAN_SHIFT_TOP) $(TOP)/6_final.v $(TOP)/scan_chains.txt $(TOP_PARTITION)/scan_chains.txt $(TOP)/scan_shift

# FLOORPLAN CHECK
# The routed DEF is held to the keep-out, pin bands, partition places, layers and scan chains of the
# floorplan and the constraints. make check-floorplan runs it beside the partition's own check.
TOP_FLOORPLAN_CHECK = python3 scripts/check_floorplan_top.py --floorplan flow/top/floorplan.tcl --settings flow/top.mk \
	--limits signoff/srb_top.limits.toml --sdc $(TOP_SDC) --chains $(TOP)/scan_chains.txt \
	--lef $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)

top-check-floorplan: $(TOP)/6_final.odb $(TOP)/scan_chains.txt
	$(TOP_FLOORPLAN_CHECK) --def $(TOP)/6_final.def

check-floorplan: top-check-floorplan

# Bad copies of the routed DEF, each of which the check must fail.
top-floorplan-faults: $(TOP)/6_final.odb tests/floorplan_faults.sh
	FLOORPLAN_CHECK="$(TOP_FLOORPLAN_CHECK)" tests/floorplan_faults.sh $(TOP)/6_final.def $(TOP)/floorplan_faults

# SPARE REACH
TOP_SPARE_CHECK = python3 scripts/spare_reach.py --level srb_top --mix "$(TOP_SPARE_MIX)" --reach $(TOP_SPARE_REACH)

top-check-spares: $(TOP)/6_final.odb
	$(TOP_SPARE_CHECK) --def $(TOP)/6_final.def --report $(TOP)/6_final_spares.rpt

check-spares: top-check-spares

top-spare-faults: $(TOP)/6_final.odb tests/spare_faults.sh
	SPARE_CHECK='$(TOP_SPARE_CHECK)' tests/spare_faults.sh $(TOP)/6_final.def $(TOP)/spare_faults

$(TOP)/6_final_clock.rpt: $(TOP)/6_final.odb scripts/top_clock_report.tcl
	PLATFORM_DIR=$(ASAP7) CLOCK_DB=$(TOP)/6_final.odb CLOCK_SPEF=$(TOP)/6_final.spef CLOCK_REPORT=$@ \
	TOP_SDC=$(TOP_SDC) TOP_LIBS_SS="$(call top_cell_libs,SS) $(TOP_PARTITION_LIB)" \
	TOP_LIBS_FF="$(call top_cell_libs,FF) $(TOP_PARTITION_FAST_LIB)" $(PNR) scripts/top_clock_report.tcl

$(TOP)/6_final_bus.rpt: $(TOP)/6_final.odb scripts/bus_delays.tcl
	PLATFORM_DIR=$(ASAP7) BUS_DB=$(TOP)/6_final.odb BUS_SPEF=$(TOP)/6_final.spef BUS_REPORT=$@ \
	TOP_SDC=$(TOP_SDC) TOP_LIBS_SS="$(call top_cell_libs,SS) $(TOP_PARTITION_LIB)" $(PNR) scripts/bus_delays.tcl

top-clock-report: $(TOP)/6_final_clock.rpt
top-bus-delays: $(TOP)/6_final_bus.rpt

# Routed figures for the gate against the pending list
TOP_GATE_REPORT = srb_top=$(TOP)/6_final_gate.rpt

# For the ci-flow target
TOP_CI_TARGETS = top-route top-flat-timing top-check-scan
ci-flow: $(TOP_CI_TARGETS)
