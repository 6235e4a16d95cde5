# Hand-off views of bothwell_md, flat timing of bothwell_array, and the views
# against flat timing

VIEWS_BUILD := $(CURDIR)/build/views
VIEWS := $(VIEWS_BUILD)/bothwell_md
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEWS_RESULTS ?= $(HANDOFF)
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Two threads a session; the three corners run side by side
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
VIEWS_STA := sta -no_init -no_splash -threads 2 -exit
# Log of a session, with its tail shown when it fails
VIEWS_LOG = > $(1) 2>&1 || { tail -n 30 $(1); echo "FAIL: see $(1)"; exit 1; }

BLOCK_TOML := $(HANDOFF_TOML)
ARRAY_TOML := signoff/bothwell_array.toml
BLOCK_SDC_FILES := $(wildcard constraints/bothwell_md_*.sdc)
ARRAY_SDC_FILES := $(wildcard constraints/bothwell_array_*.sdc)
MODE_SDC := $(PYTHON) flow/views/mode_sdc.py

# The views are written from the functional constraints without port drivers
VIEWS_SDC := $(VIEWS_WORK)/bothwell_md_views_func.sdc
VIEWS_SDC_SWAP := --replace constraints/bothwell_md_electrical.sdc=constraints/bothwell_md_views.sdc

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bothwell_md_$(corner).lib)
VIEWS_ARRIVALS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bothwell_md_$(corner)_arrival.tcl)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bothwell_md_$(corner).spef)
VIEWS_MODE_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/bothwell_md_$(mode).sdc)
VIEWS_ABSTRACT := $(VIEWS)/bothwell_md.lef $(VIEWS)/bothwell_md.v $(VIEWS)/bothwell_md_pg.v
PIN_ORDER_TABLE ?= $(VIEWS)/bothwell_md_pins.csv

# Every third M7 track of the block's grid stays open for the array
VIEWS_TRACKS := $(PYTHON) flow/views/check_lef_tracks.py --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--macro bothwell_md --layer M7 --origin 0.016 --pitch 0.064 --every 3

.PHONY: views views-lef-bad pin-order pin-order-bad flat-timing flat-timing-bad compare-arcs compare-arcs-bad clean-views

views: $(VIEWS)/sources.txt

$(VIEWS)/sources.txt: $(VIEWS_ABSTRACT) $(VIEWS_LIBS) $(VIEWS_ARRIVALS) $(VIEWS_SPEFS) $(VIEWS_MODE_SDCS) \
		$(VIEWS)/bothwell_md.gds $(PIN_ORDER_TABLE)
	cat $(VIEWS_WORK)/*.source > $@
	cat $@

# Constraints by mode, as the sign-off configuration lists them
$(VIEWS)/bothwell_md_%.sdc: $(BLOCK_TOML) $(BLOCK_SDC_FILES) flow/views/mode_sdc.py
	$(MODE_SDC) $(BLOCK_TOML) $* --out $@

$(VIEWS_SDC): $(BLOCK_TOML) $(BLOCK_SDC_FILES) flow/views/mode_sdc.py
	$(MODE_SDC) $(BLOCK_TOML) func $(VIEWS_SDC_SWAP) --out $@

# Abstract and netlists; the LEF is kept only when the reserved tracks are open
$(VIEWS)/bothwell_md.lef: $(VIEWS_ODB) flow/views/write_abstract.tcl flow/views/corner_libs.tcl \
		flow/views/abstract_lef.py flow/views/check_lef_tracks.py
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RAW_LEF=$(VIEWS_WORK)/bothwell_md_raw.lef VIEWS_VERILOG=$(VIEWS)/bothwell_md.v \
		VIEWS_PG_VERILOG=$(VIEWS)/bothwell_md_pg.v $(VIEWS_OPENROAD) flow/views/write_abstract.tcl \
		$(call VIEWS_LOG,$(VIEWS_WORK)/abstract.log)
	$(PYTHON) flow/views/abstract_lef.py $(VIEWS_WORK)/bothwell_md_raw.lef $(VIEWS_WORK)/bothwell_md.lef \
		--macro bothwell_md --exact M7 --exact M8
	$(VIEWS_TRACKS) $(VIEWS_WORK)/bothwell_md.lef > $(VIEWS_WORK)/tracks.txt 2>&1 || { cat $(VIEWS_WORK)/tracks.txt; exit 1; }
	cat $(VIEWS_WORK)/tracks.txt
	mv $(VIEWS_WORK)/bothwell_md.lef $(VIEWS)/bothwell_md.lef
	{ echo "database: $$(ls -l --time-style=+%F.%T $(VIEWS_ODB) | awk '{print $$6, $$7}') md5 $$(md5sum < $(VIEWS_ODB) | cut -c1-12)"; \
	  echo "abstract LEF, netlists: from the database; $$(tail -n 2 $(VIEWS_WORK)/tracks.txt | head -n 1)"; } \
		> $(VIEWS_WORK)/1_abstract.source

$(VIEWS)/bothwell_md.v $(VIEWS)/bothwell_md_pg.v: $(VIEWS)/bothwell_md.lef

# The checker must find a reserved track closed in a bad abstract
views-lef-bad:
	! $(VIEWS_TRACKS) tests/cases/views/reserved_track_closed.lef

# Pin order: every pin's side, layer, centre and interface from the database,
# with the table kept only when the abstract agrees pin by pin
PIN_ORDER_LEF ?= $(VIEWS)/bothwell_md.lef
PIN_ORDER_BAD ?= $(VIEWS_WORK)/pin_order_bad
PIN_ORDER = openroad -python -exit -no_splash -threads 2 flow/views/pin_order.py $(VIEWS_ODB)
PIN_ORDER_EDIT = $(PYTHON) tests/cases/views/edit_lef.py $(PIN_ORDER_LEF)

pin-order: $(PIN_ORDER_TABLE)

$(PIN_ORDER_TABLE): $(PIN_ORDER_LEF) $(VIEWS_ODB) flow/views/pin_order.py
	mkdir -p $(@D)
	$(PIN_ORDER) --lef $(PIN_ORDER_LEF) --out $@ || { rm -f $@; exit 1; }

# The check must fail on an abstract with a feed-out pin moved one reserved
# track east, a pin missing, a pin on the wrong layer, and a pin drawn as a
# polygon, which it does not read
pin-order-bad: $(PIN_ORDER_LEF) $(VIEWS_ODB)
	mkdir -p $(PIN_ORDER_BAD)
	$(PIN_ORDER_EDIT) $(PIN_ORDER_BAD)/moved.lef --pin "fdo_data[100]" --move 0.192 0
	! $(PIN_ORDER) --lef $(PIN_ORDER_BAD)/moved.lef --out $(PIN_ORDER_BAD)/moved.csv > $(PIN_ORDER_BAD)/moved.log 2>&1
	grep "^FAIL pin order: fdo_data\[100\]: shape at" $(PIN_ORDER_BAD)/moved.log
	grep "^FAIL pin order: LEF: fdi_data\[100\] at x" $(PIN_ORDER_BAD)/moved.log
	$(PIN_ORDER_EDIT) $(PIN_ORDER_BAD)/missing.lef --pin cand_valid --drop
	! $(PIN_ORDER) --lef $(PIN_ORDER_BAD)/missing.lef --out $(PIN_ORDER_BAD)/missing.csv > $(PIN_ORDER_BAD)/missing.log 2>&1
	grep "^FAIL pin order: cand_valid: in the database, missing from the LEF" $(PIN_ORDER_BAD)/missing.log
	$(PIN_ORDER_EDIT) $(PIN_ORDER_BAD)/layer.lef --pin "dec_cost[0]" --layer M2
	! $(PIN_ORDER) --lef $(PIN_ORDER_BAD)/layer.lef --out $(PIN_ORDER_BAD)/layer.csv > $(PIN_ORDER_BAD)/layer.log 2>&1
	grep "^FAIL pin order: dec_cost\[0\]: layer M[46] in the database, M2 in the LEF" $(PIN_ORDER_BAD)/layer.log
	$(PIN_ORDER_EDIT) $(PIN_ORDER_BAD)/polygon.lef --pin reg_req --polygon
	! $(PIN_ORDER) --lef $(PIN_ORDER_BAD)/polygon.lef --out $(PIN_ORDER_BAD)/polygon.csv > $(PIN_ORDER_BAD)/polygon.log 2>&1
	grep "^FAIL pin order: polygon.lef line [0-9]* not parsed: POLYGON" $(PIN_ORDER_BAD)/polygon.log

# Parasitics: sign-off's extraction of the handed-off block, from its sign-off
# run (mk/signoff.mk). For views of another run, VIEWS_SPEF_FROM=flow takes
# that run's own SPEF and VIEWS_SPEF_FROM=extract an extraction of ours; the
# views' SPEF must be removed first, since make sees no change of source.
# ASAP7 has one set of extraction rules, so the corners share it.
VIEWS_SPEF_FROM ?= signoff
SIGNOFF_PARASITICS ?= $(HANDOFF_SIGNOFF)/parasitics
views_spef_signoff = $(SIGNOFF_PARASITICS)/$(1).spef
views_spef_flow = $(VIEWS_RESULTS)/6_final.spef
views_spef_extract = $(VIEWS_WORK)/extracted.spef
views_spef = $(or $(views_spef_$(VIEWS_SPEF_FROM)),$(error VIEWS_SPEF_FROM is signoff, flow or extract))
# The run that writes each source, which make -n needs to see a change through
VIEWS_SPEF_RUN := $(if $(filter signoff,$(VIEWS_SPEF_FROM)),$(HANDOFF_REPORT),$(VIEWS_ODB))

$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS)/bothwell_md_$(corner).spef: $(call views_spef,$(corner)) $(VIEWS_SPEF_RUN)))
$(VIEWS_SPEFS):
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $< $@
	echo "$(notdir $@): $<" > $(VIEWS_WORK)/2_spef_$(patsubst bothwell_md_%.spef,%,$(notdir $@)).source

$(VIEWS_WORK)/extracted.spef: $(VIEWS_ODB) flow/views/extract.tcl flow/views/corner_libs.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF_OUT=$@ $(VIEWS_OPENROAD) flow/views/extract.tcl $(call VIEWS_LOG,$(VIEWS_WORK)/extract.log)

# Liberty, one corner a session: with several loaded, every view would get
# the slow corner's clock-to-output. The same session writes the mean clock
# arrival at the registers, bothwell_md_CORNER_arrival.tcl, and measures the
# derated checks and the early clock-to-output that write_timing_model leaves
# out, which boundary_liberty.py adds to its view.
$(VIEWS)/bothwell_md_%.lib: $(VIEWS)/bothwell_md_%.spef $(VIEWS_SDC) $(VIEWS_ODB) \
		flow/views/write_liberty.tcl flow/views/corner_libs.tcl flow/views/annotation.tcl flow/views/boundary_liberty.py
	mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$< VIEWS_LIB=$(VIEWS_WORK)/bothwell_md_$*_model.lib \
		VIEWS_ARRIVAL=$(VIEWS)/bothwell_md_$*_arrival.tcl \
		VIEWS_BOUNDARY=$(VIEWS_WORK)/bothwell_md_$*_boundary.txt \
		$(VIEWS_OPENROAD) flow/views/write_liberty.tcl $(call VIEWS_LOG,$(VIEWS_WORK)/liberty_$*.log)
	cat $(VIEWS)/bothwell_md_$*_arrival.tcl
	$(PYTHON) flow/views/boundary_liberty.py $(VIEWS_WORK)/bothwell_md_$*_model.lib $(VIEWS_WORK)/bothwell_md_$*_boundary.txt \
		--out $@.part
	mv $@.part $@
	echo "bothwell_md_$*.lib: write_timing_model at $*, with derated checks and early clock-to-output measured beside it, $(notdir $(VIEWS_SDC)), $(notdir $<)" \
		> $(VIEWS_WORK)/3_liberty_$*.source

$(VIEWS_ARRIVALS): $(VIEWS)/bothwell_md_%_arrival.tcl: $(VIEWS)/bothwell_md_%.lib

$(VIEWS)/bothwell_md.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $< $@
	echo "bothwell_md.gds: copy of $<" > $(VIEWS_WORK)/4_gds.source

# Flat timing of the array: its routed netlist and SPEF with every
# instance's routed netlist and SPEF, at each mode and corner. Before the
# array is laid out, FLAT_ARRAY=synthesized times a synthesis of our own
# with the instances as black boxes and no wires between them.
FLAT_BUILD := $(VIEWS_BUILD)/flat
FLAT_ARRAY ?= routed
ifeq ($(FLAT_ARRAY),synthesized)
FLAT_ARRAY_VERILOG := $(FLAT_BUILD)/bothwell_array.v
FLAT_ARRAY_SPEF :=
FLAT_ARRAY_RUN :=
else
FLAT_ARRAY_VERILOG := $(ARRAY_FLOW_RESULTS)/6_final.v
FLAT_ARRAY_SPEF := $(ARRAY_FLOW_RESULTS)/6_final.spef
FLAT_ARRAY_RUN := $(ARRAY_FLOW_RESULTS)/6_final.odb
endif
FLAT_INSTANCES := u_stripe0 u_stripe1 u_stripe2 u_stripe3
FLAT_RESULTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).txt))
FLAT_ENV = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_BLOCK_VERILOG=$(VIEWS)/bothwell_md.v FLAT_ARRAY_VERILOG=$(FLAT_ARRAY_VERILOG) \
	FLAT_ARRAY_SPEF="$(FLAT_ARRAY_SPEF)" FLAT_BLOCK_SDC=constraints/bothwell_md_crossings.sdc \
	FLAT_SDC="$$($(MODE_SDC) $(ARRAY_TOML) $(1) --list --out -)"

$(FLAT_BUILD)/bothwell_array.v: $(RTL_FILES) flow/bothwell_array/synth.tcl
	mkdir -p $(FLAT_BUILD)
	ARRAY_BUILD=$(FLAT_BUILD) yosys -q -l $(FLAT_BUILD)/synth.log -c flow/bothwell_array/synth.tcl

# The databases stand for the netlists and SPEF written beside them, so that
# make -n sees a change through
$(FLAT_BUILD)/%.txt: $(FLAT_ARRAY_RUN) $(FLAT_ARRAY_VERILOG) $(FLAT_ARRAY_SPEF) $(VIEWS)/bothwell_md.lef $(VIEWS)/bothwell_md.v $(VIEWS_SPEFS) $(ARRAY_SDC_FILES) \
		constraints/bothwell_md_crossings.sdc checks/flat_timing.tcl flow/views/annotation.tcl flow/views/sdc_statements.tcl
	mkdir -p $(FLAT_BUILD)
	$(call FLAT_ENV,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
		FLAT_SPEF="$(foreach instance,$(FLAT_INSTANCES),$(instance)=$(VIEWS)/bothwell_md_$(word 2,$(subst _, ,$*)).spef)" \
		FLAT_REPORT=$@ $(VIEWS_STA) checks/flat_timing.tcl $(call VIEWS_LOG,$(FLAT_BUILD)/$*.log)

flat-timing: $(FLAT_RESULTS)
	{ echo "bothwell_array flat: $(FLAT_ARRAY_VERILOG), array SPEF: $(or $(FLAT_ARRAY_SPEF),none)"; \
	  echo "instances: $(VIEWS)/bothwell_md.v with bothwell_md_CORNER.spef"; \
	  echo "(ps; setup judged at SS, hold at SS and FF)"; cat $(FLAT_RESULTS); } | tee $(FLAT_BUILD)/summary.txt
	! grep -q FAIL $(FLAT_RESULTS)

# A missing instance SPEF and a bound that can't be met must both fail
flat-timing-bad: $(FLAT_ARRAY_VERILOG) $(FLAT_ARRAY_SPEF) $(VIEWS)/bothwell_md.v $(VIEWS)/bothwell_md_SS.spef
	mkdir -p $(FLAT_BUILD)
	$(call FLAT_ENV,func,SS) FLAT_SPEF="$(foreach instance,u_stripe0 u_stripe1 u_stripe3,$(instance)=$(VIEWS)/bothwell_md_SS.spef)" \
		FLAT_EXTRA_SDC=tests/cases/views/flat_output_late.sdc FLAT_REPORT=$(FLAT_BUILD)/bad.txt \
		$(VIEWS_STA) checks/flat_timing.tcl $(call VIEWS_LOG,$(FLAT_BUILD)/bad.log)
	cat $(FLAT_BUILD)/bad.txt
	grep -q "FAIL (.*inside the instances without parasitics.*setup" $(FLAT_BUILD)/bad.txt

# Views against flat timing: each arc of each view, timed on the block's
# netlist with its SPEF and through the view, with the same constraints
ARCS_BUILD := $(VIEWS_BUILD)/arcs
ARCS_VIEW_SDC = $$($(MODE_SDC) $(BLOCK_TOML) func $(VIEWS_SDC_SWAP) --drop constraints/bothwell_md_crossings.sdc --list --out -)

$(ARCS_BUILD)/flat_%.txt: $(VIEWS)/bothwell_md_%.spef $(VIEWS_SDC) $(VIEWS_ODB) flow/views/time_flat.tcl \
		flow/views/boundary_arcs.tcl flow/views/annotation.tcl
	mkdir -p $(ARCS_BUILD)
	VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$< ARCS_OUT=$@.part \
		$(VIEWS_OPENROAD) flow/views/time_flat.tcl $(call VIEWS_LOG,$(ARCS_BUILD)/flat_$*.log)
	mv $@.part $@

$(ARCS_BUILD)/view_%.txt: $(VIEWS)/bothwell_md_%.lib $(BLOCK_SDC_FILES) flow/views/time_view.tcl \
		flow/views/boundary_arcs.tcl checks/compare_arcs.py
	mkdir -p $(ARCS_BUILD)
	$(PYTHON) checks/compare_arcs.py wrapper $< $(ARCS_BUILD)/wrapper_$*.v
	VIEWS_CORNER=$* ARCS_LIB=$< ARCS_WRAPPER=$(ARCS_BUILD)/wrapper_$*.v ARCS_SDC="$(ARCS_VIEW_SDC)" \
		ARCS_CROSSINGS=constraints/bothwell_md_crossings.sdc ARCS_OUT=$@.part \
		$(VIEWS_STA) flow/views/time_view.tcl $(call VIEWS_LOG,$(ARCS_BUILD)/view_$*.log)
	mv $@.part $@

compare-arcs: $(foreach corner,$(VIEWS_CORNERS),$(ARCS_BUILD)/flat_$(corner).txt $(ARCS_BUILD)/view_$(corner).txt)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON) checks/compare_arcs.py compare --lib $(VIEWS)/bothwell_md_$$corner.lib --name bothwell_md_$$corner \
	    --flat $(ARCS_BUILD)/flat_$$corner.txt --view $(ARCS_BUILD)/view_$$corner.txt > $(ARCS_BUILD)/compare_$$corner.txt || status=1; \
	  cat $(ARCS_BUILD)/compare_$$corner.txt; \
	done; \
	exit $$status

# One setup arc of the SS view moved by 20 ps must stand out against the view
# as written, and write_timing_model's own view, without the derated checks
# and the early clock-to-output, must fail against flat timing
compare-arcs-bad: $(ARCS_BUILD)/view_SS.txt $(ARCS_BUILD)/flat_SS.txt
	$(PYTHON) tests/cases/views/shift_arc.py $(VIEWS)/bothwell_md_SS.lib $(ARCS_BUILD)/shifted_SS.lib --pin cand_valid --ps 20
	VIEWS_CORNER=SS ARCS_LIB=$(ARCS_BUILD)/shifted_SS.lib ARCS_WRAPPER=$(ARCS_BUILD)/wrapper_SS.v ARCS_SDC="$(ARCS_VIEW_SDC)" \
		ARCS_CROSSINGS=constraints/bothwell_md_crossings.sdc ARCS_OUT=$(ARCS_BUILD)/view_shifted_SS.txt \
		$(VIEWS_STA) flow/views/time_view.tcl $(call VIEWS_LOG,$(ARCS_BUILD)/view_shifted_SS.log)
	! $(PYTHON) checks/compare_arcs.py compare --lib $(ARCS_BUILD)/shifted_SS.lib --name shifted_SS \
		--flat $(ARCS_BUILD)/view_SS.txt --view $(ARCS_BUILD)/view_shifted_SS.txt > $(ARCS_BUILD)/compare_shifted_SS.txt
	cat $(ARCS_BUILD)/compare_shifted_SS.txt
	grep -q "^ *20.0 .* check cand_valid clk rise setup$$" $(ARCS_BUILD)/compare_shifted_SS.txt
	VIEWS_CORNER=SS ARCS_LIB=$(VIEWS_WORK)/bothwell_md_SS_model.lib ARCS_WRAPPER=$(ARCS_BUILD)/wrapper_SS.v ARCS_SDC="$(ARCS_VIEW_SDC)" \
		ARCS_CROSSINGS=constraints/bothwell_md_crossings.sdc ARCS_OUT=$(ARCS_BUILD)/view_model_SS.txt \
		$(VIEWS_STA) flow/views/time_view.tcl $(call VIEWS_LOG,$(ARCS_BUILD)/view_model_SS.log)
	! $(PYTHON) checks/compare_arcs.py compare --lib $(VIEWS_WORK)/bothwell_md_SS_model.lib --name model_SS \
		--flat $(ARCS_BUILD)/flat_SS.txt --view $(ARCS_BUILD)/view_model_SS.txt > $(ARCS_BUILD)/compare_model_SS.txt
	cat $(ARCS_BUILD)/compare_model_SS.txt
	for class in "delay min" hold setup; do \
	  grep -Eq "^ +[0-9]+ +[1-9][0-9]* .*  $$class$$" $(ARCS_BUILD)/compare_model_SS.txt || exit 1; \
	done

clean-views:
	rm -rf $(VIEWS_BUILD)
