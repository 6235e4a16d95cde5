# Full sign-off: both levels from a clean checkout to GDS, the signoff command
# on each, and the project's own checks

SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-block signoff-array own-checks

signoff: signoff-block signoff-array own-checks

# The block is signed off on the ECO run
signoff-block: eco
	signoff run signoff/bothwell_md.toml -D run=eco -j $(SIGNOFF_CORES) --record

signoff-array: views array
	signoff run signoff/bothwell_array.toml -j $(SIGNOFF_CORES) --record

own-checks: checks netsim-scan netsim-xprop check-clock-array flat-timing compare-arcs
