# bothwell_array layout: four hardened stripes, port buffers, trunks and M9 grid

ARRAY_BUILD := $(CURDIR)/build/flow_array
ARRAY_FLOW_RESULTS := $(ARRAY_BUILD)/results/asap7/bothwell_array/base

# The array's flow runs beside the own checks, which take two threads. The
# count stays fixed, since routing may come out differently with another.
ARRAY_CORES ?= 13

# Views of the hardened stripe. BLOCK_VIEWS names the folder that holds them;
# the GDS comes from the stripe's own final stage.
BLOCK_VIEWS ?= $(CURDIR)/build/views/bothwell_md
BLOCK_LEF ?= $(BLOCK_VIEWS)/bothwell_md.lef
BLOCK_LIB_SLOW ?= $(BLOCK_VIEWS)/bothwell_md_SS.lib
BLOCK_LIB_FAST ?= $(BLOCK_VIEWS)/bothwell_md_FF.lib
BLOCK_GDS ?= $(BLOCK_VIEWS)/bothwell_md.gds
BLOCK_ARRIVAL := $(BLOCK_VIEWS)/bothwell_md_SS_arrival.tcl
BLOCK_FILES := $(BLOCK_LEF) $(BLOCK_LIB_SLOW) $(BLOCK_LIB_FAST) $(BLOCK_GDS) $(BLOCK_ARRIVAL)

ARRAY_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/bothwell_array/config.mk WORK_HOME=$(ARRAY_BUILD) \
	ARRAY_NETLIST=$(abspath $(ARRAY_NETLIST)) BLOCK_LEF=$(abspath $(BLOCK_LEF)) \
	BLOCK_LIB_SLOW=$(abspath $(BLOCK_LIB_SLOW)) BLOCK_LIB_FAST=$(abspath $(BLOCK_LIB_FAST)) \
	BLOCK_GDS=$(abspath $(BLOCK_GDS)) STRIPE_VIEWS=$(abspath $(BLOCK_VIEWS)) NUM_CORES=$(ARRAY_CORES)
ARRAY_ORFS_ROUTE := $(ARRAY_ORFS)

# The flow reads the functional constraints with scan_en left free, as the
# stripe's own flow does
ARRAY_SDC_FLOW := constraints/bothwell_array_clocks_func.sdc constraints/bothwell_array_electrical.sdc \
	constraints/bothwell_array_arrival.sdc constraints/bothwell_array_ports_func.sdc constraints/bothwell_array_resets.sdc
ARRAY_FLOW_SDC := $(ARRAY_BUILD)/constraints/bothwell_array_flow.sdc

.PHONY: array array-inputs array-floorplan array-place array-cts array-grt array-route array-final \
	array-bumps array-inputs-bad clean-array

$(ARRAY_FLOW_SDC): $(ARRAY_SDC_FLOW)
	mkdir -p $(@D)
	cat $^ > $@

$(eval $(call orfs_stages,ARRAY_ORFS,$(ARRAY_FLOW_RESULTS)))

# What each stage of the array reads besides the stage before it
ARRAY_FLOW_DIR := flow/bothwell_array
$(ARRAY_FLOW_RESULTS)/1_synth.odb: $(ARRAY_FLOW_SDC) $(ARRAY_NETLIST) $(BLOCK_FILES) $(ARRAY_FLOW_DIR)/config.mk
$(ARRAY_FLOW_RESULTS)/2_floorplan.odb: $(ARRAY_FLOW_DIR)/macros.tcl $(ARRAY_FLOW_DIR)/pdn.tcl \
	$(ARRAY_FLOW_DIR)/pdn_post.tcl $(ARRAY_FLOW_DIR)/pins.tcl
$(ARRAY_FLOW_RESULTS)/3_3_place_gp.odb: $(ARRAY_FLOW_DIR)/buffers.tcl $(ARRAY_FLOW_DIR)/buffers_place.tcl
$(ARRAY_FLOW_RESULTS)/4_cts.odb: $(ARRAY_FLOW_DIR)/cts_post.tcl
$(ARRAY_FLOW_RESULTS)/5_1_grt.odb: $(ARRAY_FLOW_DIR)/route_pre.tcl
$(ARRAY_FLOW_RESULTS)/6_final.odb: $(ARRAY_FLOW_DIR)/final_pre.tcl
$(ARRAY_FLOW_RESULTS)/6_final.gds: $(BLOCK_GDS)

# Every view must be there before the flow starts
array-inputs: $(ARRAY_FLOW_SDC) $(ARRAY_NETLIST)
	for file in $(BLOCK_FILES); do test -s $$file || { echo "FAIL array: no $$file"; exit 1; }; done

# The input check must fail on a missing view
array-inputs-bad:
	! $(MAKE) --no-print-directory array-inputs BLOCK_LEF=$(ARRAY_BUILD)/missing/bothwell_md.lef

# Stages by name
array-floorplan: $(ARRAY_FLOW_RESULTS)/2_floorplan.odb

array-place: $(ARRAY_FLOW_RESULTS)/3_place.odb

array-cts: $(ARRAY_FLOW_RESULTS)/4_cts.odb

array-grt: $(ARRAY_FLOW_RESULTS)/5_1_grt.odb

array-route: $(ARRAY_FLOW_RESULTS)/5_route.odb

array-final: $(ARRAY_FLOW_RESULTS)/6_final.odb $(ARRAY_FLOW_RESULTS)/6_final.gds

array: array-final

# Feed points of the bumps for the ir check, from the grid as built. The
# output is committed; run this after a change to the grid or the outline.
array-bumps: $(ARRAY_FLOW_RESULTS)/2_floorplan.odb
	BUMPS_ODB=$(ARRAY_FLOW_RESULTS)/2_floorplan.odb BUMPS_TOML=signoff/bothwell_array.bumps.toml \
		openroad -exit -no_init -no_splash flow/bothwell_array/bumps.tcl

clean-array:
	rm -rf $(ARRAY_BUILD)/results $(ARRAY_BUILD)/logs $(ARRAY_BUILD)/reports $(ARRAY_BUILD)/objects
