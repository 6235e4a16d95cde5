# bothwell_md on ASAP7 with OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = bothwell_md
export DESIGN_NICKNAME = bothwell_md

# Threads of ORFS run by hand. make passes each stage its own fixed count
# (FLOW_CORES, ECO_CORES), since routing and repair may depend on it.
export NUM_CORES = 8

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's://.*::' -e 's:#.*::' $(PROJECT_DIR)/rtl/files.f))
export SDC_FILE ?= $(WORK_HOME)/constraints/bothwell_md_flow.sdc

# SRAMs (typical view only, used at every corner)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners: synthesis at the slow one, repair at slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first: it gives the flops and the clock buffers. Synthesis maps to LVT
# alone, and SLVT comes in only through repair where slack needs it. RVT is
# loaded for the port driver that the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan: outline from the first synthesis at 52% utilization
include $(FLOW_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# Signal and clock routing on M2 to M7; M1 carries the cells' own pins and rails
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export SCAN_CHAINS_CLK = 31
export SCAN_CHAIN_MAX_FLOPS = 640

# Clock tree. Every register and SRAM clock pin sits two cells below the
# clk H-tree: a stage cell (a clock gate copy, or a buffer of matching delay
# for free registers and SRAMs) and a leaf buffer for at most
# CLOCK_GATE_SINKS sinks near it. Port registers get clusters of their own.
# The H-tree (cts_pre.tcl) has CLOCK_TREE_DEPTH levels below its centre. The
# builder makes the small rclk tree alone.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BOTHWELL_SDC := $(SDC_FILE)
export CLOCK_GATE_SINKS ?= 24
export CLOCK_CLUSTER_SPAN ?= 45
export CLOCK_TREE_DEPTH ?= 6
export CLOCK_TREE_STEP ?= 1
export CLOCK_TAP_LOADS ?= 8
export CLOCK_TREE_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CLOCK_STAGE_BUFFER ?= BUFx2_ASAP7_75t_L
export CLOCK_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CLOCK_TREE_BUFFER) -clk_nets {rclk}
# Leaf sizes that the balancing after the tree may choose, strongest first,
# and its target
export CLOCK_LEAF_SIZES ?= $(foreach size,24 16f 12f 10 8 6f 5 4f 4 3,BUFx$(size)_ASAP7_75t_SL) \
	$(foreach size,4 3 2,BUFx$(size)_ASAP7_75t_L)
export CLOCK_BALANCE_QUANTILE ?= 0.5
export CLOCK_BALANCE_TOLERANCE ?= 2
export CLOCK_LEAF_SLEW ?= 70

# Repair
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Routing: every third M7 track reserved for the array
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
