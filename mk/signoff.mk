# Full sign-off: both levels from a clean checkout to GDS, the signoff command
# on each, and the project's own checks

SIGNOFF_CORES ?= 8
SIGNED := $(ECO4_RESULTS)
VIEWS_RESULTS ?= $(SIGNED)

.PHONY: signoff signoff-block signoff-array own-checks

signoff: signoff-block signoff-array own-checks

# The block is signed as the ECO's fourth round leaves it
signoff-block: eco4
	signoff run signoff/bothwell_md.toml -D run=eco4 -j $(SIGNOFF_CORES) --record

# The array is built on the stripe's views of the signed block
signoff-array: signoff-block views array
	signoff run signoff/bothwell_array.toml -j $(SIGNOFF_CORES) --record

# The array's clock check and flat timing read the array and the views
own-checks: signoff-block views array
	$(MAKE) --no-print-directory checks check-clock-array flat-timing compare-arcs netsim-scan netsim-xprop prove-staging prove-seq-reset \
		VIEWS_RESULTS=$(SIGNED) VT_ODB=$(SIGNED)/6_final.odb \
		M7_ODB=$(SIGNED)/6_final.odb NETSIM_NETLIST=$(SIGNED)/6_final.v
