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

# The block as signed in release 1.1 (the ECO's second round, mk/eco.mk), the
# DECISIONS ECO on it (release 1.2, mk/decisions.mk), and the block handed off
# in release 1.3: the register port ECO on release 1.2's block
# (mk/regport.mk), with its own sign-off, views and checks
SIGNED := $(FLOW_BUILD)/results/asap7/bothwell_md/eco2
SIGNOFF_BUILD := $(CURDIR)/build/signoff
HANDOFF := $(FLOW_BUILD)/results/asap7/bothwell_md/regport
HANDOFF_TOML := signoff/bothwell_md_regport.toml
HANDOFF_SIGNOFF := $(SIGNOFF_BUILD)/bothwell_md_regport
HANDOFF_SOURCE = $(REGPORT_SOURCE)

# Thread counts stay fixed, since placement, repair and routing may come out
# differently with another. The stages up to global routing keep the 8 of
# release 1.0, whose placement the clock tree was designed on, and detailed
# routing, which runs alone and takes most of the time, gets the machine.
FLOW_CORES ?= 8
ROUTE_CORES ?= 15

# The platform sets DONT_USE_CELLS itself, so ours goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_COMMAND := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/bothwell_md/config.mk \
	WORK_HOME=$(FLOW_BUILD) DONT_USE_CELLS="$(DONT_USE)"
ORFS := $(ORFS_COMMAND) NUM_CORES=$(FLOW_CORES)
ORFS_ROUTE := $(ORFS_COMMAND) NUM_CORES=$(ROUTE_CORES)

# Constraints by mode, as signoff/bothwell_md.toml lists them. The flow's own
# file leaves scan_en free.
SDC_FUNC := constraints/bothwell_md_clocks_func.sdc constraints/bothwell_md_func_case.sdc \
	constraints/bothwell_md_electrical.sdc constraints/bothwell_md_ports_func.sdc \
	constraints/bothwell_md_resets_func.sdc constraints/bothwell_md_crossings.sdc
SDC_SHIFT := constraints/bothwell_md_clocks_shift.sdc constraints/bothwell_md_electrical.sdc \
	constraints/bothwell_md_ports_shift.sdc constraints/bothwell_md_resets_shift.sdc constraints/bothwell_md_crossings.sdc
SDC_FLOW := constraints/bothwell_md_clocks_func.sdc constraints/bothwell_md_electrical.sdc \
	constraints/bothwell_md_ports_func.sdc constraints/bothwell_md_scan_flow.sdc \
	constraints/bothwell_md_resets_func.sdc constraints/bothwell_md_crossings.sdc
FLOW_SDC := $(FLOW_BUILD)/constraints/bothwell_md_flow.sdc
RTL_FILES := rtl/files.f $(shell sed -e 's://.*::' -e 's:#.*::' rtl/files.f)


.PHONY: synth cells outline floorplan place-global place cts route final timing-global timing-detailed \
	check-flow check-flow-bad check-floorplan check-floorplan-bad early early-block early-array synth-array \
	layout-image decisions-image ci-flow clean-flow

$(FLOW_SDC): $(SDC_FLOW)
	mkdir -p $(@D)
	cat $^ > $@

# ORFS stages as file rules of this make. Each stage runs ORFS's do- targets,
# which skip ORFS's own date checks, so this graph alone decides what is
# redone. ORFS gets one goal a call: given several, make -j would start them
# side by side. The database is each stage's main file. The other files that
# the stage writes follow it by a rule without a recipe, and a step that reads
# them names the database too, because make -n carries a new date neither
# through such a rule nor through a grouped target. $(1) names the variable
# that holds the ORFS command, $(2) is the results folder.
define orfs_stages
$(2)/1_synth.odb:
	$$($(1)) do-yosys-canonicalize
	$$($(1)) do-yosys
	$$($(1)) do-1_synth

$(2)/1_synth.sdc $(2)/1_2_yosys.v: $(2)/1_synth.odb

$(2)/2_floorplan.odb: $(2)/1_synth.odb $(2)/1_synth.sdc
	$$($(1)) do-floorplan

$(2)/2_floorplan.sdc: $(2)/2_floorplan.odb

$(2)/3_3_place_gp.odb: $(2)/2_floorplan.odb $(2)/2_floorplan.sdc
	$$($(1)) do-3_1_place_gp_skip_io
	$$($(1)) do-3_2_place_iop
	$$($(1)) do-3_3_place_gp

$(2)/3_place.odb: $(2)/3_3_place_gp.odb
	$$($(1)) do-3_4_place_resized
	$$($(1)) do-3_5_place_dp
	$$($(1)) do-3_place
	$$($(1)) do-3_place.sdc

$(2)/3_5_place_dp.odb $(2)/3_place.sdc: $(2)/3_place.odb

$(2)/4_cts.odb: $(2)/3_place.odb $(2)/3_place.sdc
	$$($(1)) do-cts

$(2)/4_cts.sdc: $(2)/4_cts.odb

$(2)/5_1_grt.sdc: $(2)/5_1_grt.odb

$(2)/5_1_grt.odb: $(2)/4_cts.odb $(2)/4_cts.sdc
	$$($(1)) do-5_1_grt

$(2)/5_route.odb: $(2)/5_1_grt.odb
	$$($(1)_ROUTE) do-5_2_route
	$$($(1)_ROUTE) do-5_3_fillcell
	$$($(1)_ROUTE) do-5_route
	$$($(1)_ROUTE) do-5_route.sdc

$(2)/5_route.sdc: $(2)/5_route.odb

$(2)/6_final.odb: $(2)/5_route.odb $(2)/5_route.sdc
	$$($(1)) do-finish

$(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef $(2)/6_final.sdc: $(2)/6_final.odb

$(2)/6_final.gds: $(2)/6_final.odb $(2)/6_final.def
	$$($(1)) do-gds
endef

$(eval $(call orfs_stages,ORFS,$(RESULTS)))

# What each stage of the block reads besides the stage before it
$(RESULTS)/1_synth.odb: $(FLOW_SDC) $(RTL_FILES) flow/bothwell_md/config.mk flow/bothwell_md/synth.tcl
$(RESULTS)/2_floorplan.odb: flow/bothwell_md/outline.mk flow/bothwell_md/macros.tcl flow/bothwell_md/scan_swap.tcl \
	flow/bothwell_md/units.py flow/bothwell_md/pdn.tcl flow/bothwell_md/pins.tcl
$(RESULTS)/3_3_place_gp.odb: flow/bothwell_md/scan_stitch.tcl
$(RESULTS)/3_place.odb: flow/bothwell_md/global_connect.tcl
$(RESULTS)/4_cts.odb: $(wildcard flow/bothwell_md/cts_*.tcl)
$(RESULTS)/5_1_grt.odb: flow/bothwell_md/route_pre.tcl
$(RESULTS)/6_final.odb: flow/bothwell_md/final_pre.tcl

# Stages by name
synth: $(RESULTS)/1_synth.odb cells

floorplan: $(RESULTS)/2_floorplan.odb

place-global: $(RESULTS)/3_3_place_gp.odb

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

# The database and its GDS. ORFS's own finish target streams the GDS again on
# every call, since its check-klayout is phony; the rule above streams it
# only when the database is newer.
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

cells: $(REPORTS)/cells_by_unit.txt
	cat $<

$(REPORTS)/cells_by_unit.txt: $(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v flow/bothwell_md/units.py
	mkdir -p $(@D)
	$(PYTHON) flow/bothwell_md/units.py $(RESULTS)/1_2_yosys.v > $@.part
	mv $@.part $@

# Writes flow/bothwell_md/outline.mk from the synthesized area. The outline is
# fixed at RTL freeze, so this runs by hand only.
outline:
	$(PYTHON) flow/bothwell_md/outline.py --stat $(REPORTS)/synth_stat.txt --out flow/bothwell_md/outline.mk

# The ECO on the routed database is in mk/eco.mk

# Setup and hold from the placed database, judged at the slow corner
timing-global: $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/report_timing.tcl \
		TIMING_ODB=3_3_place_gp.odb TIMING_REPORT=$(REPORTS)/timing_global.txt RUN_LOG_NAME_STEM=timing_global

timing-detailed: $(RESULTS)/3_5_place_dp.odb $(RESULTS)/2_floorplan.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/report_timing.tcl \
		TIMING_ODB=3_5_place_dp.odb TIMING_REPORT=$(REPORTS)/timing_detailed.txt RUN_LOG_NAME_STEM=timing_detailed

# Flow checks on the globally placed database: constraints that match
# nothing, unconstrained endpoints and the supply connections
UNMATCHED := grep -hE "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found"
FLOW_LOGS := $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log $(LOGS)/3_3_place_gp.log
check-flow: $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc
	for log in $(FLOW_LOGS); do test -s $$log || { echo "FAIL flow: no $$log"; exit 1; }; done
	! $(UNMATCHED) $(FLOW_LOGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

# The search for unmatched names must find one in a bad constraint
check-flow-bad: $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/read_sdc.tcl EXTRA_SDC=$(CURDIR)/tests/cases/unmatched.sdc \
		RUN_LOG_NAME_STEM=unmatched_sdc > /dev/null
	$(UNMATCHED) $(LOGS)/unmatched_sdc.log

# The globally placed database in CI; CHECK_ODB=3_5_place_dp.odb judges the
# legalized one, cells in the keep-outs included
CHECK_ODB ?= 3_3_place_gp.odb
check-floorplan: $(RESULTS)/$(CHECK_ODB)
	$(PYTHON) tests/check_floorplan.py --odb $(RESULTS)/$(CHECK_ODB)

# The checker must fail on an SRAM turned the wrong way
check-floorplan-bad:
	! $(PYTHON) tests/check_floorplan.py --def tests/cases/sram_turned.def --only macros

# The array with its four instances as black boxes
ARRAY_NETLIST := $(FLOW_BUILD)/bothwell_array/bothwell_array.v

synth-array: $(ARRAY_NETLIST)

$(ARRAY_NETLIST): $(RTL_FILES) flow/bothwell_array/synth.tcl
	mkdir -p $(@D)
	ARRAY_BUILD=$(@D) yosys -q -l $(@D)/synth.log -c flow/bothwell_array/synth.tcl

# Early sign-off: constraints and taps of each level before routing
early: early-block early-array

early-block: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/bothwell_md.toml --early $(RESULTS)/3_3_place_gp.odb

early-array: $(ARRAY_NETLIST) regport-source
	signoff run signoff/bothwell_array.toml --early $(ARRAY_NETLIST)

# The pictures need the GUI's highlighting, so openroad runs with -gui off
# screen. They show the block as signed unless IMAGE_RUN names another run.
IMAGE_RUN ?= $(notdir $(HANDOFF))
IMAGE_ODB := $(FLOW_BUILD)/results/asap7/bothwell_md/$(IMAGE_RUN)/6_final.odb
IMAGE_FILE ?= $(CURDIR)/doc/images/bothwell_md_routed.png
CLOCK_IMAGE_FILE ?= $(CURDIR)/doc/images/bothwell_md_clock_tree.png
DECISIONS_IMAGE_FILE ?= $(CURDIR)/doc/images/bothwell_md_decisions.png
layout-image: $(IMAGE_ODB) $(RESULTS)/2_floorplan.sdc decisions-image
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_CMD="openroad -gui -exit -no_init -threads 8" RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/layout_image.tcl \
		IMAGE_ODB=../$(IMAGE_RUN)/6_final.odb IMAGE_FILE=$(IMAGE_FILE) RUN_LOG_NAME_STEM=layout_image
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_CMD="openroad -gui -exit -no_init -threads 8" RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/clock_image.tcl \
		IMAGE_ODB=../$(IMAGE_RUN)/6_final.odb IMAGE_FILE=$(CLOCK_IMAGE_FILE) RUN_LOG_NAME_STEM=clock_image

# The picture of the ECO's cells is made in mk/decisions.mk (decisions-image)

# CI: the block through global placement and its checks
ci-flow: place-global check-flow check-flow-bad check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# Checks, views, simulations and the array, by area
-include mk/*.mk

# Reference model, vectors and the function checks
.PHONY: test-model test-dates vectors function-block function-decisions function-handoff function-array ci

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

# The benches of release 1.2 and of the hand-off block, each patched, on
# their patched RTL
function-decisions: decisions-source
	signoff run signoff/bothwell_md_decisions.toml --only lock,design,bench --out build/signoff/function_decisions

function-handoff: regport-source
	signoff run $(HANDOFF_TOML) --only lock,design,bench --out build/signoff/function_handoff

function-array: regport-source
	signoff run signoff/bothwell_array.toml --only lock,design,bench --out build/signoff/function_array

# What CI runs on every landing
ci: function-block function-handoff function-array test-model test-dates ci-flow early coverage

# Within make signoff the own checks run one after another, on two threads
# or fewer each, beside the sign-off runs and the array's flow, so that the
# threads in use stay near the machine's 15. The first of them needs the
# signed netlist, so none runs while the flow and the ECO have the machine.
ifneq ($(filter signoff own-checks,$(MAKECMDGOALS)),)
OWN_ORDER := netsim-scan netsim-xprop check-vt check-m7 check-util prove-staging prove-seq-reset prove-decisions prove-regport check-clock power-groups \
	check-m7-lef $(foreach corner,$(VIEWS_CORNERS),$(ARCS_BUILD)/flat_$(corner).txt $(ARCS_BUILD)/view_$(corner).txt) \
	compare-arcs check-clock-array $(FLAT_RESULTS) flat-timing
one_after_another = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call one_after_another,$(wordlist 2,$(words $(1)),$(1))))
$(call one_after_another,$(OWN_ORDER))
endif
