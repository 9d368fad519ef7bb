# DESIGN
export DESIGN_NAME = srb_partition
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# LIBRARIES
export VT_FLAVORS = R L SL
export MACRO_MASTERS = fakeram_256x128 fakeregfile_128x64
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# FLOORPLAN
export DIE_AREA = 0 0 224 142
# The rows stop one row short of the south and north edges, so that no rail or via reaches
# outside the abstract, and the core stays symmetric for the M6 pattern.
export CORE_AREA = 0 0.27 224 141.73
export PLACE_SITE = asap7sc7p5t
export CORE_UTILIZATION = 63
export MACRO_ROW_HALO = 2
export SRAM_END_GAP = 2
export SRAM_LANE_CHANNEL = 20
export SRAM_JOINT_GAP = 2
# y is a multiple of the M4 pitch (48 nm), so that the table's pins sit on tracks, and leaves
# the rails above and below its halo room for their vias to M5.
export TABLE_ORIGIN = 2 98.064
export PIN_LAYER = M5
export PIN_DEPTH = 0.4
export INGRESS_SPAN = 2 104
export MIDDLE_SPAN = 104 120
export EGRESS_SPAN = 120 222
export TAP_DISTANCE = 25

# POWER GRID
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 5.4
export TABLE_STRAP_PITCH = 1.08

# PLACEMENT
export PLACE_DENSITY = 0.70
export PLACE_UTIL_MAX = 75

# SPARE CELLS
# MASTER:COUNT of one group, in the threshold flavor below. Units that take extra groups are
# PATTERN:GROUPS by instance name. The reach bar is derived in the plan's section on spare cells.
export SPARE_MIX = NAND2x1:2 NOR2x1:2 INVx1:3 AOI22x1:2 OAI22x1:1 XOR2x1:1 BUFx2:1 HB1xp67:1 SDFHx1:1 TIEHIx1:1 TIELOx1:1
export SPARE_FLAVOR = R
export SPARE_PITCH = 30
export SPARE_CLOCK = clk
export SPARE_UNITS = u_count_table*:2 gen_bank*u_queue*:4
export SPARE_REACH = 24

# CLOCK TREE AND REPAIR
export CTS_BUFFER_SIZES = 4 8 12
export CTS_FLAVOR = L
export CTS_MACRO_BUFFER_SIZE = 4
export CTS_MAX_SKEW = 30
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25
export DROUTE_END_ITER = 64
export DROUTE_TIME_LIMIT = 2400

# ROUTED REPAIR
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10

# FINISHING
# Fillers only, because decap cells placed after routing can break spacing to the wires over
# them. Each flavor is named, since a gap takes the implant of the cells beside it.
export FILL_CELLS = FILLERxp5 FILLER
# The fake macros ship no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram_.*|fakeregfile_.*
export VIEW_CORNERS = SS TT FF

# SCAN
export SCAN_EXCLUDE = *u_reset_sync*
export SCAN_CHAINS = 8
export SCAN_COLUMN_FLOPS = 100
export SCAN_SYNC_FIRST_STAGE = *u_sync*.stage1*
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# SYNTHESIS
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
