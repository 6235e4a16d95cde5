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
