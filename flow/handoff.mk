# HANDOFF
# The routed databases, abstracts, views, netlists, parasitics and constraints of both levels, as
# the switch's integration takes them. Every file is copied or written from the final stages.
HANDOFF := build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_PARTITION_LEFS = $(TOP_CELL_LEFS) $(foreach macro,$(MACRO_MASTERS),$(ASAP7)/lef/$(macro).lef)
HANDOFF_PARTITION_LIBS = $(call top_cell_libs,SS) $(foreach macro,$(MACRO_MASTERS),$(ASAP7)/lib/NLDM/$(macro).lib)
HANDOFF_TOP_LIBS = $(call top_cell_libs,SS) $(TOP_PARTITION_LIB)

# Parasitics and constraints come from OpenROAD on the DEF, as sign-off reads the layout. The
# router's own extraction gave 8.7% more capacitance on the partition than sign-off's, and its
# session chose another reference pin for the partition's budgets, 0.8 ps off in setup.
# These sessions run on one core each, so 'make -j 4 handoff' keeps to four.
OPENROAD = $(MEASURE) openroad -threads 1 -no_splash -log $(basename $@).log -exit

$(PARTITION)/6_final.def $(TOP)/6_final.def: %/6_final.def: %/6_final.odb

# LEVEL
# $(1) level, $(2) its build folder, $(3) physical libraries, $(4) Liberty at SS, $(5) SDC
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .odb .def .v _logic.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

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

# CONSTRAINTS
$(HANDOFF)/$(1)/$(1)_%.sdc: $(2)/6_final.def $(HANDOFF)/$(1)/$(1)_SS.spef $(5) flow/handoff/sdc.tcl
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$$* HANDOFF_LEFS="$(3)" HANDOFF_LIBS="$(4)" HANDOFF_DEF=$(2)/6_final.def \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef HANDOFF_SDC=$(5) HANDOFF_OUT=$$@ $$(OPENROAD) flow/handoff/sdc.tcl
endef

$(eval $(call handoff_level,srb_partition,$(PARTITION),$(HANDOFF_PARTITION_LEFS),$(HANDOFF_PARTITION_LIBS),$(SDC_FILE)))
$(eval $(call handoff_level,srb_top,$(TOP),$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF),$(HANDOFF_TOP_LIBS),$(TOP_SDC)))

.PHONY: handoff
handoff: $(HANDOFF_FILES)
