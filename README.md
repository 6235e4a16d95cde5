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

The picture shows the routed block after its ECO stage (run `eco` of 93d8a1a): the
SRAM row along the north edge with the fill port's staging (green) in the
channels between the macros, the fetch (yellow), the 16 lanes (cyan),
reduction (magenta), cost (red) and the sequencer and registers at the west
edge.

The design is **not signed off**. Both levels have been taken to GDS and
through a whole `signoff run` in both modes at every corner. The block meets
every check of signoff but slack (SIGNOFF FAIL: slack). After the ECO stage
planned from sign-off's parasitics at each corner (run `eco` of 93d8a1a),
its misses are setup at SS -15.3 ps at one feed input register, hold at FF
-10.6 ps at 58 feed input and feed decode registers (179 ps in all), and hold
in scan shift at FF -5.0 ps on three scan paths between feed input
registers; TT hold is met. The ECO's timing tables did not foresee the
clock edits' effect at those registers (see [runs/eco.rst](runs/eco.rst)), and the
clock's insertion delay ends 1.6 ps over its 350 ps limit in our own
`check-clock`. The array fails only on levels, since the block is not signed
off, keeps two sdc rows open as the tool's, and was not rebuilt on the block
of run `eco` of 93d8a1a. Every miss stands in `signoff/pending`.

## Targets

Figures name the run that made them (see [runs/](runs/)). Run `base` of
5362c09 is the whole flow from RTL on a new machine; it reproduced run `tree`
(8a15748) cell for cell. Run `eco` of 93d8a1a is the ECO stage of that commit
on it, judged by `signoff run signoff/bothwell_md.toml -D run=eco --record`
and, first, by `--only slack,clocks`. Rows marked run `eco` of 4639c19 or
run `tree` come from the previous session's runs, which this one did not
repeat at the block's level. The array is `make array` on the views of run
`tree`, judged by `signoff run signoff/bothwell_array.toml --record`. A clean
`make signoff` of both levels from one commit has not been run.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 32 M candidates/s | 33.05 M/s (34,039 cycles per 1000 candidates) | bench `+test=workload`, signoff's goal on run `eco` of 93d8a1a |
| decision latency | at most 15 cycles | 13 cycles | bench, every run |
| feed latency, identical in every instance | at most 3 cycles | 2 cycles in every run and every instance | bench, block and array |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | func -15.3 ps (1 endpoint, `fdi_data[311]` into `u_fill/in_data[311]`); shift over +5,600 ps (ECO tables) | signoff `slack`, run `eco` of 93d8a1a |
| hold at SS, TT and FF, 10 ps uncertainty | WNS >= 0 | func: TT met, FF -10.6 ps (58 endpoints: feed decode registers `odd_q`, `even_q` and feed input registers, 179 ps in all); shift: FF -5.0 ps (3 scan paths) | signoff `slack`, run `eco` of 93d8a1a |
| port registers within 5% of the period of the mean clock arrival | 44.4 ps | 24.3 ps (FF, `u_fill/in_data[76]`; 0 of 1,120 port registers over) | signoff `clocks`, run `eco` of 93d8a1a |
| clock pin slew at TT | 60 ps | passed (35.0 ps in run `eco` of 4639c19) | signoff `clocks`, run `eco` of 93d8a1a |
| SLVT share | at most 35% of cells | 1.7% (1,399 of 83,809 cells) | `make check-vt`, run `eco` of 93d8a1a |
| clock insertion delay, skew (block, SS) | 350 ps, 75 ps (aim 300 ps, 60 ps) | 304.7 to 351.6 ps (over, at `u_fill/g_prior[1].g_entry[0].data_q[44]`), mean 330.3 ps, skew 46.9 ps | `make check-clock` with signoff's SS parasitics, run `eco` of 93d8a1a (run `eco` of 4639c19: 303.9 to 348.6 ps, skew 44.7 ps) |
| clock pins and skew over the array (SS) | pins within 5 ps, skew 80 ps; insertion reported | pins 111.3 to 111.5 ps from the port (0.2 ps spread), skew 44.9 ps, 415.2 to 460.1 ps from the array's port | `make check-clock-array` |
| static IR drop | 3% per rail: block 1.0%, array 2.0% | block 0.51% VDD, 0.57% VSS (run `eco` of 93d8a1a); array not judged with the stripes' power (see open items) | signoff `ir` |
| timing views against flat timing | within 10 ps | 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 1.9 ps) | `make compare-arcs`, views of run `tree` |
| flat timing of the array | WNS >= 0 | setup +25.1 ps (SS), hold +2.4 ps (func FF), +6.5 ps (shift FF) | `make flat-timing`, array on the views of run `tree` |
| DRC, LVS | clean | block: clean, 0 router markers (run `eco` of 93d8a1a); array: clean, 0 router markers | signoff `drc`, `lvs`, `routing` |
| cells | ceiling 100,000 (plan about 65,000 placed, from the first synthesis) | 64,136 synthesized; 61,877 in signoff's count (buffers and ties aside); 83,809 placed standard cells with repair, tree and hold buffers | signoff `size`, `make check-vt`, run `eco` of 93d8a1a |
| outline | fixed at RTL freeze | 229.824 x 143.640 um (die_area_um2 33,012, the limits' goal), 37.3% of the core less SRAMs | `make check-util`, signoff `goals` |
| power (TT, workload) | none | 80.35 mW a block | signoff `power`, run `eco` of 93d8a1a |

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
both levels (`make coverage`). It passed in 21 minutes 45 seconds from a
clean clone of b8424a4 with an empty environment, run at the lowest
priority beside an 8-thread detailed route (10 minutes 16 seconds from
4639c19 beside lighter runs).

## Flow and checks

| target | what it does |
|---|---|
| `make final` | the block from RTL to GDS: synthesis, floorplan, placement with scan stitching, clock tree with clock gates copied by location, SLVT buffers and early leaf clusters trimmed (`cts_pre.tcl`, `cts_post.tcl`), routing with every third M7 track reserved, fill, GDS |
| `make eco` | the scripted ECO stage on the routed block. `make eco-plan` first extracts the start database with `signoff run --only parasitics` and times it at SS, TT and FF in both modes, one corner and mode a session (`eco_timing.tcl`); the clock plan (trim buffers out of the latest clusters, BUFx16f leaf buffers where clock slew is high) is decided at SS and applied in every session, and `eco_plan.py` chooses hold buffers to remove where setup misses and hold cells (RVT, or SLVT where setup is short) to insert where hold misses. `eco.tcl` then makes the edits and routes them with the flow's set-up on 14 threads, in a run folder of its own (`eco`), which `make signoff` signs |
| `make views` | abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF (one corner a session, no driving cells, derated checks and early clock-to-output added), the mean clock arrival at each corner, netlists, SPEF, SDC by mode, GDS and the pin order table checked against the abstract (`make pin-order`), in `build/views/bothwell_md` |
| `make array` | the array from its netlist to GDS |
| `make signoff` | both levels from a clean checkout, `signoff run` on each with `--record`, then the checks below |
| `make checks` | clock insertion delay and skew, SLVT share, reserved M7 tracks on the routed block and on the abstract, utilization |
| `make netsim-scan`, `make netsim-xprop` | a shift through every scan chain, and a four-state reset simulation in Icarus, on the final netlist |
| `make flat-timing`, `make compare-arcs` | flat timing of the array from each instance's netlist and SPEF, and the block's views against flat timing |

Each check has a `-bad` target (`make checks-bad`, `netsim-scan-bad`,
`netsim-xprop-bad`, `views-lef-bad`, `pin-order-bad`, `check-clock-spread-bad`, `flat-timing-bad`, `compare-arcs-bad`)
that runs it on a bad input and expects it to fail.

Results of the checks on run `eco` of 93d8a1a (`check-clock`, `check-vt`),
run `tree` (the rest of the block's checks; the ECO changes only the clock
tree's leaves and port buffers, and these were not run again on it) and the
array built on the views of run `tree`:

| check | result |
|---|---|
| `check-clock` (SS, signoff's SS parasitics, clock-gate pins not counted as sinks) | FAIL: 304.7 to 351.6 ps, mean 330.3 ps, skew 46.9 ps (run `eco` of 93d8a1a; run `eco` of 4639c19 passed at 348.6 ps and 44.7 ps, run `tree` was 352.0 ps and 35.5 ps, FAIL); aim of 300 ps missed |
| `check-clock-array` | PASS: pin spread 0.2 ps, skew 44.9 ps over the four instances; 415.2 to 460.1 ps from the array's port (reported) |
| `check-vt` | PASS: SLVT 1,399 of 83,809 cells (1.7%, run `eco` of 93d8a1a) |
| `check-m7`, `check-m7-lef` | PASS: 1,197 reserved tracks open in the routed block and in the abstract |
| `check-util` | PASS: 37.3% of the core less the SRAMs |
| `netsim-scan` | PASS: 32 chains shift with the right length and inversion |
| `netsim-xprop` | PASS: 828 `clk` and 183 `rclk` samples of the control outputs after reset, none unknown |
| `flat-timing` | PASS: every mode and corner; setup +25.1 ps at SS, hold +2.4 ps (func FF) and +6.5 ps (shift FF) |
| `compare-arcs` | PASS: 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 1.9 ps) |
| `pin-order` | PASS on run `tree`: 1,077 pins match the abstract, all 334 feed pairs at equal x |

RTL freeze: the RTL is frozen at the commit that adds this line. Its logic is
that of c3c6795 (4c34ea6 moved one module into a file of its own), and the
block's outline, 229.824 x 143.640 um, stays as it is. Later RTL changes need
a reason from a report, a review or a failing test.

## Open items

Each miss of `signoff run` stands in `signoff/pending` with its figure, and
the misses of our own checks under keys without a colon.

- Block, run `eco` of 93d8a1a: setup at SS misses by 15.3 ps at
  `fdi_data[311]`, hold at FF by 10.6 ps (58 endpoints, 179 ps in all) and
  hold in shift at FF by 5.0 ps (3 scan paths). The ECO planned its port
  edits from per-corner timing tables with its clock edits applied, but at
  `fdi_data[311]` sign-off's required time came out 26 ps earlier than the
  table's, for reasons not yet separated, and the tables held no
  register-to-register paths, where the shift misses are. `u_fill/odd_q` (17 ps of
  setup at SS for 10.6 ps of hold at FF) and many feed input registers with
  18 to 35 ps of setup fit no buffer of the kit. Next: the clock edits as a
  routed round of their own ahead of the port plan, register-to-register
  paths in the tables, and an early clock branch for the feed decode
  registers (runs record *ECO on the routed block*).
- Clock: after run `eco` of 93d8a1a the latest register is 351.6 ps from
  the port, 1.6 ps over the 350 ps limit, since that ECO took three trim
  buffers out where run `eco` of 4639c19 took six; the 300 ps aim is not met
  (mean 330.3 ps). The
  builder puts six delay buffers (about 80 ps) ahead of the register tree to
  match the clock-gate tree (runs record *Clock tree designed for its gates*).
- Array: the block views and the array come from run `tree`, not from
  either ECO run, and the array's `levels` check fails because the block is not signed
  off. For the same reason the stripes drew no power in the array's power and
  IR checks, so the rebuilt grid has no IR figure on this build (1.19% and
  0.92% on the earlier array database with the stripes at full power).
- Sign-off at the array counts the port budgets from the stripes' clock pins,
  since it does not see the registers inside the stripes, while the array's
  SDC counts them from the stripes' mean register arrival as the
  specification asks (`constraints/bothwell_array_arrival.sdc`). Its `sdc`
  check therefore reads every minimum port delay as 306 ps off; these rows
  are listed as the tool's, and flat timing of the array (`make flat-timing`)
  stands in for them and passes.
- `make signoff` from a clean checkout has not been run on this commit. The
  block's figures come from run `base` of 5362c09 (the flow from RTL in a
  fresh checkout, `make final`) and the ECO stage of 93d8a1a on it, run as
  `make eco-only` and `make signoff-block -o eco`; the array's from the
  previous session.
- One mutant survives: the reset of the sequencer's `active` flag stuck
  inactive. CTRL.ENABLE resets to 0 and clearing it clears `active` in the
  next cycle, before any row can be accepted, so no port shows the mutant.
- The restructured sequencer was checked against its earlier version by the
  bench and by a lockstep simulation of 16 M random cycles. A formal
  equivalence proof did not converge.
- The first synthesis gave 63,876 cells against the plan's 47,000 (runs
  record *First synthesis and the outline*); the outline was sized from it.
