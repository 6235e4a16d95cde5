# ECO on the routed database, in two rounds. Round 1 (variant eco) makes
# leaf buffers stronger where a clock pin's slew is high, takes hold buffers
# out of the inputs that miss setup and puts hold cells in front of the pins
# that miss hold. Round 2 (variant eco2, ECO_ROUND 3) swaps cells on the last
# missing paths between the RVT, LVT and SLVT flavours, which moves no wire.
# Each round routes only what changed and runs the flow's final report and
# GDS in its own run folder, which 'signoff run signoff/bothwell_md.toml -D
# run=VARIANT' reads. The clock edits of ECO_ROUND 2 (trim buffers out,
# clock pins moved to another leaf) served release 1.0's tree and are kept
# in the scripts, but no round uses them.
#
# The edits are planned from sign-off's parasitics of the start database at
# SS, TT and FF, timed one corner and one mode a session
# (flow/bothwell_md/eco_timing.tcl), and chosen by flow/bothwell_md/eco_plan.py.

ECO_WORK ?= $(FLOW_BUILD)
eco_results = $(ECO_WORK)/results/asap7/bothwell_md/$(1)
ECO2_RESULTS := $(call eco_results,eco2)

# Extraction, routing and the final report of a round run alone, so they take
# the whole machine. The count stays fixed, since routing may come out
# differently with another. The timing sessions take one thread each.
ECO_CORES ?= 15

# The round being made. Each round's rules (eco_round below) set
# ECO_VARIANT, ECO_START, ECO_ROUND and ECO_ARGS for their own recipes.
ECO_VARIANT ?= eco
ECO_RESULTS = $(call eco_results,$(ECO_VARIANT))
ECO_PLAN = $(ECO_WORK)/$(ECO_VARIANT)_plan
ECO_ORFS = $(ORFS_COMMAND) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)
# The start database lies in a run folder of the flow, which signoff/bothwell_md.toml names by its variant
ECO_START_RUN = $(notdir $(ECO_START))
ECO_PARASITICS = $(SIGNOFF_BUILD)/eco_start_$(ECO_START_RUN)
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_SDC_func := $(SDC_FUNC)
ECO_SDC_shift := $(SDC_SHIFT)
# The corner's Liberty as sign-off reads it: RVT, LVT and SLVT, the SRAMs'
# typical view, and the clock gate mended. An ICG cell held open by SE passes
# no rising edge in OpenSTA while a falling arc's condition disables its
# default arc, which would leave the registers behind it untimed in shift.
eco_libs = $(foreach vt,RVT LVT SLVT,$(foreach part,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(NLDM)/asap7sc7p5t_$(part).lib.gz) \
	$(ECO_PLAN)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_256x32.lib
eco_mended = $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(1)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

.PHONY: eco eco2 eco-plan eco-swap-bad

eco: $(call eco_results,eco)/6_final.odb $(call eco_results,eco)/6_final.gds

eco2: $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds


eco-plan: $(ECO_WORK)/eco_plan/port_plan.txt

# One corner and one mode a session. In round 1 the clock plan comes from SS
# in the functional mode and the other sessions apply it. Round 2 starts
# from round 1's routed database, times every endpoint within 40 ps of its
# limit, and plans its clock edits together with the port edits. It reads
# the layout as sign-off exports it, flat and with plain names: in the flow's
# database over a thousand nets under kept modules are named with escaped
# slashes, and their parasitics are not found (STA-1650), which left the
# gated branches of round 1's tables unannotated.
ECO_WINDOW := 40
# Round 2 swaps cells between threshold-voltage flavours only (ECO_ROUND 3):
# candidates on every path within ECO_SWAP_MARGIN ps of its limit, each
# timed alone at every corner and mode, then the plan as a whole
ECO_SWAP_MARGIN := 3.0
ECO2_SWAP_ARGS := --target 1.0 --floor 0.1
eco_session = ECO_ROUND=$(ECO_ROUND) ECO_REGISTER_WINDOW=$(ECO_WINDOW) ECO_CORNER=$(1) ECO_MODE=$(2) \
	ECO_ODB=$(if $(filter 1,$(ECO_ROUND)),$(ECO_START)/6_final.odb,$(ECO_PARASITICS)/layout/final.odb) ECO_SPEF=$(ECO_PARASITICS)/parasitics/$(1).spef ECO_LIBS="$(call eco_libs,$(1))" \
	ECO_SDC="$(ECO_SDC_$(2))" ECO_CLOCKS=$(if $(filter 1,$(ECO_ROUND)),$(ECO_PLAN)/clock_plan.txt,/dev/null) \
	ECO_OUT=$(ECO_PLAN)/timing_$(1)_$(2).tsv \
	openroad -exit -no_init -no_splash -log $(ECO_PLAN)/timing_$(1)_$(2).log flow/bothwell_md/eco_timing.tcl > /dev/null
eco_tables = $(foreach s,SS:func TT:func FF:func SS:shift TT:shift FF:shift,$(s)=$(ECO_PLAN)/timing_$(subst :,_,$(s)).tsv)

eco_swap_session = ECO_ROUND=$(ECO_ROUND) ECO_CORNER=$(1) ECO_MODE=$(2) ECO_SWAP_STEP=$(3) ECO_SWAPS=$(4) \
	ECO_ODB=$(ECO_PARASITICS)/layout/final.odb ECO_SPEF=$(ECO_PARASITICS)/parasitics/$(1).spef ECO_LIBS="$(call eco_libs,$(1))" \
	ECO_SDC="$(ECO_SDC_$(2))" ECO_OUT=$(ECO_PLAN)/swap_$(3)_$(1)_$(2).tsv \
	openroad -exit -no_init -no_splash -log $(ECO_PLAN)/swap_$(3)_$(1)_$(2).log flow/bothwell_md/eco_swap.tcl > /dev/null
eco_sessions := SS:func TT:func FF:func SS:shift TT:shift FF:shift
eco_swap_tables = $(foreach s,$(eco_sessions),$(s)=$(ECO_PLAN)/swap_$(1)_$(subst :,_,$(s)).tsv)

# Sessions side by side: $(1) their corner:mode pairs, and in a swap round
# $(2) the step and $(3) its list of swaps
eco_parallel = pids=""; \
	$(foreach session,$(1),$(call eco_one,$(subst :, ,$(session)),$(2),$(3)) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
eco_one = $(if $(2),$(call eco_swap_session,$(word 1,$(1)),$(word 2,$(1)),$(2),$(3)),$(call eco_session,$(word 1,$(1)),$(word 2,$(1))))

# Sign-off's parasitics of the start database, at each corner
define eco_extract
mkdir -p $(ECO_PLAN)
test "$(ECO_START)" = "$(CURDIR)/build/flow/results/asap7/bothwell_md/$(ECO_START_RUN)"
signoff run signoff/bothwell_md.toml -D run=$(ECO_START_RUN) --only parasitics -j $(ECO_CORES) --out $(ECO_PARASITICS) | tee $(ECO_PLAN)/parasitics.log
for corner in SS TT FF; do test -s $(ECO_PARASITICS)/parasitics/$$corner.spef; done
touch $(ECO_PLAN)/parasitics.done
endef

# The plan of each kind of round
define eco_plan_1
ECO_CLOCK_DECIDE=1 $(call eco_session,SS,func)
$(call eco_parallel,TT:func FF:func SS:shift TT:shift FF:shift)
$(PYTHON) flow/bothwell_md/eco_plan.py --out $(ECO_PLAN)/port_plan.txt --report $(ECO_PLAN)/port_plan_report.txt $(eco_tables)
endef

define eco_plan_2
$(call eco_parallel,$(eco_sessions))
$(PYTHON) flow/bothwell_md/eco_plan.py --out $(ECO_PLAN)/port_plan.txt --report $(ECO_PLAN)/port_plan_report.txt --clock-out $(ECO_PLAN)/clock_plan.txt --window $(ECO_WINDOW) $(ECO_ARGS) $(eco_tables)
endef

define eco_plan_3
$(call eco_parallel,$(eco_sessions))
$(PYTHON) flow/bothwell_md/eco_swap.py candidates --out $(ECO_PLAN)/swap_candidates.txt --margin $(ECO_SWAP_MARGIN) $(eco_tables)
$(call eco_parallel,$(eco_sessions),measure,$(ECO_PLAN)/swap_candidates.txt)
$(PYTHON) flow/bothwell_md/eco_swap.py choose --out $(ECO_PLAN)/swap_plan.txt --report $(ECO_PLAN)/port_plan_report.txt $(ECO_ARGS) $(call eco_swap_tables,measure)
$(call eco_parallel,$(eco_sessions),verify,$(ECO_PLAN)/swap_plan.txt)
$(PYTHON) flow/bothwell_md/eco_swap.py verify --report $(ECO_PLAN)/port_plan_report.txt $(call eco_swap_tables,verify)
echo "# A swap round has no clock edits" > $(ECO_PLAN)/clock_plan.txt
cp $(ECO_PLAN)/swap_plan.txt $(ECO_PLAN)/port_plan.txt
endef

# The edits, routed, then the flow's final report
define eco_route
mkdir -p $(ECO_RESULTS)
for kind in odb sdc spef; do cp $(ECO_START)/6_final.$$kind $(ECO_RESULTS)/eco_start.$$kind; done
ECO_CLOCK_PLAN=$(ECO_PLAN)/clock_plan.txt ECO_PORT_PLAN=$(ECO_PLAN)/port_plan.txt $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bothwell_md/eco.tcl RUN_LOG_NAME_STEM=eco
cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
$(ECO_ORFS) do-6_final.sdc
$(ECO_ORFS) do-6_report
endef

# The rules of one round: $(1) its run folder, $(2) the run it starts from,
# $(3) the kind of round (ECO_ROUND), $(4) the planner's own arguments
eco_round_files = $(addprefix $(ECO_WORK)/$(1)_plan/,parasitics.done port_plan.txt clock_plan.txt) \
	$(foreach kind,odb def v spef sdc gds,$(call eco_results,$(1))/6_final.$(kind))
define eco_round
$(call eco_round_files,$(1)): private ECO_VARIANT := $(1)
$(call eco_round_files,$(1)): private ECO_START := $(call eco_results,$(2))
$(call eco_round_files,$(1)): private ECO_ROUND := $(3)
$(call eco_round_files,$(1)): private ECO_ARGS := $(4)

$(ECO_WORK)/$(1)_plan/parasitics.done: $(call eco_results,$(2))/6_final.odb
	$$(eco_extract)

$(ECO_WORK)/$(1)_plan/liberty/%.lib: $(NLDM)/%.lib
	mkdir -p $$(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$$$1/g' $$< > $$@

$(ECO_WORK)/$(1)_plan/port_plan.txt: $(ECO_WORK)/$(1)_plan/parasitics.done \
		flow/bothwell_md/eco_session.tcl flow/bothwell_md/eco_timing.tcl flow/bothwell_md/eco_plan.py \
		flow/bothwell_md/eco_swap.tcl flow/bothwell_md/eco_swap.py $(ECO_SDC_func) $(ECO_SDC_shift) \
		$(call eco_mended,$(ECO_WORK)/$(1)_plan)
	$$(eco_plan_$(3))

$(ECO_WORK)/$(1)_plan/clock_plan.txt: $(ECO_WORK)/$(1)_plan/port_plan.txt

$(call eco_results,$(1))/6_final.odb: $(foreach kind,odb sdc spef,$(call eco_results,$(2))/6_final.$(kind)) \
		flow/bothwell_md/eco.tcl $(ECO_WORK)/$(1)_plan/port_plan.txt $(ECO_WORK)/$(1)_plan/clock_plan.txt
	$$(eco_route)

$(foreach kind,def v spef sdc,$(call eco_results,$(1))/6_final.$(kind)): $(call eco_results,$(1))/6_final.odb

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb $(call eco_results,$(1))/6_final.def
	$$(ECO_ORFS) do-gds
endef

$(eval $(call eco_round,eco,base,1,))
$(eval $(call eco_round,eco2,eco,3,$(ECO2_SWAP_ARGS)))

# The swap planner must stop on a measured table that it can't read: here a
# slack that is not a number
eco-swap-bad:
	mkdir -p $(ECO_WORK)/checks
	! $(PYTHON) flow/bothwell_md/eco_swap.py choose --out $(ECO_WORK)/checks/swap_bad_plan.txt \
		--report $(ECO_WORK)/checks/swap_bad_report.txt --target 1.0 --floor 0.3 \
		SS:func=tests/cases/eco/swap_measure_bad.tsv > $(ECO_WORK)/checks/swap_bad.log 2>&1
	grep "^eco_swap: .*can't read" $(ECO_WORK)/checks/swap_bad.log
