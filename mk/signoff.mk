# Full sign-off: both levels from a clean checkout to GDS, the signoff command
# on each, and the project's own checks

.PHONY: signoff signoff-block signoff-decisions signoff-handoff signoff-array own-checks

# The hand-off block is built through release 1.1's block and the two ECOs on
# it, and signed with the views, the array and our own checks made from it.
# The blocks that the ECOs start from were signed in their own releases, and
# signoff-block and signoff-decisions sign them again. The GDS of every run
# folder comes along, since sign-off of an earlier round reads its GDS.
signoff: signoff-handoff signoff-array views own-checks \
	$(foreach run,base eco eco2 decisions,$(call eco_results,$(run))/6_final.gds)

# Each run takes the machine but for the two threads of the own checks
SIGNOFF_CORES ?= 13
ARRAY_SIGNOFF_CORES ?= 13

BLOCK_REPORT := $(SIGNOFF_BUILD)/bothwell_md/report.json
DECISIONS_REPORT := $(SIGNOFF_BUILD)/bothwell_md_decisions/report.json
HANDOFF_REPORT := $(HANDOFF_SIGNOFF)/report.json
ARRAY_REPORT := $(SIGNOFF_BUILD)/bothwell_array/report.json
SIGNOFF_VECTORS := $(wildcard tests/cases/vectors/*)

# A failed run's report is set aside, so that the next make runs it again
report_aside = { mv -f $(1) $(1:.json=_failed.json) 2>/dev/null; exit 1; }

signoff-block: $(BLOCK_REPORT)

# The block as the ECO's second round leaves it. The same run extracts the
# parasitics of the views and exports the layout for the clock check.
$(BLOCK_REPORT): $(SIGNED)/6_final.odb $(SIGNED)/6_final.gds $(RESULTS)/1_2_yosys.v design.json $(RTL_FILES) \
		$(wildcard sim/*.sv) tb/bothwell_md_tb.sv $(SIGNOFF_VECTORS) $(sort $(SDC_FUNC) $(SDC_SHIFT)) \
		signoff/bothwell_md.toml signoff/bothwell_md.limits.toml signoff/pending
	signoff run signoff/bothwell_md.toml -D run=$(notdir $(SIGNED)) -j $(SIGNOFF_CORES) --record \
		|| $(call report_aside,$(BLOCK_REPORT))

$(foreach corner,SS TT FF,$(SIGNOFF_BUILD)/bothwell_md/parasitics/$(corner).spef) \
	$(SIGNOFF_BUILD)/bothwell_md/layout/final.odb: $(BLOCK_REPORT)

signoff-decisions: $(DECISIONS_REPORT)

# Release 1.2's block, with the DECISIONS register, on its patched copy of the
# RTL and benches
$(DECISIONS_REPORT): $(DECISIONS_RESULTS)/6_final.odb $(DECISIONS_RESULTS)/6_final.gds $(DECISIONS_RESULTS)/1_2_yosys.v \
		$(DECISIONS_SOURCE)/design.json $(SIGNED)/6_final.odb $(wildcard sim/*.sv) $(SIGNOFF_VECTORS) \
		$(sort $(SDC_FUNC) $(SDC_SHIFT)) signoff/bothwell_md_decisions.toml signoff/bothwell_md.limits.toml signoff/pending
	signoff run signoff/bothwell_md_decisions.toml -j $(SIGNOFF_CORES) --record || $(call report_aside,$(DECISIONS_REPORT))

signoff-handoff: $(HANDOFF_REPORT)

# The hand-off block, on its patched copy of the RTL and benches. The same
# run extracts the parasitics of the views and exports the layout for the
# clock and power checks.
$(HANDOFF_REPORT): $(HANDOFF)/6_final.odb $(HANDOFF)/6_final.gds $(REGPORT_RESULTS)/1_2_yosys.v \
		$(REGPORT_SOURCE)/design.json $(DECISIONS_RESULTS)/6_final.odb $(wildcard sim/*.sv) $(SIGNOFF_VECTORS) \
		$(sort $(SDC_FUNC) $(SDC_SHIFT)) $(HANDOFF_TOML) signoff/bothwell_md.limits.toml signoff/pending
	signoff run $(HANDOFF_TOML) -j $(SIGNOFF_CORES) --record || $(call report_aside,$(HANDOFF_REPORT))

$(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
	$(HANDOFF_SIGNOFF)/layout/final.odb $(HANDOFF_SIGNOFF)/activity/activity.tcl: $(HANDOFF_REPORT)

signoff-array: $(ARRAY_REPORT)

# The array on the views of the signed block. Its drc and lvs take the
# block's own from the block's run.
$(ARRAY_REPORT): $(ARRAY_FLOW_RESULTS)/6_final.odb $(ARRAY_FLOW_RESULTS)/6_final.gds $(ARRAY_NETLIST) \
		$(BLOCK_LEF) $(BLOCK_GDS) $(foreach corner,SS TT FF,$(BLOCK_VIEWS)/bothwell_md_$(corner).lib \
		$(BLOCK_VIEWS)/bothwell_md_$(corner)_arrival.tcl) $(HANDOFF_REPORT) $(REGPORT_SOURCE)/design.json $(RTL_FILES) \
		$(wildcard sim/*.sv) tb/bothwell_array_tb.sv $(SIGNOFF_VECTORS) $(wildcard constraints/bothwell_array_*.sdc) \
		signoff/bothwell_array.toml signoff/bothwell_array.limits.toml signoff/bothwell_array.bumps.toml signoff/pending
	signoff run signoff/bothwell_array.toml -j $(ARRAY_SIGNOFF_CORES) --record || $(call report_aside,$(ARRAY_REPORT))

# Checks of our own, on the signed block, its views and the array
OWN_CHECKS := netsim-scan netsim-xprop check-vt check-m7 check-util prove-staging prove-seq-reset prove-decisions prove-regport check-clock power-groups \
	check-m7-lef compare-arcs check-clock-array flat-timing

own-checks: $(OWN_CHECKS)
