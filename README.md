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

The picture shows the routed block (run `first`, flow of c288e06): the SRAM
row along the north edge with the fill port's staging (green) in the channels
between the macros, the fetch (yellow), the 16 lanes (cyan), reduction
(magenta), cost (red) and the sequencer and registers at the west edge.

The design is **not signed off**. The block has been taken to GDS once and
through a whole `signoff run` (SIGNOFF FAIL: routing, ir, slack, clocks,
electrical). The array has been routed to GDS and run through `signoff run`
(SIGNOFF FAIL: mutants, crossings, lvs, slack, electrical, sdc), but only on a
development abstract of the placed block with an empty GDS cell, not on the
final views. Every miss stands in `signoff/pending`.

## Targets

Figures name the run that made them (see [runs/](runs/)). The block's run
`first` is the flow of c288e06 to GDS; its sign-off figures come from
`signoff run signoff/bothwell_md.toml -D run=first` with the configuration
and constraints of the commit that adds this table.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 32 M candidates/s | 33.05 M/s (34,039 cycles per 1000 candidates) | bench `+test=workload`, and signoff's goal on run `first` |
| decision latency | at most 15 cycles | 13 cycles | bench, every run |
| feed latency, identical in every instance | at most 3 cycles | 2 cycles in every run and every instance | bench, block and array |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | -53.4 ps, TNS -557 ps, 66 endpoints (func); shift passes except `rst_n` to `cand_ready` (-3.4 ns) | signoff, run `first` |
| hold at SS and FF, 10 ps uncertainty | WNS >= 0 | SS met; FF -3.3 ps on 3 endpoints (func), -0.7 ps on 1 (shift) | signoff, run `first` |
| SLVT share | at most 35% of cells | 0.4% (338 of 83,516 cells) | `make check-vt`, run `first` |
| clock insertion delay, skew (block) | 350 ps, 80 ps (aim 280 ps, 60 ps) | insertion 343.8 ps max, 297.5 ps mean, skew 68.3 ps (limit met, aim missed) | `make check-clock` with signoff's SS parasitics, run `first` |
| static IR drop (block) | 1.0% of the 3% per rail | VDD 2.01%, VSS 1.86% (missed) | signoff `ir`, run `first` |
| timing views against flat timing | within 10 ps | missed: setup and hold arcs 2 to 28 ps optimistic, minimum clock-to-output up to 156 ps late | `make compare-arcs`, views of run `first` |
| DRC, LVS (block) | clean | DRC and LVS clean; 2 router markers (M4 spacing at two stacked SRAMs) | signoff `drc`, `lvs`, `routing`, run `first` |
| cells | ceiling 100,000 (plan about 50,000) | 63,876 at first synthesis, 64,136 synthesized, 83,516 placed standard cells with repair, tree and hold buffers | signoff `size`, run `first` |
| outline | 1.6:1, 52% utilization at first synthesis | 229.824 x 143.640 um (33,012 um2 die), 37.3% of the core less SRAMs after placement (54.4% with them) | `make check-util`, run `first` |
| power (TT, workload) | none | 78.3 mW | signoff `power`, run `first` |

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
both levels (`make coverage`). It took 9 minutes 35 seconds from a clean
checkout of 3b31441 with an empty environment (flow on 8 threads).

## Flow and checks

| target | what it does |
|---|---|
| `make final` | the block from RTL to GDS: synthesis, floorplan, placement with scan stitching, clock tree with the SRAM and gate levelling of `cts_post.tcl`, routing with every third M7 track reserved, fill, GDS |
| `make eco` | threshold-voltage swaps on the routed block in a run folder of its own (not used for sign-off, see open items) |
| `make views` | abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF (one corner a session, no driving cells), netlists, SPEF, SDC by mode, GDS, in `build/views/bothwell_md` |
| `make array` | the array from its netlist to GDS |
| `make signoff` | both levels from a clean checkout, `signoff run` on each with `--record`, then the checks below |
| `make checks` | clock insertion delay and skew, SLVT share, reserved M7 tracks on the routed block and on the abstract, utilization |
| `make netsim-scan`, `make netsim-xprop` | a shift through every scan chain, and a four-state reset simulation in Icarus, on the final netlist |
| `make flat-timing`, `make compare-arcs` | flat timing of the array from each instance's netlist and SPEF, and the block's views against flat timing |

Each check has a `-bad` target (`make checks-bad`, `netsim-scan-bad`,
`netsim-xprop-bad`, `views-lef-bad`, `flat-timing-bad`, `compare-arcs-bad`)
that runs it on a bad input and expects it to fail.

Results of the checks on run `first` (the block routed by the flow of
c288e06):

| check | result |
|---|---|
| `check-clock` (SS, signoff's SS parasitics, clock-gate pins not counted as sinks) | PASS: insertion 275.5 to 343.8 ps, mean 297.5 ps, skew 68.3 ps; the aim of 280 ps and 60 ps is not met |
| `check-vt` | PASS: SLVT 338 of 83,516 cells (0.4%) |
| `check-m7`, `check-m7-lef` | PASS: 1,197 reserved tracks open in the routed block and in the abstract |
| `check-util` | PASS: 37.3% of the core less the SRAMs, 54.4% with the SRAMs, after placement |
| `netsim-scan` | PASS: 32 chains (31 of 267 or 268 flops on `clk`, one of 60 on `rclk`) shift with the right length and inversion |
| `netsim-xprop` | PASS: `cand_ready`, `dec_valid`, `fdo_valid` and `reg_ack` known from the end of reset |
| `flat-timing` | FAIL: hold at FF -8.9 ps (func) and -10.4 ps (shift) at `fdi_stripe[0]` into `u_stripe0`; setup passes at SS |
| `compare-arcs` | FAIL at every corner: `write_timing_model` ignores the 5% derates, so setup and hold arcs are 2 to 28 ps optimistic, and it writes only the late clock-to-output, up to 156 ps late for hold |

RTL freeze: the RTL is frozen at the commit that adds this line. Its logic is
that of c3c6795 (4c34ea6 moved one module into a file of its own), and the
block's outline, 229.824 x 143.640 um, stays as it is. Later RTL changes need
a reason from a report, a review or a failing test.

## Open items

Each miss of `signoff run` stands in `signoff/pending` with its figure, and
the misses of our own checks under keys without a colon.

- Block, run `first`: setup at SS misses by 53.4 ps on 66 endpoints (west
  inputs into `u_seq/a_rec` and feed inputs into `u_fill/in_data`, whose
  registers sit up to 40 ps from the mean clock arrival and carry hold
  buffers); hold at FF by 3.3 ps on three `fdi_kind` endpoints and by 0.7 ps
  in shift; `rst_n` to `cand_ready` in shift misses the one-period reset bound
  against the 4 ns output budget by 3.4 ns (a test-mode path through the reset
  synchronizers' bypass); five pins over the 320 ps slew limit (the scan-out
  port buffers); one clock pin at 60.09 ps against 60 ps at TT; IR drop 2.0%
  on VDD and 1.9% on VSS against the block's 1.0%; two M4 spacing markers at
  the stacked SRAMs.
- The committed flow already holds the fixes for the last two (0.96 um
  between stacked SRAMs, M8 over M6 with dense M7 joins, denser M5), but the
  run that carries them was stopped twice by the memory limit before its
  detailed routing ended, so they are not measured.
- The ECO stage (threshold-voltage swaps) left 79 nets open in LVS and is not
  used (runs record *First routed block and its sign-off run*).
- Clock: 343.8 ps insertion and 68.3 ps skew at SS meet the specification's
  350 ps and 80 ps, but not the block's aim of 280 ps and 60 ps, which leaves
  the array no room for its trunk under 350 ps at SS.
- The views miss the 10 ps match with flat timing: `write_timing_model`
  drops the 5% derates and writes only the late clock-to-output. Flat timing
  of the array misses hold at FF by 8.9 ps at `fdi_stripe[0]`.
- Array: laid out and routed on a development abstract of the placed block
  (its LEF from `3_place.odb` and an empty GDS), not on the final views, and
  its `signoff run` (`-D` pointing the views at `build/flow_array/abstract`) fails hold by 91.4 ps on 1,348 endpoints, because its ports are timed from the ideal edge while the stripe's views include the stripe's insertion delay; its trunk reaches the four `clk` pins at 96.1 to 96.3 ps at SS against the 70 ps aim. Its IR drop, bumps and the
  levels check are not measured against the real block.
- One mutant survives: the reset of the sequencer's `active` flag stuck
  inactive. CTRL.ENABLE resets to 0 and clearing it clears `active` in the
  next cycle, before any row can be accepted, so no port shows the mutant.
- The restructured sequencer was checked against its earlier version by the
  bench and by a lockstep simulation of 16 M random cycles. A formal
  equivalence proof did not converge.
- The first synthesis gave 63,876 cells against the plan's 47,000 (runs
  record *First synthesis and the outline*); the outline was sized from it.
