# RTL coverage of the block and the array, each from its own bench runs, and
# of release 1.2's block from the patched benches

.PHONY: coverage coverage-block coverage-decisions coverage-array

coverage: coverage-block coverage-decisions coverage-array

coverage-block:
	signoff run signoff/bothwell_md.toml --only coverage --out build/coverage/block

coverage-decisions: decisions-source
	signoff run $(HANDOFF_TOML) --only coverage --out build/coverage/decisions

coverage-array: decisions-source
	signoff run signoff/bothwell_array.toml --only coverage --out build/coverage/array
