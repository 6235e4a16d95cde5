# Release 1.2: the DECISIONS register, added by an ECO to release 1.1's signed
# block (the ECO's second round, eco2). The frozen RTL, benches and model stay
# as they are. make copies them under build/decisions/source and applies the
# patches of eco/decisions there, and the ECO's stage works on a copy of the
# signed database in the run folder 'decisions'.

DECISIONS_BUILD := $(CURDIR)/build/decisions
DECISIONS_SOURCE := $(DECISIONS_BUILD)/source
DECISIONS_PATCHES := $(sort $(wildcard eco/decisions/*.patch))
DECISIONS_COPIED := $(RTL_FILES) tb/bothwell_md_tb.sv tb/bothwell_array_tb.sv design.json designs/bothwell_array.json \
	$(wildcard model/*.py)
DECISIONS_RTL := $(addprefix $(DECISIONS_SOURCE)/,$(RTL_FILES))
DECISIONS_RESULTS := $(FLOW_BUILD)/results/asap7/bothwell_md/decisions
DECISIONS_REPORTS := $(FLOW_BUILD)/reports/asap7/bothwell_md/decisions
DECISIONS_LOGS := $(FLOW_BUILD)/logs/asap7/bothwell_md/decisions

.PHONY: decisions-source decisions-synth

decisions-source: $(DECISIONS_SOURCE)/design.json

# The copy, patched. The design files name the copy's sources from the
# project's root, as signoff reads them; the vectors are the frozen ones. The
# copy is made afresh beside the old one, and only files whose content
# changed replace theirs, so that their dates tell make what to redo.
DECISIONS_STAMP := $(DECISIONS_BUILD)/source.stamp

$(DECISIONS_STAMP): $(DECISIONS_PATCHES) $(DECISIONS_COPIED)
	rm -rf $(DECISIONS_BUILD)/source.new
	mkdir -p $(DECISIONS_BUILD)/source.new $(DECISIONS_SOURCE)
	cp --parents $(DECISIONS_COPIED) $(DECISIONS_BUILD)/source.new
	for patch in $(DECISIONS_PATCHES); do patch -p1 -s -d $(DECISIONS_BUILD)/source.new < $$patch || exit 1; done
	for design in design.json designs/bothwell_array.json; do \
	  sed -i -e 's#"\(rtl\|tb\|model\)/#"build/decisions/source/\1/#' $(DECISIONS_BUILD)/source.new/$$design || exit 1; \
	  ! grep -q '"\(rtl\|tb\|model\)/' $(DECISIONS_BUILD)/source.new/$$design || { echo "FAIL decisions: $$design names the frozen sources"; exit 1; }; \
	done
	rsync -rc --delete $(DECISIONS_BUILD)/source.new/ $(DECISIONS_SOURCE)/
	rm -rf $(DECISIONS_BUILD)/source.new
	touch $@

$(DECISIONS_SOURCE)/design.json $(DECISIONS_RTL): $(DECISIONS_STAMP)
	@:

# Synthesis of the patched RTL with the frozen settings
DECISIONS_ORFS := $(ORFS) FLOW_VARIANT=decisions SDC_FILE=$(FLOW_SDC) \
	VERILOG_FILES="$(filter %.sv,$(DECISIONS_RTL))"

decisions-synth: $(DECISIONS_RESULTS)/1_2_yosys.v

$(DECISIONS_RESULTS)/1_2_yosys.v: $(DECISIONS_RTL) $(FLOW_SDC) flow/bothwell_md/config.mk flow/bothwell_md/synth.tcl
	$(DECISIONS_ORFS) do-yosys-canonicalize
	$(DECISIONS_ORFS) do-yosys
	$(DECISIONS_ORFS) do-1_synth

# The plan: both syntheses flattened, the endpoints whose logic changed, and
# the cones to copy (flow/decisions/cones.py)
DECISIONS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DECISIONS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach part,AO OA SIMPLE INVBUF SEQ,$(wildcard $(DECISIONS_NLDM)/asap7sc7p5t_$(part)_$(vt)_SS_*.lib*))) \
	$(DECISIONS_NLDM)/fakeram_256x128.lib $(DECISIONS_NLDM)/fakeram7_256x32.lib
DECISIONS_PLAN := $(DECISIONS_BUILD)/plan.txt

.PHONY: decisions-plan decisions

$(DECISIONS_BUILD)/frozen.json: $(RESULTS)/1_2_yosys.v flow/decisions/flatten.tcl
$(DECISIONS_BUILD)/patched.json: $(DECISIONS_RESULTS)/1_2_yosys.v flow/decisions/flatten.tcl
$(DECISIONS_BUILD)/frozen.json $(DECISIONS_BUILD)/patched.json:
	mkdir -p $(@D)
	FLATTEN_LIBS="$(DECISIONS_LIBS)" FLATTEN_NETLIST=$< FLATTEN_JSON=$@ yosys -q -l $(@:.json=.log) -c flow/decisions/flatten.tcl

decisions-plan: $(DECISIONS_PLAN)

$(DECISIONS_PLAN): $(DECISIONS_BUILD)/frozen.json $(DECISIONS_BUILD)/patched.json $(SIGNED)/6_final.v flow/decisions/cones.py
	$(PYTHON) flow/decisions/cones.py --old $(DECISIONS_BUILD)/frozen.json --new $(DECISIONS_BUILD)/patched.json \
		--database $(SIGNED)/6_final.v --plan $@.part --report $(DECISIONS_BUILD)/resynthesis.txt \
		--liberty $(filter %.gz,$(DECISIONS_LIBS))
	mv $@.part $@

# The ECO on a copy of the signed database, routed, then the flow's final
# report and GDS in the run folder 'decisions'. Routing gets a fixed count of
# threads, since its result may depend on it.
DECISIONS_CORES ?= 12
# A frozen net whose new loads lie farther than this (um) from its own pins
# drives them through a buffer of their own
DECISIONS_ISOLATION := DECISIONS_ISOLATION_BUFFER=BUFx2_ASAP7_75t_L DECISIONS_ISOLATION_DISTANCE=5
DECISIONS_ORFS_ROUTE := $(ORFS_COMMAND) NUM_CORES=$(DECISIONS_CORES) FLOW_VARIANT=decisions

decisions: $(DECISIONS_RESULTS)/6_final.odb $(DECISIONS_RESULTS)/6_final.gds

$(DECISIONS_RESULTS)/6_final.odb: $(foreach kind,odb sdc spef,$(SIGNED)/6_final.$(kind)) $(DECISIONS_PLAN) flow/decisions/eco.tcl
	for kind in odb sdc spef; do cp $(SIGNED)/6_final.$$kind $(DECISIONS_RESULTS)/eco_start.$$kind; done
	DECISIONS_PLAN=$(DECISIONS_PLAN) DECISIONS_REPORT=$(DECISIONS_BUILD)/eco_cells.txt $(DECISIONS_ISOLATION) \
		$(DECISIONS_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/decisions/eco.tcl RUN_LOG_NAME_STEM=decisions_eco
	cp $(DECISIONS_RESULTS)/6_1_fill.sdc $(DECISIONS_RESULTS)/5_route.sdc
	$(DECISIONS_ORFS_ROUTE) do-6_final.sdc
	$(DECISIONS_ORFS_ROUTE) do-6_report

$(foreach kind,def v spef sdc,$(DECISIONS_RESULTS)/6_final.$(kind)): $(DECISIONS_RESULTS)/6_final.odb

$(DECISIONS_RESULTS)/6_final.gds: $(DECISIONS_RESULTS)/6_final.odb $(DECISIONS_RESULTS)/6_final.def
	$(DECISIONS_ORFS_ROUTE) do-gds

# The ECO's cells on the routed block of release 1.2, from the list that the
# ECO writes
.PHONY: decisions-image

$(DECISIONS_BUILD)/eco_cells.txt: $(DECISIONS_RESULTS)/6_final.odb

decisions-image: $(DECISIONS_RESULTS)/6_final.odb $(DECISIONS_BUILD)/eco_cells.txt $(RESULTS)/2_floorplan.sdc
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_CMD="openroad -gui -exit -no_init -threads 8" RUN_SCRIPT=$(CURDIR)/flow/decisions/eco_image.tcl \
		IMAGE_ODB=../decisions/6_final.odb IMAGE_CELLS=$(DECISIONS_BUILD)/eco_cells.txt IMAGE_FILE=$(DECISIONS_IMAGE_FILE) \
		RUN_LOG_NAME_STEM=decisions_image
