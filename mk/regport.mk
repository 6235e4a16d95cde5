# Release 1.3: the register port's completion decided from registered values
# only, by an ECO on release 1.2's block (the DECISIONS ECO, run folder
# 'decisions'). The frozen RTL, benches and model stay as they are, and so do
# the patches of eco/decisions. make applies the patches of eco/regport on top
# of release 1.2's patched copy, under build/regport/source, and the ECO's
# stage works on a copy of release 1.2's database in the run folder 'regport'.

REGPORT_BUILD := $(CURDIR)/build/regport
REGPORT_SOURCE := $(REGPORT_BUILD)/source
REGPORT_PATCHES := $(sort $(wildcard eco/regport/*.patch))
REGPORT_RTL := $(addprefix $(REGPORT_SOURCE)/,$(RTL_FILES))
REGPORT_RESULTS := $(FLOW_BUILD)/results/asap7/bothwell_md/regport

.PHONY: regport-source regport-synth

regport-source: $(REGPORT_SOURCE)/design.json

# The copy is release 1.2's patched copy with these patches on top, and its
# design files name the copy. As for release 1.2, only files whose content
# changed replace theirs.
REGPORT_STAMP := $(REGPORT_BUILD)/source.stamp

$(REGPORT_STAMP): $(REGPORT_PATCHES) $(DECISIONS_STAMP)
	rm -rf $(REGPORT_BUILD)/source.new
	mkdir -p $(REGPORT_SOURCE)
	cp -r $(DECISIONS_SOURCE) $(REGPORT_BUILD)/source.new
	for patch in $(REGPORT_PATCHES); do patch -p1 -s -d $(REGPORT_BUILD)/source.new < $$patch || exit 1; done
	for design in design.json designs/bothwell_array.json; do \
	  sed -i -e 's#"build/decisions/source/#"build/regport/source/#' $(REGPORT_BUILD)/source.new/$$design || exit 1; \
	  ! grep -q '"build/decisions/' $(REGPORT_BUILD)/source.new/$$design || { echo "FAIL regport: $$design names release 1.2's copy"; exit 1; }; \
	done
	rsync -rc --delete $(REGPORT_BUILD)/source.new/ $(REGPORT_SOURCE)/
	rm -rf $(REGPORT_BUILD)/source.new
	touch $@

$(REGPORT_SOURCE)/design.json $(REGPORT_RTL): $(REGPORT_STAMP)
	@:

# Synthesis of the patched RTL with the frozen settings
REGPORT_ORFS := $(ORFS) FLOW_VARIANT=regport SDC_FILE=$(FLOW_SDC) \
	VERILOG_FILES="$(filter %.sv,$(REGPORT_RTL))"

regport-synth: $(REGPORT_RESULTS)/1_2_yosys.v

$(REGPORT_RESULTS)/1_2_yosys.v: $(REGPORT_RTL) $(FLOW_SDC) flow/bothwell_md/config.mk flow/bothwell_md/synth.tcl
	$(REGPORT_ORFS) do-yosys-canonicalize
	$(REGPORT_ORFS) do-yosys
	$(REGPORT_ORFS) do-1_synth

# The ECO on a copy of release 1.2's database, routed, then the flow's final
# report and GDS in the run folder 'regport'. Routing gets a fixed count of
# threads, since its result may depend on it.
REGPORT_CORES ?= 12
REGPORT_ORFS_ROUTE := $(ORFS_COMMAND) NUM_CORES=$(REGPORT_CORES) FLOW_VARIANT=regport

.PHONY: regport

regport: $(REGPORT_RESULTS)/6_final.odb $(REGPORT_RESULTS)/6_final.gds

$(REGPORT_RESULTS)/6_final.odb: $(foreach kind,odb sdc spef,$(DECISIONS_RESULTS)/6_final.$(kind)) \
		$(REGPORT_RESULTS)/1_2_yosys.v flow/regport/eco.tcl
	for kind in odb sdc spef; do cp $(DECISIONS_RESULTS)/6_final.$$kind $(REGPORT_RESULTS)/eco_start.$$kind; done
	REGPORT_REPORT=$(REGPORT_BUILD)/eco_cells.txt \
		$(REGPORT_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/regport/eco.tcl RUN_LOG_NAME_STEM=regport_eco
	cp $(REGPORT_RESULTS)/6_1_fill.sdc $(REGPORT_RESULTS)/5_route.sdc
	$(REGPORT_ORFS_ROUTE) do-6_final.sdc
	$(REGPORT_ORFS_ROUTE) do-6_report

$(foreach kind,def v spef sdc,$(REGPORT_RESULTS)/6_final.$(kind)) $(REGPORT_BUILD)/eco_cells.txt: $(REGPORT_RESULTS)/6_final.odb

$(REGPORT_RESULTS)/6_final.gds: $(REGPORT_RESULTS)/6_final.odb $(REGPORT_RESULTS)/6_final.def
	$(REGPORT_ORFS_ROUTE) do-gds
