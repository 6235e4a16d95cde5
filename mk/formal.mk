# Proofs on the RTL with SymbiYosys

FORMAL_BUILD := $(CURDIR)/build/formal

.PHONY: prove-staging

# The prior staging FIFOs never hold four words, and their write position
# never comes round to a waiting word. The task "tight" asks for at most two
# waiting words and must fail, which sby checks by its expect option.
prove-staging:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f --prefix $(FORMAL_BUILD)/staging staging.sby > $(FORMAL_BUILD)/staging.log 2>&1 \
		|| { grep -E "DONE|Assert|ERROR" $(FORMAL_BUILD)/staging.log; echo "FAIL prove-staging: see $(FORMAL_BUILD)/staging.log"; exit 1; }
	grep -E "DONE" $(FORMAL_BUILD)/staging.log
	@echo "PASS prove-staging: the prior staging holds at most three words, and the write position meets no waiting word"
