# Coquille-RTR implementation settings, by stage

# Design and kit
export DESIGN_NAME = coquille_rtr
export PLATFORM = asap7
export RTL_FILES ?= rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(abspath $(RTL_FILES))
export SDC_FILE = $(abspath constraints/func.sdc)
export ASAP7_USE_VT = LVT RVT SLVT

# Memories, with their typical-only Liberty in both corners
export MEMORIES = fakeregfile_64x64 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export CORE_UTILIZATION = 46
# The outline frozen at RTL freeze (46% of commit 84f768e's cells and macros): 310 row pairs
# and 4,641 sites
export CORE_SIZE = 250.614 167.40
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08

# Macros
export MACRO_COLUMN_CHANNEL = 20
export MACRO_ROW_CHANNEL = 10
export MACRO_STACK_GAP = 1.08
export MACRO_KEEPOUT = 1.08
export MACRO_PIN_CHANNEL = 5

# Pins
export FLIT_SIDE_LAYER = M6
export FLIT_TOP_LAYER = M7
export PIN_SIDE_LAYER = M6
export PIN_TOP_LAYER = M7

# Power grid straps: width, spacing, pitch and offset in um. The M9 straps are the block's supply
# pins. Each M8 strap lies between two M6 pairs, clear of both, so that the stacked vias down to M5
# meet no M6 strap. The M5 straps are 2.7 um apart so that the cells at the ends of short rows
# beside the macros stay close to one.
export STRAPS_M5 = 0.12 0.072 2.7 0.3
export STRAPS_M6 = 0.288 0.096 5.4 0.513
export STRAPS_M8 = 1.6 1.1 5.4 2.055
export STRAPS_M9 = 1.6 1.1 5.4 5.0
export MACRO_STRAPS_M5 = 0.12 0.42 1.08 0.3
# Rows of cuts in the stacked vias from M5 to M8, which set the height of their M6 landing
export STACK_VIA_ROWS = 8
export TAP_DISTANCE = 25

# Scan
export SCAN_CHAINS = 16
export SCAN_FABRIC_CHAIN = 15

# Clock tree
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Timing repair after the tree and after global routing (see flow/cts.tcl)
export TREE_REPAIR = 1

# Placement
# Setup estimates scale the platform's signal wire RC (see set_parasitics in flow/common.tcl).
export WIRE_ESTIMATE_SCALE = 1.5
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 20
# Hold margin on the global route's wires, for what detailed routing changes after it
export GRT_HOLD_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Threshold-voltage swap on the routed layout: failing setup paths taken, and the hold slack in ps
# that a cell must keep on every path through it
export FINAL_SWAP_PATHS = 3000
export FINAL_HOLD_GUARD = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# Capacity held back for the detailed router, by layer. Pin access crowds M2 and M3, while
# M6 carries the east-west traffic over the re-inject store and needs most of its tracks.
export ROUTING_ADJUSTMENTS = M2 0.35 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1
# Each extra global-route iteration takes a minute or more here. Five left about 190 overflows
# around the re-inject store (r08), which cost the detailed router dearly; ten left 7 on r06.
export CONGESTION_ITERATIONS = 10
export GDS_ALLOW_EMPTY = fake.*
