# HANDOFF
# The routed databases, abstracts, views, netlists, parasitics and constraints of both levels, as
# the switch's integration takes them. Every file is copied or written from the final stages.
HANDOFF := build/handoff
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_PARTITION_LEFS = $(TOP_CELL_LEFS) $(foreach macro,$(MACRO_MASTERS),$(ASAP7)/lef/$(macro).lef)
handoff_partition_libs = $(call top_cell_libs,$(1)) $(foreach macro,$(MACRO_MASTERS),$(ASAP7)/lib/NLDM/$(macro).lib)
handoff_top_libs = $(call top_cell_libs,$(1)) $(TOP_PARTITION)/views/srb_partition_$(1).lib

# Parasitics and constraints come from OpenROAD on the DEF, as sign-off reads the layout. The
# router's own extraction gave 8.7% more capacitance on the partition than sign-off's, and its
# session chose another reference pin for the partition's budgets, 0.8 ps off in setup.
# These sessions and the checks run on one core each, so 'make -j 4 handoff' keeps to four.
OPENROAD = $(MEASURE) openroad -threads 1 -no_splash -log $(basename $@).log -exit
STA = $(MEASURE) sta -no_init -no_splash -exit

$(PARTITION)/6_final.def $(TOP)/6_final.def: %/6_final.def: %/6_final.odb

# LEVEL
# $(1) level, $(2) its build folder, $(3) physical libraries, $(4) Liberty at SS
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .odb .def .v _logic.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
$(HANDOFF)/$(1)/$(1).odb: $(2)/6_final.odb
$(HANDOFF)/$(1)/$(1).def: $(2)/6_final.def
$(HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).lef:
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# NETLISTS
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_logic.v &: $(2)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $$(@D)
	HANDOFF_NAME=$(1) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_DB=$(2)/6_final.odb $$(PNR) flow/handoff/netlist.tcl

# PARASITICS
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(2)/6_final.def flow/handoff/spef.tcl
	@mkdir -p $$(@D)
	HANDOFF_LEFS="$(3)" HANDOFF_UNITS_LIB=$(firstword $(4)) HANDOFF_DEF=$(2)/6_final.def \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_OUT=$(HANDOFF)/$(1)/$(1) $$(OPENROAD) flow/handoff/spef.tcl

endef

$(eval $(call handoff_level,srb_partition,$(PARTITION),$(HANDOFF_PARTITION_LEFS),$(call handoff_partition_libs,SS)))
$(eval $(call handoff_level,srb_top,$(TOP),$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF),$(call handoff_top_libs,SS)))

# CONSTRAINTS
# One file for each mode and corner, resolved with that corner's Liberty and parasitics.
# $(1) level, $(2) its build folder, $(3) physical libraries, $(4) Liberty of the corner, $(5) SDC, $(6) mode,
# $(7) corner
define handoff_constraints
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(6)_$(7).sdc
$(HANDOFF)/$(1)/$(1)_$(6)_$(7).sdc: $(2)/6_final.def $(HANDOFF)/$(1)/$(1)_$(7).spef $(5) flow/handoff/sdc.tcl \
  flow/handoff/scan_enable.tcl
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(6) HANDOFF_LEFS="$(3)" HANDOFF_LIBS="$(4)" HANDOFF_DEF=$(2)/6_final.def \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(7).spef HANDOFF_SDC=$(5) HANDOFF_OUT=$$@ $$(OPENROAD) flow/handoff/sdc.tcl
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,srb_partition,$(PARTITION),$(HANDOFF_PARTITION_LEFS),\
    $(call handoff_partition_libs,$(corner)),$(SDC_FILE),$(mode),$(corner)))\
  $(eval $(call handoff_constraints,srb_top,$(TOP),$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF),\
    $(call handoff_top_libs,$(corner)),$(TOP_SDC),$(mode),$(corner)))))

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)

# CHECKS
# The written constraints of each mode and corner are read in a plain session and must time the
# worst endpoints as the original ones do in a session that reads them as sign-off does, and leave
# no register unclocked and no endpoint unconstrained.
HANDOFF_CHECK_CORNERS = SS TT FF
HANDOFF_TOLERANCE_PS = 0.5

# $(1) level, $(2) mode, $(3) corner, $(4) Liberty of the corner, $(5) original SDC, $(6) LEFs
define handoff_timing_check
HANDOFF_CHECK_REPORTS += $(HANDOFF_CHECKS)/$(1)/$(2)_$(3).rpt
HANDOFF_CHECK_$(1)_$(2)_$(3) = CHECK_LIBS="$(4)" CHECK_NETLIST=$(HANDOFF)/$(1)/$(1)_logic.v CHECK_DESIGN=$(1) \
  CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef

# The original constraints are resolved on the routed DEF, as the written ones were.
$(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_original.tsv: $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1)_$(3).spef $(5) \
  scripts/handoff_timing.tcl flow/handoff/scan_enable.tcl
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(2) CHECK_PLAIN=0 CHECK_SDC=$(5) CHECK_REPORT=$$@ $$(HANDOFF_CHECK_$(1)_$(2)_$(3)) \
	CHECK_DEF=$(HANDOFF)/$(1)/$(1).def CHECK_LEFS="$(6)" $$(OPENROAD) scripts/handoff_timing.tcl

$(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_written.tsv: $(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_original.tsv $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
	CHECK_PLAIN=1 CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc CHECK_ENDPOINTS=$$< CHECK_REPORT=$$@ \
	$$(HANDOFF_CHECK_$(1)_$(2)_$(3)) $$(STA) scripts/handoff_timing.tcl > $$(basename $$@).log

$(HANDOFF_CHECKS)/$(1)/$(2)_$(3).rpt: $(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_original.tsv \
  $(HANDOFF_CHECKS)/$(1)/$(2)_$(3)_written.tsv scripts/compare_handoff_timing.py
	python3 scripts/compare_handoff_timing.py --original $$< --written $$(word 2,$$^) \
	  --sdc $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc --tolerance $(HANDOFF_TOLERANCE_PS) | tee $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call handoff_timing_check,srb_partition,$(mode),$(corner),$(call handoff_partition_libs,$(corner)),$(SDC_FILE),\
    $(HANDOFF_PARTITION_LEFS)))\
  $(eval $(call handoff_timing_check,srb_top,$(mode),$(corner),$(call handoff_top_libs,$(corner)),$(TOP_SDC),\
    $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)))))

# The reserved header bits and the byte offset of the APB address are read by nothing, and
# test_mode is held at 0 by the constraints the views are written from.
HANDOFF_TOP_UNTIMED = test_mode apb_paddr[0] apb_paddr[1] \
  $(foreach port,0 1 2 3,$(foreach bit,21 22 23,ingress$(port)_header[$(bit)]))

$(HANDOFF_CHECKS)/srb_top/view_arcs_%.rpt: $(HANDOFF)/srb_top/srb_top_%.lib $(HANDOFF)/srb_top/srb_top_logic.v \
  scripts/check_view_arcs.tcl
	@mkdir -p $(@D)
	CHECK_LIBS="$(call handoff_top_libs,$*)" CHECK_NETLIST=$(HANDOFF)/srb_top/srb_top_logic.v CHECK_DESIGN=srb_top \
	CHECK_VIEW=$< CHECK_LIBRARY=srb_top_$* CHECK_CLOCKS="clk pclk" CHECK_UNTIMED="$(HANDOFF_TOP_UNTIMED)" \
	CHECK_REPORT=$@ $(STA) scripts/check_view_arcs.tcl > $(basename $@).log

$(HANDOFF_CHECKS)/srb_top/abstract.rpt: $(HANDOFF)/srb_top/srb_top.lef $(HANDOFF)/srb_top/srb_top_logic.v \
  scripts/check_abstract.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)" CHECK_NETLIST=$(HANDOFF)/srb_top/srb_top_logic.v \
	CHECK_DESIGN=srb_top CHECK_ABSTRACT=$< CHECK_SUPPLIES="VDD VSS" CHECK_SUPPLY_LAYER=M9 \
	CHECK_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9" CHECK_REPORT=$@ \
	$(MEASURE) openroad -no_splash -log $(basename $@).log -exit scripts/check_abstract.tcl

HANDOFF_CHECK_REPORTS += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/srb_top/view_arcs_$(corner).rpt) \
  $(HANDOFF_CHECKS)/srb_top/abstract.rpt

handoff-check: $(HANDOFF_CHECK_REPORTS)

# VIEWS AGAINST NETLISTS
# Each corner's view is timed in a wrapper and the routed netlist with that corner's parasitics, both
# under the level's constraints without driving cells and with every budget counted from the clock
# port, as the view's arcs are. The top's netlist reads the partition's view of the same corner.
# A view may read up to 2 ps more slack than the netlist, for its tables, and up to 20 ps less,
# because the router's timer, which writes the views, gives a few cells with state-dependent arcs
# other delays than sign-off's timer does (17.1 ps at most, always against the view). The view's
# output arcs fold a port's wire into a load table, and the APB outputs, whose wires to the pins
# add 45 ps at SS, read up to 1.2 ps optimistic.
VIEW_CHECK_OPTIMISM_PS = 2.0
VIEW_CHECK_PESSIMISM_PS = 20.0
VIEW_CHECK_SDC_srb_partition = $(SDC_FILE)
VIEW_CHECK_SDC_srb_top = $(TOP_SDC)
VIEW_CHECK_GROUPS_srb_partition = in_inputs=in_valid,in_header*,in_data* select_inputs=select_* \
  control_inputs=rst_n,scan_en scan_inputs=scan_in* out_outputs=out_* credit_outputs=credit_return* \
  done_outputs=done_valid* event_outputs=event_* scan_outputs=scan_out*
VIEW_CHECK_GROUPS_srb_top = $(foreach port,0 1 2 3,ingress$(port)_inputs=ingress$(port)_valid,ingress$(port)_header*,ingress$(port)_data*) \
  ingress_outputs=ingress*_ready egress_inputs=egress*_grant \
  egress_outputs=egress*_request,egress*_valid,egress*_cell*,egress*_data* \
  apb_inputs=apb_paddr*,apb_psel,apb_penable,apb_pwrite,apb_pwdata* apb_outputs=apb_prdata*,apb_pready,apb_pslverr \
  scan_inputs=scan_in*,scan_en scan_outputs=scan_out*
# test_mode is held by case analysis. The top's resets are bounded from the pin with the clock
# latency ignored, which a view cannot carry, so the notes give that bound to the integrator.
VIEW_CHECK_UNTIMED_srb_partition = clk test_mode
VIEW_CHECK_UNTIMED_srb_top = clk pclk rst_n presetn $(HANDOFF_TOP_UNTIMED)

# $(1) level, $(2) corner, $(3) Liberty of the netlist at that corner
define view_timing_check
VIEW_CHECK_REPORTS += $(HANDOFF_CHECKS)/$(1)/view_timing_$(2).rpt
VIEW_CHECK_$(1)_$(2) = SDC_NO_DRIVERS=1 CHECK_DESIGN=$(1) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1)_logic.v \
  CHECK_SDC=$(VIEW_CHECK_SDC_$(1))

$(HANDOFF_CHECKS)/$(1)/view_timing_$(2)_netlist.tsv: $(HANDOFF)/$(1)/$(1)_logic.v $(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(3) $(VIEW_CHECK_SDC_$(1)) scripts/view_timing.tcl
	@mkdir -p $$(@D)
	$$(VIEW_CHECK_$(1)_$(2)) CHECK_SIDE=netlist CHECK_LIBS="$(3)" CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	CHECK_REPORT=$$@ $$(STA) scripts/view_timing.tcl > $$(basename $$@).log

$(HANDOFF_CHECKS)/$(1)/view_timing_$(2)_view.tsv: $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_logic.v \
  $(VIEW_CHECK_SDC_$(1)) scripts/view_timing.tcl
	@mkdir -p $$(@D)
	$$(VIEW_CHECK_$(1)_$(2)) CHECK_SIDE=view CHECK_LIBS= CHECK_VIEW=$$< CHECK_REPORT=$$@ \
	$$(STA) scripts/view_timing.tcl > $$(basename $$@).log

$(HANDOFF_CHECKS)/$(1)/view_timing_$(2).rpt: $(HANDOFF_CHECKS)/$(1)/view_timing_$(2)_netlist.tsv \
  $(HANDOFF_CHECKS)/$(1)/view_timing_$(2)_view.tsv scripts/compare_view_timing.py
	python3 scripts/compare_view_timing.py --netlist $$< --view $$(word 2,$$^) --label "$(1) $(2)" \
	  $(foreach group,$(VIEW_CHECK_GROUPS_$(1)),--group '$(group)') --untimed '$(VIEW_CHECK_UNTIMED_$(1))' \
	  --optimism $(VIEW_CHECK_OPTIMISM_PS) --pessimism $(VIEW_CHECK_PESSIMISM_PS) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call view_timing_check,srb_partition,$(corner),$(call handoff_partition_libs,$(corner))))\
  $(eval $(call view_timing_check,srb_top,$(corner),$(call handoff_top_libs,$(corner)))))

.PHONY: view-check
view-check: $(VIEW_CHECK_REPORTS)
handoff-check: $(VIEW_CHECK_REPORTS)

# VIEWS AT DRIVEN INPUTS
# Both sides are timed again with the constraints' own driving cell on every data input. A view
# lumps each input net into one capacitance, so the driver reads slower there and the view's hold
# comes out optimistic. The largest difference of each port group is the hold that the Integration
# notes ask the integrator to add at a driven pin, in the table that this writes.
view_driver = $(shell sed -n 's/^ *set_driving_cell -lib_cell \([A-Za-z0-9_]*\) .*/\1/p' $(1))
VIEW_DRIVER_srb_partition := $(call view_driver,$(SDC_FILE))
VIEW_DRIVER_srb_top := $(call view_driver,$(TOP_SDC))
DRIVEN_HOLD_TABLE = $(HANDOFF_CHECKS)/driven_hold.rst

# $(1) level, $(2) corner, $(3) Liberty of the netlist at that corner, $(4) Liberty of the driving cell
define view_driven_check
$(HANDOFF_CHECKS)/$(1)/view_driven_$(2)_netlist.tsv: $(HANDOFF)/$(1)/$(1)_logic.v $(HANDOFF)/$(1)/$(1)_$(2).spef \
  $(3) $(VIEW_CHECK_SDC_$(1)) scripts/view_timing.tcl
	@mkdir -p $$(@D)
	@test -n '$(VIEW_DRIVER_$(1))' || { echo "Error: no driving cell in $(VIEW_CHECK_SDC_$(1))"; exit 1; }
	$$(VIEW_CHECK_$(1)_$(2)) CHECK_INPUT_DRIVER=$(VIEW_DRIVER_$(1)) CHECK_SIDE=netlist CHECK_LIBS="$(3)" \
	CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef CHECK_REPORT=$$@ $$(STA) scripts/view_timing.tcl > $$(basename $$@).log

$(HANDOFF_CHECKS)/$(1)/view_driven_$(2)_view.tsv: $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_logic.v \
  $(VIEW_CHECK_SDC_$(1)) scripts/view_timing.tcl
	@mkdir -p $$(@D)
	@test -n '$(VIEW_DRIVER_$(1))' || { echo "Error: no driving cell in $(VIEW_CHECK_SDC_$(1))"; exit 1; }
	$$(VIEW_CHECK_$(1)_$(2)) CHECK_INPUT_DRIVER=$(VIEW_DRIVER_$(1)) CHECK_SIDE=view CHECK_LIBS="$(4)" \
	CHECK_VIEW=$$< CHECK_REPORT=$$@ $$(STA) scripts/view_timing.tcl > $$(basename $$@).log
endef

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call view_driven_check,srb_partition,$(corner),$(call handoff_partition_libs,$(corner)),\
    $(call top_cell_libs,$(corner))))\
  $(eval $(call view_driven_check,srb_top,$(corner),$(call handoff_top_libs,$(corner)),$(call top_cell_libs,$(corner)))))

$(HANDOFF_CHECKS)/%/driven_hold.tsv: scripts/driven_hold.py scripts/compare_view_timing.py \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,netlist view,\
    $(HANDOFF_CHECKS)/%/view_timing_$(corner)_$(side).tsv $(HANDOFF_CHECKS)/%/view_driven_$(corner)_$(side).tsv))
	python3 scripts/driven_hold.py measure --level $* --folder $(@D) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) \
	  $(foreach group,$(VIEW_CHECK_GROUPS_$*),--group '$(group)') --untimed '$(VIEW_CHECK_UNTIMED_$*)' \
	  --driver '$(VIEW_DRIVER_$*)' --out $@

$(DRIVEN_HOLD_TABLE): $(HANDOFF_CHECKS)/srb_top/driven_hold.tsv $(HANDOFF_CHECKS)/srb_partition/driven_hold.tsv \
  scripts/driven_hold.py
	python3 scripts/driven_hold.py table --out $@ $(filter %.tsv,$^)

handoff-check: $(DRIVEN_HOLD_TABLE)
