# ECO on the routed database: trim buffers out of the latest clock clusters,
# stronger leaf buffers where a clock pin's slew is high, hold buffers out of
# the inputs that miss setup and in front of the pins that miss hold, chosen
# with the flow's extracted parasitics, and incremental routing of the nets
# that change. The
# flow's final report and GDS follow in a run folder of its own, which
# 'signoff run signoff/bothwell_md.toml -D run=eco' reads.

ECO_START ?= $(RESULTS)
ECO_WORK ?= $(FLOW_BUILD)
ECO_RESULTS := $(ECO_WORK)/results/asap7/bothwell_md/eco
ECO_ORFS := $(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco

.PHONY: eco eco-only

eco: final
	$(MAKE) --no-print-directory eco-only

# The block's database as it stands, without the flow's dependencies
eco-only: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_START)/6_final.spef \
		flow/bothwell_md/eco.tcl
	mkdir -p $(ECO_RESULTS)
	for kind in odb sdc spef; do cp $(ECO_START)/6_final.$$kind $(ECO_RESULTS)/eco_start.$$kind; done
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/eco.tcl RUN_LOG_NAME_STEM=eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
