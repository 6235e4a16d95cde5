# bothwell_array layout: four hardened stripes, port buffers, trunks and M9 grid

ARRAY_BUILD := $(CURDIR)/build/flow_array
# ARRAY_RESULTS is set again by other makefiles; the array's own targets
# read ARRAY_FLOW_RESULTS, which follows ARRAY_BUILD
ARRAY_RESULTS := $(ARRAY_BUILD)/results/asap7/bothwell_array/base
ARRAY_FLOW_RESULTS := $(ARRAY_BUILD)/results/asap7/bothwell_array/base
ARRAY_NETLIST ?= $(FLOW_BUILD)/bothwell_array/bothwell_array.v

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
	BLOCK_GDS=$(abspath $(BLOCK_GDS)) STRIPE_VIEWS=$(abspath $(BLOCK_VIEWS))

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

$(ARRAY_NETLIST):
	$(MAKE) --no-print-directory synth-array

# Every view must be there before the flow starts
array-inputs: $(ARRAY_FLOW_SDC) $(ARRAY_NETLIST)
	for file in $(BLOCK_FILES); do test -s $$file || { echo "FAIL array: no $$file"; exit 1; }; done

# The input check must fail on a missing view
array-inputs-bad:
	! $(MAKE) --no-print-directory array-inputs BLOCK_LEF=$(ARRAY_BUILD)/missing/bothwell_md.lef

array-floorplan: array-inputs
	$(ARRAY_ORFS) floorplan

array-place: array-inputs
	$(ARRAY_ORFS) place

array-cts: array-inputs
	$(ARRAY_ORFS) cts

array-grt: array-inputs
	$(ARRAY_ORFS) grt

array-route: array-inputs
	$(ARRAY_ORFS) route

array-final: array-inputs
	$(ARRAY_ORFS) finish

array: array-final

# Feed points of the bumps for the ir check, from the grid as built. The
# output is committed; run this after a change to the grid or the outline.
array-bumps:
	BUMPS_ODB=$(ARRAY_FLOW_RESULTS)/2_floorplan.odb BUMPS_TOML=signoff/bothwell_array.bumps.toml \
		openroad -exit -no_init -no_splash flow/bothwell_array/bumps.tcl

clean-array:
	rm -rf $(ARRAY_BUILD)/results $(ARRAY_BUILD)/logs $(ARRAY_BUILD)/reports $(ARRAY_BUILD)/objects
