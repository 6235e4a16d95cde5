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

The picture shows the routed block after its ECO stage (run `eco`): the
SRAM row along the north edge with the fill port's staging (green) in the
channels between the macros, the fetch (yellow), the 16 lanes (cyan),
reduction (magenta), cost (red) and the sequencer and registers at the west
edge.

The design is **not signed off**. Both levels have been taken to GDS and
through a whole `signoff run` in both modes at every corner. The block meets
every check but slack (SIGNOFF FAIL: slack). Its misses are all at the feed
input registers, whose hold buffers run out of setup budget before the -30 ps
minimum input delay is met at FF. The array fails only on levels, since the
block is not signed off, and keeps two sdc rows open as the tool's. Every miss
stands in `signoff/pending`.

## Targets

Figures name the run that made them (see [runs/](runs/)). Run `tree` is the
flow of 8a15748 from the placed database of run `base` (the clock tree step
onwards, same RTL and placement scripts); run `eco` is the ECO stage of this
commit on run `tree`, judged by `signoff run signoff/bothwell_md.toml -D
run=eco --record`. The array is `make array` on the views of run `tree`, judged
by `signoff run signoff/bothwell_array.toml --record`. A clean `make signoff`
from this commit has not been run.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 32 M candidates/s | 33.05 M/s (34,039 cycles per 1000 candidates) | bench `+test=workload`, signoff's goal on run `eco` |
| decision latency | at most 15 cycles | 13 cycles | bench, every run |
| feed latency, identical in every instance | at most 3 cycles | 2 cycles in every run and every instance | bench, block and array |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | func -18.5 ps (2 endpoints, `fdi_data[311]` and `fdi_data[87]` into `u_fill/in_data`); shift +550 ps | signoff, run `eco` |
| hold at SS and FF, 10 ps uncertainty | WNS >= 0 | func: SS +10.3 ps, TT -13.4 ps, FF -30.5 ps (60 feed input registers); shift: FF -5.5 ps (3 endpoints) | signoff, run `eco` |
| port registers within 5% of the period of the mean clock arrival | 44.4 ps | 24.2 ps (worst corner) | signoff `clocks`, run `eco` |
| clock pin slew at TT | 60 ps | 35.0 ps | signoff `clocks`, run `eco` |
| SLVT share | at most 35% of cells | 1.6% (1,349 of 83,743 cells, run `tree`) | `make check-vt` |
| clock insertion delay, skew (block, SS) | 350 ps, 75 ps (aim 300 ps, 60 ps) | 303.9 to 348.6 ps, mean 330.1 ps, skew 44.7 ps | `make check-clock` with signoff's SS parasitics, run `eco` |
| clock pins and skew over the array (SS) | pins within 5 ps, skew 80 ps; insertion reported | pins 111.3 to 111.5 ps from the port (0.2 ps spread), skew 44.9 ps, 415.2 to 460.1 ps from the array's port | `make check-clock-array` |
| static IR drop | 3% per rail: block 1.0%, array 2.0% | block 0.57% (run `eco`); array not judged with the stripes' power (see open items) | signoff `ir` |
| timing views against flat timing | within 10 ps | 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 1.9 ps) | `make compare-arcs`, views of run `tree` |
| flat timing of the array | WNS >= 0 | setup +25.1 ps (SS), hold +2.4 ps (func FF), +6.5 ps (shift FF) | `make flat-timing`, array on the views of run `tree` |
| DRC, LVS | clean | block: clean, 0 router markers (run `eco`); array: clean, 0 router markers | signoff `drc`, `lvs`, `routing` |
| cells | ceiling 100,000 (plan about 65,000 placed, from the first synthesis) | 64,136 synthesized; 61,877 in signoff's count (buffers and ties aside); 83,752 placed standard cells with repair, tree and hold buffers | signoff `size`, run `eco` |
| outline | fixed at RTL freeze | 229.824 x 143.640 um (die_area_um2 33,012, the limits' goal), 37.3% of the core less SRAMs | `make check-util`, signoff `goals` |
| power (TT, workload) | none | 80.3 mW a block | signoff `power`, run `eco` |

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
both levels (`make coverage`). It took 10 minutes 16 seconds from a clean
clone of 4639c19 with an empty environment (flow on 8 threads, beside other runs).

## Flow and checks

| target | what it does |
|---|---|
| `make final` | the block from RTL to GDS: synthesis, floorplan, placement with scan stitching, clock tree with clock gates copied by location, SLVT buffers and early leaf clusters trimmed (`cts_pre.tcl`, `cts_post.tcl`), routing with every third M7 track reserved, fill, GDS |
| `make eco` | the scripted ECO stage on the routed block: trim buffers out of the latest clock clusters, stronger leaf buffers where clock slew is high, hold buffers out of inputs that miss setup and into pins that miss hold, routed with the flow's set-up in a run folder of its own (`eco`), which `make signoff` signs |
| `make views` | abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF (one corner a session, no driving cells, derated checks and early clock-to-output added), the mean clock arrival at each corner, netlists, SPEF, SDC by mode, GDS and the pin order table checked against the abstract (`make pin-order`), in `build/views/bothwell_md` |
| `make array` | the array from its netlist to GDS |
| `make signoff` | both levels from a clean checkout, `signoff run` on each with `--record`, then the checks below |
| `make checks` | clock insertion delay and skew, SLVT share, reserved M7 tracks on the routed block and on the abstract, utilization |
| `make netsim-scan`, `make netsim-xprop` | a shift through every scan chain, and a four-state reset simulation in Icarus, on the final netlist |
| `make flat-timing`, `make compare-arcs` | flat timing of the array from each instance's netlist and SPEF, and the block's views against flat timing |

Each check has a `-bad` target (`make checks-bad`, `netsim-scan-bad`,
`netsim-xprop-bad`, `views-lef-bad`, `pin-order-bad`, `check-clock-spread-bad`, `flat-timing-bad`, `compare-arcs-bad`)
that runs it on a bad input and expects it to fail.

Results of the checks on run `eco` (clock), run `tree` (the rest of the
block's checks; the ECO changes only the clock tree's leaves and port buffers)
and the array built on the views of run `tree`:

| check | result |
|---|---|
| `check-clock` (SS, signoff's SS parasitics, clock-gate pins not counted as sinks) | PASS: 303.9 to 348.6 ps, mean 330.1 ps, skew 44.7 ps (run `eco`; run `tree` was 352.0 ps and 35.5 ps, FAIL); aim of 300 ps missed |
| `check-clock-array` | PASS: pin spread 0.2 ps, skew 44.9 ps over the four instances; 415.2 to 460.1 ps from the array's port (reported) |
| `check-vt` | PASS: SLVT 1,349 of 83,743 cells (1.6%) |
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

- Block, run `eco`: setup at SS misses by 18.5 ps on two feed inputs, and
  hold by 30.5 ps at FF (60 endpoints), 13.4 ps at TT and 5.5 ps in shift at
  FF, all at the feed input registers (`u_fill/in_*`) and the feed decode
  registers. The -30 ps minimum input delay needs about 60 ps of path at FF,
  while a BUFx2 hold buffer gives about 10 ps at FF for 28 ps at SS, so the
  310 ps setup budget runs out first. Next: an early clock branch for these
  registers, and delay cells with a larger fast-corner share (runs record
  *ECO on the routed block*).
- Clock: the limits are met, but the 300 ps aim is not (mean 330.1 ps). The
  builder puts six delay buffers (about 80 ps) ahead of the register tree to
  match the clock-gate tree (runs record *Clock tree designed for its gates*).
- Array: the block views and the array come from run `tree`, not from run
  `eco`, and the array's `levels` check fails because the block is not signed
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
- `make signoff` from a clean checkout has not been run on this commit; the
  block's figures come from runs `tree` and `eco` as described above.
- One mutant survives: the reset of the sequencer's `active` flag stuck
  inactive. CTRL.ENABLE resets to 0 and clearing it clears `active` in the
  next cycle, before any row can be accepted, so no port shows the mutant.
- The restructured sequencer was checked against its earlier version by the
  bench and by a lockstep simulation of 16 M random cycles. A formal
  equivalence proof did not converge.
- The first synthesis gave 63,876 cells against the plan's 47,000 (runs
  record *First synthesis and the outline*); the outline was sized from it.
