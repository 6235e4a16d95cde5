# RTL coverage of the block and the array, each from its own bench runs

.PHONY: coverage coverage-block coverage-array

coverage: coverage-block coverage-array

coverage-block:
	signoff run signoff/bothwell_md.toml --only coverage --out build/coverage/block

coverage-array:
	signoff run signoff/bothwell_array.toml --only coverage --out build/coverage/array
