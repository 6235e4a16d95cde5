# The array testbench on bad inputs, built with Verilator outside the sign-off run

BENCH_ARRAY_BUILD ?= build/bench_array
BENCH_ARRAY_BIN := $(BENCH_ARRAY_BUILD)/obj/bench
BENCH_ARRAY_SOURCES := $(shell $(PYTHON) -c "import json; d = json.load(open('designs/bothwell_array.json')); \
	print(' '.join(d['files'] + d['bench']['files']))")
BENCH_ARRAY_RUN = $(BENCH_ARRAY_BIN) +verilator+seed+1 +period_ns=0.8888

.PHONY: function-array-bad

# The sign-off run brings its own model of the kit's clock gate; this one has the same latch
define BENCH_ARRAY_ICG
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
endef

$(BENCH_ARRAY_BUILD):
	mkdir -p $@

$(BENCH_ARRAY_BUILD)/clock_gate.sv: mk/bench_array.mk | $(BENCH_ARRAY_BUILD)
	$(file >$@,$(BENCH_ARRAY_ICG))

$(BENCH_ARRAY_BIN): $(BENCH_ARRAY_BUILD)/clock_gate.sv sim/fakeram_256x128.sv sim/fakeram7_256x32.sv \
		$(BENCH_ARRAY_SOURCES) designs/bothwell_array.json
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-Wno-ZERODLY --x-initial unique --x-assign unique -j 3 --Mdir $(BENCH_ARRAY_BUILD)/obj --top-module bothwell_array_tb \
		-o bench $(filter %.sv,$^) > $(BENCH_ARRAY_BUILD)/build.log 2>&1 || { tail -n 20 $(BENCH_ARRAY_BUILD)/build.log; exit 1; }

# Stripe 2 of the resets run with wrong expectations (a reset one cycle late, the value from
# before a core reset, a write that rrst_n did not abandon, a decision's cost), then an
# acknowledge bound of 2 rclk cycles against the interface's 8. Each must fail the run.
function-array-bad: $(BENCH_ARRAY_BIN)
	$(BENCH_ARRAY_RUN) +test=resets +stripe2_vectors=tests/cases/vectors/array_resets_bad_s2.hex \
		> $(BENCH_ARRAY_BUILD)/bad_vectors.log 2>&1 || true
	grep "MISMATCH\|BENCH" $(BENCH_ARRAY_BUILD)/bad_vectors.log
	! grep -q "^BENCH PASS" $(BENCH_ARRAY_BUILD)/bad_vectors.log
	grep -q "^BENCH FAIL resets: " $(BENCH_ARRAY_BUILD)/bad_vectors.log
	grep -q "^MISMATCH stripe 2: cycle [0-9]*: read of 0x08 gave 0x00000000, reference 0x0000005a" $(BENCH_ARRAY_BUILD)/bad_vectors.log
	grep -q "^MISMATCH stripe 2: cycle [0-9]*: read of 0x10 gave 0x[0-9a-f]*, reference 0x00000834" $(BENCH_ARRAY_BUILD)/bad_vectors.log
	grep -q "^MISMATCH stripe 2: cycle [0-9]*: decision 4 .*, reference index" $(BENCH_ARRAY_BUILD)/bad_vectors.log
	grep -q "reset 0 falls in cycle [0-9]* in stripe 2's reference" $(BENCH_ARRAY_BUILD)/bad_vectors.log
	$(BENCH_ARRAY_RUN) +test=resets +ack_rclk=2 > $(BENCH_ARRAY_BUILD)/bad_ack.log 2>&1 || true
	grep "MISMATCH\|BENCH" $(BENCH_ARRAY_BUILD)/bad_ack.log | head -n 6
	! grep -q "^BENCH PASS" $(BENCH_ARRAY_BUILD)/bad_ack.log
	grep -q "^MISMATCH stripe [0-3]: cycle [0-9]*: access [0-9]* to 0x[0-9a-f]* not acknowledged within 2 rclk cycles" \
		$(BENCH_ARRAY_BUILD)/bad_ack.log
