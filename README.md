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

![bothwell_md after detailed placement](doc/images/bothwell_md_placed.png)

The picture shows the placed block: the SRAM row along the north edge with
the fill port's staging in the channels between the macros, and the fetch,
lanes, reduction and cost logic in the band below.

The design is **not signed off**. This state covers the full-size RTL, its
testbench and reference model, the constraints, and the flow through detailed
placement. Routing, the hand-off views and the full `signoff run` are the next
work.

## Targets

Figures name the run that made them (see [runs/](runs/)).

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 32 M candidates/s | 33.05 M/s (34,039 cycles per 1000 candidates) | bench `+test=workload`, c3c6795 |
| decision latency | at most 15 cycles | 13 cycles | bench, every run, c3c6795 |
| feed latency, identical in every instance | at most 3 cycles | 2 cycles in every run and every instance | bench, block and array, c3c6795 |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | -8.7 ps, TNS -8.7 ps, one endpoint, after detailed placement (not routed) | placement of c3c6795 |
| hold at SS and FF, 10 ps uncertainty | WNS >= 0 | not yet measured (needs the clock tree) | |
| SLVT share | at most 35% of cells | 0.0% after detailed placement | placement of c3c6795 |
| clock insertion delay, skew | 350 ps, 80 ps (block aims at 280 ps, 60 ps) | not yet measured | |
| static IR drop | 3% per rail (block 1.0%, array 2.0%) | not yet measured | |
| timing views against flat timing | within 10 ps | not yet measured | |
| cells | ceiling 100,000 (plan about 50,000) | 63,876 at first synthesis, 64,113 at c3c6795, 65,049 placed | synthesis and placement |
| outline | 1.6:1, 52% utilization at first synthesis | 229.824 x 143.640 um (33,012 um2 die), 51.7% at synthesis, 54.4% placed | first synthesis, placement of c3c6795 |
| DRC, LVS | clean | not yet measured | |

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
lock,design,bench,mutants` on the block, the model's unit tests, the flow
through global placement of `bothwell_md` with its flow checks and the
floorplan checker (each also shown failing on a bad input), and `signoff run
--early` on both levels. It took 8 minutes 47 seconds from a clean checkout of 9359c99 (flow on 8 threads).

Other targets: `make vectors` regenerates the testbench vectors from the
model, `make place` runs the flow through detailed placement, and `make
timing-detailed` reports setup and hold from the placed database.

## Open items

- Clock tree, hold repair, routing, antennas, fill, GDS, the hand-off views
  (abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF,
  netlist, SPEF, SDC) and the whole `signoff run` of both levels are not built
  yet, so the design has no sign-off verdict beyond the partial runs named
  above.
- Setup at SS after detailed placement misses by 8.7 ps on one endpoint
  (`cand_valid` into the QUEUE bit of STATUS, through the block queue's
  free-place test). Hold is -40.6 ps at SS and -52.2 ps at FF before the
  clock tree and is not repaired.
- The grid keeps off the reserved M7 tracks, but signal routing is not yet
  barred from them, and the script that checks the routed block for them is
  not written.
- Own scripts not yet written: flat timing of the array, views against flat
  timing, clock insertion delay and skew, scan shift simulation through every
  chain, the four-state reset simulation in Icarus, the SLVT count on the
  routed netlist. The SLVT share and utilization above come from the flow's
  own placed-database report and the floorplan checker.
- One mutant survives: the reset of the sequencer's `active` flag stuck
  inactive. CTRL.ENABLE resets to 0 and clearing it clears `active` in the
  next cycle, before any row can be accepted, so no port shows the mutant.
  The regs run's catch of a repeated register access has a margin of one to
  two core cycles.
- The restructured sequencer was checked against its earlier version by the
  bench and by a lockstep simulation of 16 M random cycles. A formal
  equivalence proof did not converge.
- The first synthesis gave 63,876 cells against the plan's 47,000 (runs
  record *First synthesis and the outline*); the outline was sized from it.
- The array level has constraints, a bench and early sign-off on its
  synthesized netlist only. Its layout, M9 grid, bumps and clock trunk are
  not built.
