# Proofs on the RTL with SymbiYosys

FORMAL_BUILD := $(CURDIR)/build/formal

.PHONY: prove-staging prove-seq-reset

# The prior staging FIFOs never hold four words, and their write position
# never comes round to a waiting word. The task "tight" asks for at most two
# waiting words and must fail, which sby checks by its expect option.
prove-staging:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f --prefix $(FORMAL_BUILD)/staging staging.sby > $(FORMAL_BUILD)/staging.log 2>&1 \
		|| { grep -E "DONE|Assert|ERROR" $(FORMAL_BUILD)/staging.log; echo "FAIL prove-staging: see $(FORMAL_BUILD)/staging.log"; exit 1; }
	grep -E "DONE" $(FORMAL_BUILD)/staging.log
	@echo "PASS prove-staging: the prior staging holds at most three words, and the write position meets no waiting word"

# Mutants 2 and 105 of the sequencer's reset, each against md_seq with the real reset
# synchronizer and CTRL register around both. The mutated copies are made here by one sed
# substitution each, which must change exactly one line. The task single_edge lets a
# one-edge reset reach the core and must fail.
SEQ_RESET_RTL := $(FORMAL_BUILD)/seq_reset_rtl
SEQ_RENAME := s/^module md_seq (/module md_seq_mutant (/
SEQ_ACTIVE := s/^      active <= 1'b0;/      active <= active_next;/
SEQ_QUEUE_HELD := s/(rst_n \& enable) ? queue_valid/(1'b1 \& enable) ? queue_valid/

# $(1) substitution, $(2) input, $(3) output
define seq_substitute
	sed -e "$(1)" $(2) > $(3)
	test "$$(diff $(2) $(3) | grep -c '^>')" = 1 \
		|| { echo "FAIL prove-seq-reset: '$(1)' does not change exactly one line of $(2)"; exit 1; }
endef

prove-seq-reset:
	mkdir -p $(SEQ_RESET_RTL)
	$(call seq_substitute,$(SEQ_RENAME),rtl/md_seq.sv,$(SEQ_RESET_RTL)/md_seq_renamed.sv)
	$(call seq_substitute,$(SEQ_ACTIVE),$(SEQ_RESET_RTL)/md_seq_renamed.sv,$(SEQ_RESET_RTL)/md_seq_active.sv)
	$(call seq_substitute,$(SEQ_QUEUE_HELD),$(SEQ_RESET_RTL)/md_seq_renamed.sv,$(SEQ_RESET_RTL)/md_seq_queue_held.sv)
	cd tests/formal && SEQ_RESET_RTL=$(SEQ_RESET_RTL) timeout 600 sby -f -j 2 --prefix $(FORMAL_BUILD)/seq_reset seq_reset.sby > $(FORMAL_BUILD)/seq_reset.log 2>&1 \
		|| { grep -E "DONE|failed assertion|ERROR" $(FORMAL_BUILD)/seq_reset.log; echo "FAIL prove-seq-reset: see $(FORMAL_BUILD)/seq_reset.log"; exit 1; }
	grep -E "DONE" $(FORMAL_BUILD)/seq_reset.log
	test "$$(grep -c 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/seq_reset.log)" = 2 \
		&& test "$$(grep -c 'DONE (FAIL, rc=0)' $(FORMAL_BUILD)/seq_reset.log)" = 1 \
		|| { echo "FAIL prove-seq-reset: expected two proofs and one expected failure"; exit 1; }
	@echo "PASS prove-seq-reset: after the first reset, mutants 2 and 105 give md_seq's outputs in every cycle that md_fill and md_fetch read them, and a one-edge reset shows mutant 2"

# DECISIONS of the release 1.2 md_regs, on the patched copy. The task bad runs the
# same proof on a copy whose count stops at 0xFFFF, made here by one sed substitution
# that must change exactly one line, and must fail on the count's assertion.
DECISIONS_FORMAL_RTL := $(FORMAL_BUILD)/decisions_rtl
DECISIONS_SATURATE := s/^      decisions <= decisions + 16'd1;/      decisions <= (decisions == 16'hffff) ? decisions : decisions + 16'd1;/

.PHONY: prove-decisions prove-decisions-bad

prove-decisions: decisions-source
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && DECISIONS_RTL=$(DECISIONS_SOURCE)/rtl timeout 300 sby -f -j 2 --prefix $(FORMAL_BUILD)/decisions decisions.sby prove cover > $(FORMAL_BUILD)/decisions.log 2>&1 \
		|| { grep -E "DONE|failed assertion|unreached|ERROR" $(FORMAL_BUILD)/decisions.log; echo "FAIL prove-decisions: see $(FORMAL_BUILD)/decisions.log"; exit 1; }
	grep -E "DONE|successful proof" $(FORMAL_BUILD)/decisions.log
	test "$$(grep -c 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/decisions.log)" = 2 \
		&& grep -q "reached cover statement .*wrap" $(FORMAL_BUILD)/decisions.log \
		|| { echo "FAIL prove-decisions: expected a proof and every cover reached, the wrap included"; exit 1; }
	@echo "PASS prove-decisions: DECISIONS counts, wraps from 0xFFFF to 0, clears, resets and reads as specified, from every start state"

prove-decisions-bad: decisions-source
	mkdir -p $(DECISIONS_FORMAL_RTL)
	sed -e "$(DECISIONS_SATURATE)" $(DECISIONS_SOURCE)/rtl/md_regs.sv > $(DECISIONS_FORMAL_RTL)/md_regs_saturating.sv
	test "$$(diff $(DECISIONS_SOURCE)/rtl/md_regs.sv $(DECISIONS_FORMAL_RTL)/md_regs_saturating.sv | grep -c '^>')" = 1 \
		|| { echo "FAIL prove-decisions-bad: the substitution does not change exactly one line of md_regs.sv"; exit 1; }
	cd tests/formal && DECISIONS_RTL=$(DECISIONS_SOURCE)/rtl DECISIONS_BAD_RTL=$(DECISIONS_FORMAL_RTL) timeout 300 sby -f -j 2 --prefix $(FORMAL_BUILD)/decisions decisions.sby bad > $(FORMAL_BUILD)/decisions_bad.log 2>&1 \
		|| { grep -E "DONE|failed assertion|ERROR" $(FORMAL_BUILD)/decisions_bad.log; echo "FAIL prove-decisions-bad: see $(FORMAL_BUILD)/decisions_bad.log"; exit 1; }
	grep -E "failed assertion|DONE" $(FORMAL_BUILD)/decisions_bad.log
	grep -q "DONE (FAIL, rc=0)" $(FORMAL_BUILD)/decisions_bad.log \
		&& grep -q "failed assertion .*decision_counts" $(FORMAL_BUILD)/decisions_bad.log \
		|| { echo "FAIL prove-decisions-bad: the saturating count was not caught by the count's assertion"; exit 1; }
	@echo "PASS prove-decisions-bad: the proof fails on a count that stops at 0xFFFF"

# The register port front end of release 1.3 against a core reset. Each netlist is flattened
# and every storage element loaded from core_rst_n gets its own view of the pin, which sees a
# late assertion at that edge or the next (tests/formal/regport_views.py). The proof runs on
# the patched front end. The task bad runs it on the frozen one and must fail on the
# consistency assertion, and the task two_stage on a patched copy whose core_seen has a second
# stage, made here by one sed substitution, and must fail on the read data's stability. The
# task stale_core runs the patched front end with a core that keeps its view of req over its
# reset, as release 1.2's md_regs did, and must fail on the repeat of a completed transfer.
REGPORT_VIEWS := $(FORMAL_BUILD)/regport
REGPORT_SECOND_STAGE := s/^    core_seen <= core_live;/    begin : second_stage logic core_early; core_early <= core_live; core_seen <= core_early; end/
REGPORT_LOG_LINES := DONE|successful proof|reached cover|failed assertion|unreached|ERROR

# $(1) folder of the other modules, $(2) md_regport source, $(3) netlist name, $(4) the elements
# that must get a view
define regport_views
	yosys -q -l $(REGPORT_VIEWS)/$(3)_flat.log -p "read_verilog -sv tests/formal/clock_gate_model.v; \
		read_slang --threads 1 --single-unit --ignore-timing $(1)/md_clock_gate.sv $(1)/md_sync.sv $(1)/md_reset_sync.sv $(2); \
		hierarchy -top md_regport; proc; flatten; opt_clean; write_json $(REGPORT_VIEWS)/$(3)_flat.json" > /dev/null
	$(PYTHON) tests/formal/regport_views.py $(REGPORT_VIEWS)/$(3)_flat.json $(REGPORT_VIEWS)/$(3).json --expect $(4)
endef

.PHONY: prove-regport prove-regport-bad

prove-regport: regport-source
	mkdir -p $(REGPORT_VIEWS)
	$(call regport_views,$(REGPORT_SOURCE)/rtl,$(REGPORT_SOURCE)/rtl/md_regport.sv,patched,core_seen u_core_rst.stage2)
	cd tests/formal && REGPORT_VIEWS=$(REGPORT_VIEWS) timeout 600 sby -f -j 2 --prefix $(REGPORT_VIEWS)/regport regport.sby prove cover \
		> $(REGPORT_VIEWS)/prove.log 2>&1 \
		|| { grep -E "$(REGPORT_LOG_LINES)" $(REGPORT_VIEWS)/prove.log; echo "FAIL prove-regport: see $(REGPORT_VIEWS)/prove.log"; exit 1; }
	grep -E "$(REGPORT_LOG_LINES)" $(REGPORT_VIEWS)/prove.log
	test "$$(grep -c 'DONE (PASS, rc=0)' $(REGPORT_VIEWS)/prove.log)" = 2 \
		&& grep -q "successful proof by k-induction" $(REGPORT_VIEWS)/prove.log \
		|| { echo "FAIL prove-regport: expected a proof by k-induction and every cover reached"; exit 1; }
	for cover in complete_at_reset held_across_reset complete_after_late read_at_reset read_cut_off ack_after_req_fell; do \
	  grep -q "reached cover statement regport_harness.$$cover " $(REGPORT_VIEWS)/prove.log \
	    || { echo "FAIL prove-regport: cover $$cover not reached"; exit 1; }; \
	done
	@echo "PASS prove-regport: by k-induction, with each load of core_rst_n seeing a late assertion at its own edge and a core that sees req one or two steps late, takes no access in its reset and samples req afresh after it, the patched front end raises reg_ack exactly when req falls and loads reg_rdata only then, never while rdata changes, only after the core has performed the access and with its latest read data, not after the edge that sees a core reset until the core repeats the access, and once per request, and the core performs no access from the rise of reg_ack until req rises again; every cover reached"

prove-regport-bad: regport-source
	mkdir -p $(REGPORT_VIEWS)
	$(call regport_views,rtl,rtl/md_regport.sv,frozen,req reg_ack u_read_gate.u_cell.latched u_core_rst.stage2)
	sed -e "$(REGPORT_SECOND_STAGE)" $(REGPORT_SOURCE)/rtl/md_regport.sv > $(REGPORT_VIEWS)/md_regport_two_stage.sv
	test "$$(diff $(REGPORT_SOURCE)/rtl/md_regport.sv $(REGPORT_VIEWS)/md_regport_two_stage.sv | grep -c '^>')" = 1 \
		|| { echo "FAIL prove-regport-bad: the substitution does not change exactly one line of md_regport.sv"; exit 1; }
	$(call regport_views,$(REGPORT_SOURCE)/rtl,$(REGPORT_VIEWS)/md_regport_two_stage.sv,two_stage,second_stage.core_early u_core_rst.stage2)
	$(call regport_views,$(REGPORT_SOURCE)/rtl,$(REGPORT_SOURCE)/rtl/md_regport.sv,patched,core_seen u_core_rst.stage2)
	cd tests/formal && REGPORT_VIEWS=$(REGPORT_VIEWS) timeout 600 sby -f -j 2 --prefix $(REGPORT_VIEWS)/regport regport.sby bad two_stage stale_core \
		> $(REGPORT_VIEWS)/bad.log 2>&1 \
		|| { grep -E "DONE|failed assertion|ERROR" $(REGPORT_VIEWS)/bad.log; echo "FAIL prove-regport-bad: see $(REGPORT_VIEWS)/bad.log"; exit 1; }
	grep -E "summary:   failed assertion|DONE" $(REGPORT_VIEWS)/bad.log
	test "$$(grep -c 'DONE (FAIL, rc=0)' $(REGPORT_VIEWS)/bad.log)" = 3 \
		|| { echo "FAIL prove-regport-bad: expected all three tasks to fail"; exit 1; }
	grep -q "regport_bad\] summary:   failed assertion regport_harness.together " $(REGPORT_VIEWS)/bad.log \
		|| { echo "FAIL prove-regport-bad: the frozen front end was not caught by the consistency assertion"; exit 1; }
	grep -q "regport_two_stage\] summary:   failed assertion regport_harness.stable " $(REGPORT_VIEWS)/bad.log \
		|| { echo "FAIL prove-regport-bad: the two-stage core_seen was not caught by the read data's stability"; exit 1; }
	grep -q "regport_stale_core\] summary:   failed assertion regport_harness.not_repeated " $(REGPORT_VIEWS)/bad.log \
		|| { echo "FAIL prove-regport-bad: the core's stale view of req was not caught by the repeat after reg_ack"; exit 1; }
	@echo "PASS prove-regport-bad: the frozen front end raises reg_ack or loads reg_rdata without req falling, a second core_seen stage lets reg_rdata load while rdata changes, and a core that keeps its view of req over its reset performs a transfer again after reg_ack has risen"
