# EQUIVALENCE
include tools/eq.mk

.PHONY: eq eq-partition eq-top

EQ_BUILD ?= build/eq
PARTITION_EQ_NETLIST ?= $(PARTITION)/6_final.v
TOP_EQ_NETLIST ?= $(TOP)/6_final.v

# The final stage writes the netlist beside the database.
$(TOP)/6_final.v: $(TOP)/6_final.odb

eq-partition eq-top: export EQ_SCAN_OUTPUTS = scan_out
eq-partition eq-top: export EQ_SCAN_CONTROLS = scan_en test_mode

# PARTITION
eq-partition: export EQ_TOP = srb_partition
eq-partition: export EQ_NETLIST = $(PARTITION_EQ_NETLIST)
eq-partition: export EQ_RTL_FILES = $(RTL_FILES)
eq-partition: export EQ_CLOCKS = clk
eq-partition: export EQ_MACROS = $(MACRO_MASTERS)
eq-partition: export EQ_DIR := $(EQ_BUILD)/partition
eq-partition: $(PARTITION_EQ_NETLIST)
	$(EQ_CHECK)

# TOP LEVEL
# The four partition instances are compared at their pins.
eq-top: export EQ_TOP = srb_top
eq-top: export EQ_NETLIST = $(TOP_EQ_NETLIST)
eq-top: export EQ_RTL_FILES = $(TOP_RTL_FILES)
eq-top: export EQ_CLOCKS = clk pclk
eq-top: export EQ_BLACKBOXES = srb_partition
eq-top: export EQ_DIR := $(EQ_BUILD)/top
eq-top: $(TOP_EQ_NETLIST) $(TOP_RTL_FILES)
	$(EQ_CHECK)

eq: eq-partition eq-top
