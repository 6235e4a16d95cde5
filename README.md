# bothwell-md

bothwell-md is the flicker-aware mode decision engine of an 8K contribution
encoder, hardened as an ASAP7 macro for 1.125 GHz at the slow corner (SS,
0.63 V, 100 C). The encoder stacks four instances north to south
(`bothwell_array`), one for each horizontal stripe of an 8Kp60 4:2:2 10-bit
picture. Each instance captures its stripe's rows from a broadcast feed bus
into a tile store of ten SRAMs, scores every candidate mode from the RDO
pipeline with 16 distortion lanes (squared error plus a temporal flicker term
and a Lagrangian rate term), and returns the cheapest candidate of each 16x16
block.

![bothwell_md after routing, cells coloured by unit](doc/images/bothwell_md_routed.png)

The picture shows the routed block (run `base`, the flow of 617d838): the
SRAM row along the north edge with the fill port's staging (green) in the
channels between the macros, the fetch (yellow), the 16 lanes (cyan),
reduction (magenta), cost (red) and the sequencer and registers at the west
edge.

The design is **not signed off**. Both levels have been taken to GDS and
through a whole `signoff run` in both modes at every corner. The block misses
by a few picoseconds at its ports (SIGNOFF FAIL: slack, clocks) and misses the
clock insertion and skew limits by 7.6 ps and 8.0 ps; the array, built on the
block's final views, fails on IR drop and 210 V8 spacing markers (SIGNOFF FAIL: ir, drc; open: crossings, electrical, sdc, levels). Every miss stands in
`signoff/pending`.

## Targets

Figures name the run that made them (see [runs/](runs/)). The block's run
`base` is the flow of 617d838 to GDS, judged by `signoff run
signoff/bothwell_md.toml --record`; the array's run is `make array` on that
block's views, judged by `signoff run signoff/bothwell_array.toml --record`,
both with the configuration of the commit that adds this table.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 32 M candidates/s | 33.05 M/s (34,039 cycles per 1000 candidates) | bench `+test=workload`, signoff's goal on run `base` |
| decision latency | at most 15 cycles | 13 cycles | bench, every run |
| feed latency, identical in every instance | at most 3 cycles | 2 cycles in every run and every instance | bench, block and array |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | func -4.1 ps, TNS -7.9 ps (4 endpoints, `fdi_data` into `u_fill/in_data`); shift +547 ps | signoff, run `base` |
| hold at SS and FF, 10 ps uncertainty | WNS >= 0 | func: SS +6.6 ps, FF -11.1 ps (2 endpoints on `fdi_kind`), output hold FF -2.6 ps (5 `fdo_data` ports); shift: SS +6.6 ps, FF +1.0 ps | signoff, run `base` |
| port registers within 5% of the period of the mean clock arrival | 44.4 ps | 52.5 ps at SS on one register (`u_fill/cap_data[5]`), 38.5 ps at TT, 32.0 ps at FF | signoff `clocks`, run `base` |
| SLVT share | at most 35% of cells | 0.4% (326 of 81,856 cells) | `make check-vt`, run `base` |
| clock insertion delay, skew (block, SS) | 350 ps, 80 ps (aim 280 ps, 60 ps) | 269.6 to 357.6 ps, mean 302.8 ps, skew 88.0 ps (missed) | `make check-clock` with signoff's SS parasitics, run `base` |
| clock insertion delay, skew (array, SS) | 350 ps, 80 ps from the array's port | trunk 111.7 to 111.8 ps (0.2 ps spread); 381.3 to 469.4 ps to the stripes' registers, skew 88.2 ps (missed) | `make check-clock-array` |
| static IR drop | 3% per rail: block 1.0%, array 2.0% | block VDD 0.51%, VSS 0.46%; array VDD 2.30%, VSS 2.61% (missed) | signoff `ir` |
| timing views against flat timing | within 10 ps | 0 of 4,227 arcs over 10 ps at SS, TT and FF | `make compare-arcs`, views of run `base` |
| DRC, LVS | clean | block: DRC and LVS clean, 0 router markers; array: LVS clean, 0 router markers, DRC 210 V8 spacing markers at the stripe gaps | signoff `drc`, `lvs`, `routing` |
| cells | ceiling 100,000 (plan about 50,000) | 64,136 synthesized; 61,877 in signoff's count (buffers and ties aside); 81,856 placed standard cells with repair, tree and hold buffers | signoff `size`, `make check-vt`, run `base` |
| outline | 1.6:1, 52% utilization at first synthesis | 229.824 x 143.640 um (die_area_um2 33,012), 37.3% of the core less SRAMs after placement (54.4% with them) | `make check-util`, run `base` |
| power (TT, workload) | none | 78.4 mW a block | signoff `power`, run `base` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` is the compile order |
| `sim/` | behavioural models of the two SRAM macros (a write replaces the word) |
| `model/` | bit-exact, cycle-based reference model in Python |
| `tb/` | self-checking testbenches of `bothwell_md` and `bothwell_array`, and `tb/gen/`, which writes their vectors from the model |
| `tests/` | model unit tests, hand-worked cases and generated vectors in `tests/cases/`, the floorplan checker |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | OpenROAD-flow-scripts configuration and our own synthesis, floorplan, macro, pin, power-grid and scan scripts |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3.11
and GNU make. Nothing is fetched from a registry.

## Test command

    make ci

It runs what CI runs (`.ci/run` calls it): `signoff run --only
lock,design,bench,mutants` on the block and `--only lock,design,bench` on the
array, the model's unit tests, the flow through global placement of
`bothwell_md` with its flow checks and the floorplan checker (each also shown
failing on a bad input), `signoff run --early` on both levels, and coverage of
both levels (`make coverage`). It took 11 minutes 9 seconds from a clean
clone with an empty environment (flow on 8 threads, beside other runs).

## Flow and checks

| target | what it does |
|---|---|
| `make final` | the block from RTL to GDS: synthesis, floorplan, placement with scan stitching, clock tree with the SRAM and gate levelling of `cts_post.tcl`, routing with every third M7 track reserved, fill, GDS |
| `make eco` | hold buffers out of the inputs that miss setup and into the pins that miss hold on the routed block, with incremental routing, in a run folder of its own (not used for sign-off: its routing did not converge, see open items) |
| `make views` | abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF (one corner a session, no driving cells, derated checks and early clock-to-output added), the mean clock arrival at each corner, netlists, SPEF, SDC by mode, GDS, in `build/views/bothwell_md` |
| `make array` | the array from its netlist to GDS |
| `make signoff` | both levels from a clean checkout, `signoff run` on each with `--record`, then the checks below |
| `make checks` | clock insertion delay and skew, SLVT share, reserved M7 tracks on the routed block and on the abstract, utilization |
| `make netsim-scan`, `make netsim-xprop` | a shift through every scan chain, and a four-state reset simulation in Icarus, on the final netlist |
| `make flat-timing`, `make compare-arcs` | flat timing of the array from each instance's netlist and SPEF, and the block's views against flat timing |

Each check has a `-bad` target (`make checks-bad`, `netsim-scan-bad`,
`netsim-xprop-bad`, `views-lef-bad`, `flat-timing-bad`, `compare-arcs-bad`)
that runs it on a bad input and expects it to fail.

Results of the checks on run `base` (the block routed by the flow of 617d838)
and the array built on its views:

| check | result |
|---|---|
| `check-clock` (SS, signoff's SS parasitics, clock-gate pins not counted as sinks) | FAIL: insertion 269.6 to 357.6 ps, mean 302.8 ps, skew 88.0 ps against 350 ps and 80 ps; the latest sinks are the 330 registers behind `u_fill/u_capture_gate` |
| `check-clock-array` | FAIL: trunk 111.7 ps against the 70 ps aim; 469.4 ps and 88.2 ps from the array's port against 350 ps and 80 ps |
| `check-vt` | PASS: SLVT 326 of 81,856 cells (0.4%) |
| `check-m7`, `check-m7-lef` | PASS: 1,197 reserved tracks open in the routed block and in the abstract |
| `check-util` | PASS: 37.3% of the core less the SRAMs, 54.4% with the SRAMs, after placement |
| `netsim-scan` | PASS: 32 chains (31 of 267 or 268 flops on `clk`, one of 60 on `rclk`) shift with the right length and inversion |
| `netsim-xprop` | PASS: 828 `clk` and 183 `rclk` samples of `cand_ready`, `dec_valid`, `fdo_valid` and `reg_ack` after reset, none unknown |
| `flat-timing` | FAIL: setup met at SS (+6.5 ps func); hold at FF -8.9 ps (func) and -10.4 ps (shift), at TT -3.5 and -4.7 ps, all at `fdi_stripe[0]` |
| `compare-arcs` | PASS: 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 2.4 ps) |

RTL freeze: the RTL is frozen at the commit that adds this line. Its logic is
that of c3c6795 (4c34ea6 moved one module into a file of its own), and the
block's outline, 229.824 x 143.640 um, stays as it is. Later RTL changes need
a reason from a report, a review or a failing test.

## Open items

Each miss of `signoff run` stands in `signoff/pending` with its figure, and
the misses of our own checks under keys without a colon.

- Block, run `base`: setup at SS misses by 4.1 ps on four `fdi_data` inputs
  into `u_fill/in_data`, whose registers clock up to 40 ps after the
  reference register, so that the -25 ps minimum input delay needs seven hold
  buffers on each; hold at FF misses by 11.1 ps on `fdi_kind` into
  `u_fill/in_kind[0]` and `u_fill/mark_q`, and output hold at FF by 2.6 ps on
  five `fdo_data` ports; one register of the capture branch
  (`u_fill/cap_data[5]`) is clocked 52.5 ps after the mean at SS against
  44.4 ps.
- The ECO stage (`make eco`) picks the edits for these from the timing, but
  its incremental routing stopped first on a pin without access and then at
  178 markers between untouched clock nets and the rails; its database is not
  used (runs record *Second pass of both levels*).
- Clock: the block's insertion is 357.6 ps and its skew 88.0 ps at SS, over
  the specification's 350 ps and 80 ps (the first run met them at 343.8 ps
  and 68.3 ps). The capture gate's branch of 330 registers is the latest. With
  the array's trunk of 111.7 ps, the array reaches 469.4 ps. SLVT tree buffers
  took about 35 ps off at the placement estimate but are not yet routed.
- Array (on the views of run `base`): IR drop 2.30% (VDD) and 2.61% (VSS) against its 2.0% share, after the M9 straps were widened from 1.6 to 2.4 um (3.0% and 3.4% before); 210 V8 spacing markers where the M8 straps added along the stripe gaps meet the west strip's vias; the levels check stays open while the block is open. Setup and hold through the views pass in both modes at every corner (setup +73.6 ps, hold +18.9 ps), LVS is clean, and signoff's mutants catch 30 of 30.
- Sign-off at the array counts the port budgets from the stripes' clock pins,
  since it does not see the registers inside the stripes, while the array's
  SDC counts them from the stripes' mean register arrival as the
  specification asks (`constraints/bothwell_array_arrival.sdc`). Its `sdc`
  check therefore reads every minimum port delay as 276 ps off; these rows
  are listed as the tool's, and flat timing of the array (`make flat-timing`)
  stands in for them. Flat timing misses hold at FF by 8.9 ps (func) and
  10.4 ps (shift) at `fdi_stripe[0]`, which reaches its stripe with no delay.
- One mutant survives: the reset of the sequencer's `active` flag stuck
  inactive. CTRL.ENABLE resets to 0 and clearing it clears `active` in the
  next cycle, before any row can be accepted, so no port shows the mutant.
- The restructured sequencer was checked against its earlier version by the
  bench and by a lockstep simulation of 16 M random cycles. A formal
  equivalence proof did not converge.
- The first synthesis gave 63,876 cells against the plan's 47,000 (runs
  record *First synthesis and the outline*); the outline was sized from it.
