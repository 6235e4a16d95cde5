# RTL coverage of the block and the array, each from its own bench runs, and
# of the hand-off block and of release 1.2's from the patched benches

.PHONY: coverage coverage-block coverage-decisions coverage-handoff coverage-array

coverage: coverage-block coverage-handoff coverage-array

coverage-block:
	signoff run signoff/bothwell_md.toml --only coverage --out build/coverage/block

coverage-decisions: decisions-source
	signoff run signoff/bothwell_md_decisions.toml --only coverage --out build/coverage/decisions

coverage-handoff: regport-source
	signoff run $(HANDOFF_TOML) --only coverage --out build/coverage/handoff

coverage-array: regport-source
	signoff run signoff/bothwell_array.toml --only coverage --out build/coverage/array
