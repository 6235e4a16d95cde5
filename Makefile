# bothwell-md build: implementation flow and its checks

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Each committed file takes the date of the commit that last changed it, so
# that a new checkout beside a kept build folder redoes only the stages whose
# inputs changed in content (flow/commit_dates.py); once, in the top make.
ifeq ($(MAKELEVEL),0)
ifneq ($(shell $(PYTHON) flow/commit_dates.py >&2 && echo done),done)
$(error flow/commit_dates.py failed)
endif
endif
FLOW_BUILD := $(CURDIR)/build/flow
RESULTS := $(FLOW_BUILD)/results/asap7/bothwell_md/base
REPORTS := $(FLOW_BUILD)/reports/asap7/bothwell_md/base
LOGS := $(FLOW_BUILD)/logs/asap7/bothwell_md/base

# The platform sets DONT_USE_CELLS itself, so ours goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/bothwell_md/config.mk \
	WORK_HOME=$(FLOW_BUILD) DONT_USE_CELLS="$(DONT_USE)"

# Constraints by mode, as signoff/bothwell_md.toml lists them. The flow's own
# file leaves scan_en free.
SDC_FUNC := constraints/bothwell_md_clocks_func.sdc constraints/bothwell_md_func_case.sdc \
	constraints/bothwell_md_electrical.sdc constraints/bothwell_md_ports_func.sdc \
	constraints/bothwell_md_resets_func.sdc constraints/bothwell_md_crossings.sdc
SDC_FLOW := constraints/bothwell_md_clocks_func.sdc constraints/bothwell_md_electrical.sdc \
	constraints/bothwell_md_ports_func.sdc constraints/bothwell_md_scan_flow.sdc \
	constraints/bothwell_md_resets_func.sdc constraints/bothwell_md_crossings.sdc
FLOW_SDC := $(FLOW_BUILD)/constraints/bothwell_md_flow.sdc


.PHONY: synth cells outline floorplan place-global place cts route final eco timing-global timing-detailed \
	check-flow check-flow-bad check-floorplan check-floorplan-bad early early-block early-array synth-array \
	layout-image ci-flow clean-flow

$(FLOW_SDC): $(SDC_FLOW)
	mkdir -p $(@D)
	cat $^ > $@

# Synthesis
synth: $(FLOW_SDC)
	$(ORFS) synth
	$(MAKE) --no-print-directory cells

cells:
	$(PYTHON) flow/bothwell_md/units.py $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/cells_by_unit.txt

# Writes flow/bothwell_md/outline.mk from the synthesized area. The outline is
# fixed at RTL freeze, so this runs by hand only.
outline:
	$(PYTHON) flow/bothwell_md/outline.py --stat $(REPORTS)/synth_stat.txt --out flow/bothwell_md/outline.mk

# Floorplan: outline, SRAM row, taps, grid and pins
floorplan: $(FLOW_SDC)
	$(ORFS) floorplan

# Placement: global (with scan stitching), then resizing and detailed
place-global: $(FLOW_SDC)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: $(FLOW_SDC)
	$(ORFS) place
	$(MAKE) --no-print-directory cells

# Clock tree, routing and the final database with its GDS
cts: $(FLOW_SDC)
	$(ORFS) cts

route: $(FLOW_SDC)
	$(ORFS) route

final: $(FLOW_SDC)
	$(ORFS) finish

# The ECO on the routed database is in mk/eco.mk

# Setup and hold from the placed database, judged at the slow corner
timing-global:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/report_timing.tcl \
		TIMING_ODB=3_3_place_gp.odb TIMING_REPORT=$(REPORTS)/timing_global.txt RUN_LOG_NAME_STEM=timing_global

timing-detailed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/report_timing.tcl \
		TIMING_ODB=3_5_place_dp.odb TIMING_REPORT=$(REPORTS)/timing_detailed.txt RUN_LOG_NAME_STEM=timing_detailed

# Flow checks on the globally placed database: constraints that match
# nothing, unconstrained endpoints and the supply connections
UNMATCHED := grep -hE "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found"
FLOW_LOGS := $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log
check-flow:
	for log in $(FLOW_LOGS); do test -s $$log || { echo "FAIL flow: no $$log"; exit 1; }; done
	! $(UNMATCHED) $(FLOW_LOGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

# The search for unmatched names must find one in a bad constraint
check-flow-bad:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/read_sdc.tcl EXTRA_SDC=$(CURDIR)/tests/cases/unmatched.sdc \
		RUN_LOG_NAME_STEM=unmatched_sdc > /dev/null
	$(UNMATCHED) $(LOGS)/unmatched_sdc.log

# The globally placed database in CI; CHECK_ODB=3_5_place_dp.odb judges the
# legalized one, cells in the keep-outs included
CHECK_ODB ?= 3_3_place_gp.odb
check-floorplan:
	$(PYTHON) tests/check_floorplan.py --odb $(RESULTS)/$(CHECK_ODB)

# The checker must fail on an SRAM turned the wrong way
check-floorplan-bad:
	! $(PYTHON) tests/check_floorplan.py --def tests/cases/sram_turned.def --only macros

# Early sign-off: constraints and taps of each level before routing
early: early-block early-array

early-block:
	signoff run signoff/bothwell_md.toml --early $(RESULTS)/3_3_place_gp.odb

early-array: synth-array
	signoff run signoff/bothwell_array.toml --early $(FLOW_BUILD)/bothwell_array/bothwell_array.v

# The array with its four instances as black boxes
synth-array:
	mkdir -p $(FLOW_BUILD)/bothwell_array
	ARRAY_BUILD=$(FLOW_BUILD)/bothwell_array yosys -q -l $(FLOW_BUILD)/bothwell_array/synth.log -c flow/bothwell_array/synth.tcl

# The picture needs the GUI's highlighting, so openroad runs with -gui off screen
IMAGE_ODB ?= 6_final.odb
IMAGE_FILE ?= $(CURDIR)/doc/images/bothwell_md_routed.png
layout-image:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_CMD="openroad -gui -exit -no_init -threads 8" RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/layout_image.tcl \
		IMAGE_ODB=$(IMAGE_ODB) IMAGE_FILE=$(IMAGE_FILE) RUN_LOG_NAME_STEM=layout_image

# CI: the block through global placement and its checks
ci-flow: place-global check-flow check-flow-bad check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# Checks, views, simulations and the array, by area
-include mk/*.mk

# Reference model, vectors and the function checks
.PHONY: test-model test-dates vectors function-block function-array ci

test-model:
	$(PYTHON) -m unittest discover -s tests -p 'test_model*.py'

# The dating of committed files (flow/commit_dates.py) in a scratch repository
test-dates:
	$(PYTHON) -m unittest tests.test_commit_dates

# The vectors are committed; this rewrites them from the model
vectors:
	$(PYTHON) tb/gen/make_vectors.py

function-block:
	signoff run signoff/bothwell_md.toml --only lock,design,bench,mutants --out build/signoff/function_block

function-array:
	signoff run signoff/bothwell_array.toml --only lock,design,bench --out build/signoff/function_array

# What CI runs on every landing
ci: function-block function-array test-model test-dates ci-flow early coverage
