# bothwell_array on ASAP7 with OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = bothwell_array
export DESIGN_NICKNAME = bothwell_array

export NUM_CORES = 4

# Netlist: the four stripes as black boxes, taken as synthesized
export SYNTH_NETLIST_FILES = $(ARRAY_NETLIST)
export SDC_FILE = $(WORK_HOME)/constraints/bothwell_array_flow.sdc
# The port budgets count from the stripes' mean clock arrival, read from the
# views' folder (STRIPE_VIEWS, from the command line). The flow's slow and
# fast corners share one session, so it takes the slow corner's arrival.
export BOTHWELL_VIEW_CORNER = SS

# The hardened stripe
export ADDITIONAL_LEFS = $(BLOCK_LEF)
export ADDITIONAL_LIBS = $(BLOCK_LIB_SLOW)
export ADDITIONAL_GDS = $(BLOCK_GDS)

# Corners: repair at slow and fast, each with the stripe's own view
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BLOCK_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BLOCK_LIB_FAST)

# LVT for the port buffers, SLVT for the 15 trunk buffers, RVT for the port
# driver that the constraints name
export ASAP7_USE_VT = LVT RVT SLVT

# Outline: four stripes of 229.824 x 143.640 um stacked 146.880 um apart
# (3.240 um gaps), a strip 19.200 um wide on the west for the port buffers and
# the clock trunks, 1.920 um on the east, and strips of 5.184 um above and
# below for the feed port buffers. Every offset is a multiple of 0.192 um, so
# the stripes' M4, M5, M6 and reserved M7 tracks fall on the array's own.
export DIE_AREA = 0 0 250.944 594.648
export CORE_AREA = 1.080 1.080 249.864 593.568
export ARRAY_STRIPE_X = 19.200
export ARRAY_STRIPE_Y = 5.184
export ARRAY_STRIPE_PITCH = 146.880

# Floorplan: stripes, rows only in the west strip, grid, ports
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 2.0
# Rows stop 1.7 um from the stripes: none fit in the 3.24 um gaps, and eight
# remain in each of the north and south strips.
export MACRO_ROWS_HALO_Y = 1.7
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl

# Signal and clock routing on M2 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: our own port buffers and trunks in place of the flow's
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.30
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/buffers_place.tcl
export ARRAY_PORT_BUFFER = BUFx6f_ASAP7_75t_L
# Hold buffer for the feed inputs (buffers.tcl), about 38 ps at FF and 88 ps
# at SS. On the block's views of 17:32, flat timing with HB1xp67 missed hold
# at fdi_addr[6] by 5.1 ps at FF.
# The platform's DONT_USE_CELLS bars *xp* cells from synthesis and repair,
# not from an insertion by name.
export ARRAY_HOLD_BUFFER = HB2xp67_ASAP7_75t_L
# Hold buffer for the stripes' scan inputs (buffers.tcl). In place of the
# plain BUFx6f (9.4 ps at FF) it took the worst scan input's hold at FF from
# -11.9 to +13.2 ps in flat timing.
export ARRAY_SCAN_HOLD_BUFFER = HB4xp67_ASAP7_75t_L
# The feed outputs' buffers sit in the south strip, whose rails reach the
# grid only between the feed columns, so they are small: with BUFx6f there
# the static drop reached 1.68% at a feed output buffer.
export ARRAY_FEED_OUT_BUFFER = BUFx2_ASAP7_75t_L
export ARRAY_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL

# Clock tree: the trunks are built already
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair. The array adds no logic, and its buffers, trunks and feed wires are
# fixed by design. The port budgets count from the ideal clock edge here, since
# the array has no registers of its own, while the stripes' views carry their
# own insertion delay, so repair would chase hold misses on every west input
# that a balanced chip clock does not have. Repair after global routing is off.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# Routing. The trunks' last nets end on the stripes' clock pins, so the router
# counts them as leaves and keeps them off the clock layers; routing by
# resistance lifts them to M6 and M7.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export ENABLE_RESISTANCE_AWARE = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
