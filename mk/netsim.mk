# Gate-level simulations of bothwell_md in Icarus: scan shift and reset X propagation

# The handed-off netlist by default. Before it exists, NETSIM_NETLIST=build/netsim/3_place.v
# writes and simulates the netlist of the placed database.
NETSIM := build/netsim
NETSIM_NETLIST ?= $(HANDOFF)/6_final.v
NETSIM_RUN := $(NETSIM)/$(basename $(notdir $(NETSIM_NETLIST)))
NETSIM_CELLS := $(NETSIM)/asap7_cells.v
NETSIM_SRAMS := sim/fakeram_256x128.sv sim/fakeram7_256x32.sv
NETSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IVERILOG := iverilog -g2012

# The chain cut by the bad case, at the middle of chain 7
NETSIM_CUT_CHAIN := 7
NETSIM_CUT_POSITION := 133

.PHONY: netsim-scan netsim-scan-bad netsim-xprop netsim-xprop-bad netsim-trace

# Netlist of a stage's database, without taps and fill
$(NETSIM)/%.v: $(RESULTS)/%.odb tb/netlist/write_netlist.tcl
	mkdir -p $(@D)
	NETSIM_ODB=$< NETSIM_VERILOG=$@ openroad -exit -no_init -no_splash -threads 2 \
		-log $(NETSIM)/$*_write.log tb/netlist/write_netlist.tcl

# The kit's cell models exist in RVT only. The copy repeats each module under the LVT and
# SLVT names, which have the same function, and the kit's own defines keep one copy of each UDP.
$(NETSIM_CELLS): $(wildcard $(NETSIM_KIT)/asap7sc7p5t_*.v)
	@test -n "$^" || { echo "FAIL netsim: no cell models in $(NETSIM_KIT)"; exit 1; }
	mkdir -p $(@D)
	rm -f $@.part
	for vt in R L SL; do \
		sed "s/^module \([A-Za-z0-9]*\)_ASAP7_75t_R /module \1_ASAP7_75t_$$vt /" $^ >> $@.part; \
	done
	mv $@.part $@

# Chain list and expected lengths, traced from the netlist. The stitch splits
# the flops evenly, and the DECISIONS ECO puts its 16 flops into one chain
# (specification, section Release 1.2: the DECISIONS register).
NETSIM_ADDED ?= 16
netsim-trace: $(NETSIM_NETLIST)
	mkdir -p $(NETSIM_RUN)
	$(PYTHON) tb/netlist/scan_chains.py $(NETSIM_NETLIST) --added $(NETSIM_ADDED) --list $(NETSIM_RUN)/scan_chains.txt \
		--expect $(NETSIM_RUN)/scan_chains.hex > $(NETSIM_RUN)/scan_trace.log 2>&1; \
		status=$$?; cat $(NETSIM_RUN)/scan_trace.log; exit $$status

# Compile and run one bench: $(1) bench, $(2) netlist, $(3) log, $(4) plusargs
define netsim_run
	$(IVERILOG) -s bothwell_md_$(1)_tb -o $(3:.log=.vvp) tb/netlist/bothwell_md_$(1)_tb.sv $(2) \
		$(NETSIM_CELLS) $(NETSIM_SRAMS) > $(3:.log=_compile.log) 2>&1 \
		|| { grep -v "Timing checks are not supported\|ifnone with an edge" $(3:.log=_compile.log); exit 1; }
	/usr/bin/time -f "$(1) simulation: %e s" vvp -n $(3:.log=.vvp) $(4) > $(3) 2>&1 || true
endef

netsim-scan: netsim-trace $(NETSIM_CELLS)
	$(call netsim_run,scan,$(NETSIM_NETLIST),$(NETSIM_RUN)/scan.log,+chains=$(NETSIM_RUN)/scan_chains.hex)
	grep -v "BENCH FAIL" $(NETSIM_RUN)/scan.log | tail -n 5
	grep "BENCH FAIL" $(NETSIM_RUN)/scan.log | head -n 20 || true
	! grep -q "BENCH FAIL" $(NETSIM_RUN)/scan.log
	grep -q "^BENCH PASS scan" $(NETSIM_RUN)/scan.log

# One chain cut in a copy of the netlist, where one flop's scan input is tied to scan_en.
# The trace must fail, and so must the shift with the lengths of the good netlist, on the
# cut chain alone.
netsim-scan-bad: netsim-trace $(NETSIM_CELLS)
	line=$$(awk '$$1 == $(NETSIM_CUT_CHAIN) && $$2 == $(NETSIM_CUT_POSITION) {print $$3}' $(NETSIM_RUN)/scan_chains.txt); \
		test -n "$$line" || { echo "FAIL netsim: no flop $(NETSIM_CUT_POSITION) in chain $(NETSIM_CUT_CHAIN)"; exit 1; }; \
		sed "$${line}s/\.SI([^)]*)/.SI(scan_en)/" $(NETSIM_NETLIST) > $(NETSIM_RUN)/cut.v; \
		test "$$(diff $(NETSIM_NETLIST) $(NETSIM_RUN)/cut.v | grep -c '^>')" = 1
	! $(PYTHON) tb/netlist/scan_chains.py $(NETSIM_RUN)/cut.v --added $(NETSIM_ADDED) --list $(NETSIM_RUN)/cut_chains.txt \
		--expect $(NETSIM_RUN)/cut_chains.hex > $(NETSIM_RUN)/cut_trace.log 2>&1
	head -n 3 $(NETSIM_RUN)/cut_trace.log
	grep -q "^FAIL scan: chain $(NETSIM_CUT_CHAIN): " $(NETSIM_RUN)/cut_trace.log
	$(call netsim_run,scan,$(NETSIM_RUN)/cut.v,$(NETSIM_RUN)/scan_cut.log,+chains=$(NETSIM_RUN)/scan_chains.hex)
	grep "BENCH FAIL" $(NETSIM_RUN)/scan_cut.log | head -n 8
	tail -n 4 $(NETSIM_RUN)/scan_cut.log
	! grep -q "^BENCH PASS" $(NETSIM_RUN)/scan_cut.log
	grep -q "^BENCH FAIL scan: .*, chain $(NETSIM_CUT_CHAIN) " $(NETSIM_RUN)/scan_cut.log
	! grep "^BENCH FAIL scan: .*, chain [0-9]* " $(NETSIM_RUN)/scan_cut.log | grep -v ", chain $(NETSIM_CUT_CHAIN) "

netsim-xprop: $(NETSIM_NETLIST) $(NETSIM_CELLS)
	mkdir -p $(NETSIM_RUN)
	$(call netsim_run,xprop,$(NETSIM_NETLIST),$(NETSIM_RUN)/xprop.log,)
	cat $(NETSIM_RUN)/xprop.log
	! grep -q "BENCH FAIL" $(NETSIM_RUN)/xprop.log
	grep -q "^BENCH PASS xprop" $(NETSIM_RUN)/xprop.log

# rst_n never asserted: the core's control outputs must stay unknown
netsim-xprop-bad: $(NETSIM_NETLIST) $(NETSIM_CELLS)
	mkdir -p $(NETSIM_RUN)
	$(call netsim_run,xprop,$(NETSIM_NETLIST),$(NETSIM_RUN)/xprop_no_reset.log,+skip_core_reset)
	head -n 4 $(NETSIM_RUN)/xprop_no_reset.log
	tail -n 4 $(NETSIM_RUN)/xprop_no_reset.log
	grep -q "BENCH FAIL xprop: .*cand_ready x\|BENCH FAIL xprop: .*dec_valid x" $(NETSIM_RUN)/xprop_no_reset.log
	! grep -q "^BENCH PASS" $(NETSIM_RUN)/xprop_no_reset.log
