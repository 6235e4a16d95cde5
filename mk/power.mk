# Power of bothwell_md by group at TT, on sign-off's workload activity

POWER_BUILD := $(CURDIR)/build/checks
POWER_CASES := tests/cases/power

# Sign-off's layout export, TT parasitics and workload activity, and its
# report of the same run beside them
POWER_SIGNOFF ?= $(HANDOFF_SIGNOFF)
POWER_ODB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REPORT ?= $(abspath $(dir $(POWER_ODB))../report.json)

# The total must lie within 1% of sign-off's. The 800 SRAM read-data nets
# are the only ones that the timer leaves without activity (0.9% of the nets).
POWER_SETTINGS = POWER_REPORT=$(POWER_REPORT) POWER_LIMITS=signoff/bothwell_md.limits.toml \
	POWER_SDC="$(SDC_FUNC)" POWER_TOLERANCE=1 POWER_MAX_UNANNOTATED=2
OPENROAD_POWER := timeout 1800 openroad -no_init -no_splash -threads 4 -exit checks/power_groups.tcl

.PHONY: power-groups power-groups-bad

power-groups: $(POWER_ODB) $(POWER_SPEF)
	mkdir -p $(POWER_BUILD)
	rm -f $(POWER_BUILD)/power_groups.txt
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	POWER_OUT=$(POWER_BUILD)/power_groups.txt $(POWER_SETTINGS) $(OPENROAD_POWER) \
	> $(POWER_BUILD)/power_groups.log 2>&1; status=$$?; cat $(POWER_BUILD)/power_groups.log; exit $$status

# Activity written with / between instances and pins matches only the ports,
# and an entry without its duty stops the check before the layout is read
power-groups-bad:
	mkdir -p $(POWER_BUILD)
	! POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_CASES)/activity_divider.tcl \
	POWER_OUT=$(POWER_BUILD)/power_groups_bad.txt $(POWER_SETTINGS) $(OPENROAD_POWER) \
	> $(POWER_BUILD)/power_groups_bad.log 2>&1
	grep "^FAIL power: .* nets get no workload activity" $(POWER_BUILD)/power_groups_bad.log
	! POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_CASES)/activity_unparsed.tcl \
	POWER_OUT=$(POWER_BUILD)/power_groups_unparsed.txt $(POWER_SETTINGS) $(OPENROAD_POWER) \
	> $(POWER_BUILD)/power_groups_unparsed.log 2>&1
	grep "^FAIL power: .* line 4 unparsed" $(POWER_BUILD)/power_groups_unparsed.log
