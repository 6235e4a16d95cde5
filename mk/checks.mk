# Own physical checks of bothwell_md and bothwell_array that signoff does not measure

CHECKS_BUILD := $(CURDIR)/build/checks
CHECK_CASES := tests/cases/checks
OPENROAD_PYTHON := openroad -python -exit -no_splash -threads 2
OPENROAD_CLOCK := openroad -no_init -no_splash -threads 2 -exit checks/clock_tree.tcl

.PHONY: check-clock check-clock-array check-vt check-m7 check-m7-lef check-util \
	check-clock-bad check-clock-names-bad check-clock-spread-bad check-vt-bad check-m7-bad check-util-bad checks checks-bad

# Clock insertion delay and skew of clk from its port, at SS. The block is
# held to 350 ps of insertion and 75 ps of skew and aims at 300 ps and 60 ps.
# Four identical instances whose clock pins lie within 5 ps of each other
# then keep the array's skew over all their registers within 80 ps; the
# array's own insertion from its port is reported only.
CLOCK_ODB ?= $(HANDOFF_SIGNOFF)/layout/final.odb
CLOCK_SPEF ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
CLOCK_FIGURES := $(CHECKS_BUILD)/clock_bothwell_md.txt
CLOCK_BLOCK_LIMITS := CLOCK_MAX_INSERTION=350 CLOCK_MAX_SKEW=75 CLOCK_AIM_INSERTION=300 CLOCK_AIM_SKEW=60
CLOCK_ARRAY_LIMITS := CLOCK_MAX_INSERTION= CLOCK_MAX_SKEW=80 CLOCK_MAX_SPREAD=5 CLOCK_AIM_INSERTION= CLOCK_AIM_SKEW=

# The parasitics must name only what the database holds: a net that they
# miss is timed without wires. Sign-off's layout export goes with its SPEF.
clock_names = if grep -q "STA-1648\|STA-1650" $(1); then \
	grep -m3 "STA-1648\|STA-1650" $(1); echo "FAIL clock: the parasitics name nets or pins missing from the database"; exit 1; fi

check-clock: $(CLOCK_ODB) $(CLOCK_SPEF)
	mkdir -p $(CHECKS_BUILD)
	CLOCK_DB=$(CLOCK_ODB) CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_SDC=constraints/bothwell_md_clocks_func.sdc \
	CLOCK_LIBS= CLOCK_BLOCK_FIGURES= CLOCK_FIGURES=$(CLOCK_FIGURES) $(CLOCK_BLOCK_LIMITS) $(OPENROAD_CLOCK) \
	> $(CHECKS_BUILD)/clock.log 2>&1; status=$$?; grep -v "^\[" $(CHECKS_BUILD)/clock.log; \
	$(call clock_names,$(CHECKS_BUILD)/clock.log); exit $$status

# The instances' own sinks come from the figures of check-clock, and their
# clock pins are timed through the block's slow view from mk/array.mk.
CLOCK_ARRAY_ODB ?= $(ARRAY_FLOW_RESULTS)/6_final.odb
CLOCK_ARRAY_SPEF ?=
CLOCK_ARRAY_LIBS ?= $(BLOCK_LIB_SLOW)

check-clock-array: check-clock $(CLOCK_ARRAY_ODB) $(CLOCK_ARRAY_LIBS)
	test -s $(CLOCK_FIGURES) || { echo "FAIL clock: no $(CLOCK_FIGURES), make check-clock first"; exit 1; }
	CLOCK_DB=$(CLOCK_ARRAY_ODB) CLOCK_SPEF="$(CLOCK_ARRAY_SPEF)" CLOCK_SDC=constraints/bothwell_array_clocks_func.sdc \
	CLOCK_LIBS="$(CLOCK_ARRAY_LIBS)" CLOCK_BLOCK_FIGURES=$(CLOCK_FIGURES) CLOCK_FIGURES= $(CLOCK_ARRAY_LIMITS) \
	$(OPENROAD_CLOCK)

# Ten buffers in front of one of two flops give about 190 ps of skew
check-clock-bad:
	mkdir -p $(CHECKS_BUILD)
	! CLOCK_DB=$(CHECK_CASES)/clock_skewed.def CLOCK_SPEF= CLOCK_SDC=$(CHECK_CASES)/clock_skewed.sdc \
	CLOCK_LIBS= CLOCK_BLOCK_FIGURES= CLOCK_FIGURES= $(CLOCK_BLOCK_LIMITS) $(OPENROAD_CLOCK) \
	> $(CHECKS_BUILD)/clock_bad.log 2>&1
	grep -A1 "^skew" $(CHECKS_BUILD)/clock_bad.log
	grep "^FAIL clock: skew over the limit" $(CHECKS_BUILD)/clock_bad.log

# Parasitics of a net that the layout lacks
check-clock-names-bad:
	mkdir -p $(CHECKS_BUILD)
	! ( CLOCK_DB=$(CHECK_CASES)/clock_skewed.def CLOCK_SPEF=$(CHECK_CASES)/clock_unknown_net.spef \
	CLOCK_SDC=$(CHECK_CASES)/clock_skewed.sdc CLOCK_LIBS= CLOCK_BLOCK_FIGURES= CLOCK_FIGURES= $(CLOCK_ARRAY_LIMITS) \
	$(OPENROAD_CLOCK) > $(CHECKS_BUILD)/clock_names_bad.log 2>&1; $(call clock_names,$(CHECKS_BUILD)/clock_names_bad.log) )

# Two macros stand in for hardened blocks whose own sinks spread over 20 ps.
# One more buffer in front of the south one puts their clock pins about
# 25 ps apart, while the skew over all sinks stays within 80 ps.
check-clock-spread-bad:
	mkdir -p $(CHECKS_BUILD)
	! CLOCK_DB=$(CHECK_CASES)/clock_spread.def CLOCK_SPEF= CLOCK_SDC=$(CHECK_CASES)/clock_skewed.sdc \
	CLOCK_LIBS= CLOCK_BLOCK_FIGURES=$(CHECK_CASES)/clock_spread_block.txt CLOCK_FIGURES= $(CLOCK_ARRAY_LIMITS) \
	$(OPENROAD_CLOCK) > $(CHECKS_BUILD)/clock_spread_bad.log 2>&1
	grep "pin spread\|^skew" $(CHECKS_BUILD)/clock_spread_bad.log
	grep "^FAIL clock: pin spread over the limit" $(CHECKS_BUILD)/clock_spread_bad.log

# SLVT share of the standard cells, at most 35%
VT_ODB ?= $(HANDOFF)/6_final.odb

check-vt: $(VT_ODB)
	$(OPENROAD_PYTHON) checks/vt_share.py $(VT_ODB) --limit 35

# Two of the five counted cells are SLVT
check-vt-bad:
	mkdir -p $(CHECKS_BUILD)
	! $(OPENROAD_PYTHON) checks/vt_share.py $(CHECK_CASES)/vt_heavy.def --limit 35 > $(CHECKS_BUILD)/vt_bad.log 2>&1
	grep "^FAIL vt: SLVT" $(CHECKS_BUILD)/vt_bad.log

# Every third M7 track open, in the routed block and in its abstract. The bad
# cases hold a wire, a pin and an obstruction on reserved tracks, and a grid
# shifted by half a pitch.
M7_ODB ?= $(HANDOFF)/6_final.odb
M7_LEF ?= $(CURDIR)/build/views/bothwell_md/bothwell_md.lef

check-m7: $(M7_ODB)
	$(OPENROAD_PYTHON) checks/m7_reservation.py $(M7_ODB)

check-m7-lef: $(M7_LEF)
	$(OPENROAD_PYTHON) checks/m7_reservation.py $(M7_LEF)

check-m7-bad:
	mkdir -p $(CHECKS_BUILD)
	! $(OPENROAD_PYTHON) checks/m7_reservation.py $(CHECK_CASES)/m7_on_reserved.def > $(CHECKS_BUILD)/m7_bad.log 2>&1
	grep "^FAIL m7: [0-9]* overlaps" $(CHECKS_BUILD)/m7_bad.log
	! $(OPENROAD_PYTHON) checks/m7_reservation.py $(CHECK_CASES)/m7_reserved_obs.lef > $(CHECKS_BUILD)/m7_lef_bad.log 2>&1
	grep "^FAIL m7: [0-9]* overlaps" $(CHECKS_BUILD)/m7_lef_bad.log
	! $(OPENROAD_PYTHON) checks/m7_reservation.py $(CHECK_CASES)/m7_grid_shifted.def > $(CHECKS_BUILD)/m7_grid_bad.log 2>&1
	grep "^FAIL m7: M7 tracks" $(CHECKS_BUILD)/m7_grid_bad.log

# Utilization of the placed block
UTIL_ODB ?= $(RESULTS)/3_place.odb

check-util: $(UTIL_ODB)
	$(OPENROAD_PYTHON) checks/utilization.py $(UTIL_ODB) --limit 70

# Three flops and a tap fill 77% of a two-row core
check-util-bad:
	mkdir -p $(CHECKS_BUILD)
	! $(OPENROAD_PYTHON) checks/utilization.py $(CHECK_CASES)/util_dense.def --limit 70 > $(CHECKS_BUILD)/util_bad.log 2>&1
	grep "^FAIL utilization" $(CHECKS_BUILD)/util_bad.log

checks: check-clock check-vt check-m7 check-m7-lef check-util

checks-bad: check-clock-bad check-clock-names-bad check-clock-spread-bad check-vt-bad check-m7-bad check-util-bad
