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

The picture shows the routed block as release 1.1 signs it (the ECO's
second round, `eco2`, of run `release-1.1`): the SRAM row along the north
edge with the fill port's staging (green) in the channels between the
macros, the fetch (yellow), the 16 lanes (cyan), reduction (magenta), cost
(red) and the sequencer and registers at the west edge.

![bothwell_md clock tree: H-tree green, tap nets yellow](doc/images/bothwell_md_clock_tree.png)

The second picture is the clock tree of the same database: the root buffer
at the `clk` pin (west edge, near the south-west corner), the trunk and our own H-tree of six levels
(green, in places routed across the SRAMs) and the nets from its
100 taps to the stage cells (yellow). Stage cells, leaves and registers are
not drawn. Both pictures are made by `make layout-image`
(`flow/bothwell_md/layout_image.tcl`, `clock_image.tcl`).

![The DECISIONS ECO on the routed block: new cells red, their nets yellow, the new clock gate and leaf cyan](doc/images/bothwell_md_decisions.png)

The third picture is the region of the block that release 1.2's ECO
touched (`make decisions-image`, `flow/decisions/eco_image.tcl`): the cells
that it placed (red), their nets (yellow) and the new clock gate, its leaf
and their clock nets (cyan), over the start cells (dark green), which did
not move.

The block **is signed off in release 1.3**, commit da4281e. Release 1.3
mends the register port's handling of a core reset by a functional ECO on
release 1.2's routed block: the front end decides a transfer's completion
from registered values only, and the core samples a held request afresh
after its reset (section *Release 1.3* below). Run
`release-1.3` ([runs/release-1.3.rst](runs/release-1.3.rst)) built
everything from an empty build folder: release 1.1's block through its two
ECO rounds, release 1.2's DECISIONS ECO on it, and the register port ECO on
that, then `signoff run signoff/bothwell_md_regport.toml --record` gave
`SIGNOFF PASS bothwell_md_regport: 29 passed` in both modes at every corner,
with every kept item of its `[frozen]` table passing (no start cell moved;
setup at SS +7.9 ps, hold at FF +2.39 ps). Afterwards `signoff run
--release` on that block gave `SIGNOFF PASS bothwell_md_regport: 30
passed`, its `record` item finding all 20 figures as `runs/signoff.csv`
holds them. The views, the array and our own checks of the same run are
made from the ECO's block. Releases 1.2
(d76652c), 1.1 (a70efa5) and 1.0 (31cffea) stay buildable by their commits
(sections below).

The array, `bothwell_array`, is **not signed off**. Built in the same run on
the ECO's views and judged by `signoff run signoff/bothwell_array.toml
--record`, it gives `SIGNOFF OPEN bothwell_array (not signed off): 28
passed; open: sdc`. Every check of the array passes but
`sdc`, whose two rows stand in `signoff/pending` as the tool's: signoff
counts the array's port budgets from the stripes' clock pins, while the
budgets count from the mean arrival at the registers inside them, about
300 ps later at SS. Flat timing of the array, our own check, stands in for
those rows and passes in every mode and corner, as does every other script
of our own. The rows were tried again with signoff 1.6d and read the same.
Releases 1.0 to 1.3 were made with the array open on those rows.

## Targets

Figures name the run that made them (see [runs/](runs/)). Run
`release-1.3` built every result of release 1.3 in one build folder that
started empty (runs record *Release 1.3: the register port's completion*).
Its hand-off database is the register port ECO's (run folder `regport`),
made on release 1.2's (`decisions`), and signed by
`signoff/bothwell_md_regport.toml`. `runs/signoff.csv` holds the figures
that the run's two `--record` runs wrote (the block and the array).
Release 1.2's figures (run `release-1.2`) are in the section *Release 1.2*
below.

| target | limit | measured | run |
|---|---|---|---|
| throughput | at least 32 M candidates/s | 33.05 M/s (34,039 cycles per 1000 candidates) | bench `+test=workload`, signoff's goal, run `release-1.3` |
| decision latency | at most 15 cycles | 13 cycles | bench, every run |
| feed latency, identical in every instance | at most 3 cycles | 2 cycles in every run and every instance | bench, block and array |
| setup at SS, 5% OCV, 27 ps uncertainty | WNS >= 0 | func +7.9 ps (`fdi_data[248]`, a feed input register); shift +467.8 ps (the register port's clearing write into DECISIONS); TT +108.3 ps, FF +156.2 ps | signoff `slack`, run `release-1.3` |
| hold at SS, TT and FF, 10 ps uncertainty | WNS >= 0 | func +22.8 ps (SS), +11.8 ps (TT), +2.39 ps (FF, the input `fdi_kind[0]` to `u_fill/current_q`); shift +2.73 ps (FF, inside a scan chain) | signoff `slack`, run `release-1.3` |
| port registers within 5% of the period of the mean clock arrival | 44.4 ps | 20.6 ps (SS, `u_fill/fdo_data[301]`, early); mean arrival 300.3 ps (SS), 236.3 ps (TT), 202.1 ps (FF); `rclk` 89.8 ps (SS) | signoff `clocks`, run `release-1.3` |
| clock pin slew at TT | 60 ps | 49.0 ps (signoff's `clock_slew_ps`) | signoff `clocks`, run `release-1.3` |
| SLVT share | at most 35% of cells | 0.9% (669 of 76,602 cells) | `make check-vt`, run `release-1.3` |
| clock insertion delay, skew (block, SS) | 350 ps, 75 ps (aim 300 ps, 60 ps) | 285.7 to 321.8 ps (latest: `u_cost/best_cost[31]`), mean 307.5 ps, skew 36.1 ps; insertion aim not met | `make check-clock` on signoff's layout export and SS parasitics, run `release-1.3` |
| clock pins and skew over the array (SS) | pins within 5 ps, skew 80 ps; insertion reported | pins 110.7 to 110.9 ps from the port (0.2 ps spread), skew 36.3 ps, 396.4 to 432.7 ps from the array's port | `make check-clock-array`, run `release-1.3` |
| static IR drop | 3% per rail: block 1.0%, array 2.0% | block 0.68% at most (4.75 mV); array 1.34% VDD, 1.36% VSS with the stripes drawing their power | signoff `ir`, run `release-1.3` |
| timing views against flat timing | within 10 ps | 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 1.3 ps, a delay arc) | `make compare-arcs`, run `release-1.3` |
| flat timing of the array | WNS >= 0 | PASS in every mode and corner: setup +10.5 ps (SS, inside a stripe), hold +2.7 ps (func and shift FF, inside a stripe) | `make flat-timing`, run `release-1.3` (the block's views and SPEF in the array's netlist and SPEF) |
| DRC, LVS | clean | block: clean, 0 router markers (signoff's deck on 69 of the die's 345 windows); array: clean (the deck on 312 of 1,560 windows) | signoff `drc`, `lvs`, `routing`, run `release-1.3` |
| cells | ceiling 100,000 (plan about 65,000 placed, from the first synthesis) | 64,860 synthesized (the patched RTL); 76,602 placed standard cells with repair, tree and hold buffers | signoff `size`, `make check-vt`, run `release-1.3` |
| outline | fixed at RTL freeze | 229.824 x 143.640 um (die_area_um2 33,012, the limits' goal), 37.3% of the core less SRAMs (release 1.1's placed database, which the ECOs leave in place) | `make check-util`, signoff `goals`, run `release-1.3` |
| power (TT, workload) | none | 78.32 mW a block (clock network 6.010 mW, `make power-groups`); array 313.99 mW | signoff `power`, run `release-1.3` |

## Release 1.3: the register port's completion

Release 1.3 changes how the register port front end meets a core reset
(*bothwell-md interface*, section Resets; specification, section Clocks and
resets). The front end completed a transfer on a signal that its copy of the
core reset cleared at once, so an assertion near the completing `rclk` edge
could be taken by the request, `reg_ack` and the read data's clock gate
differently: `reg_ack` could rise with the request still raised, and the
core would then answer the old access again as the reply to the host's next
transfer. In release 1.3 a single register, `core_seen`, samples the front
end's copy of the core reset, and the completion is decided from it, so all
three see the assertion at the same edge. A transfer can then still complete
at the first `rclk` edge after the assertion, and the core's request
synchronizer is cleared in the core reset, so that the core neither disturbs
the read data of such a transfer nor performs it again after a short reset.
A held access is now performed at the end of the third core cycle out of
reset. `cand_ready` still falls at once when `rst_n` asserts (open items).

The change is a functional ECO on release 1.2's routed database. The frozen
RTL, benches, model and scripts stay as they are, so `make` still rebuilds
releases 1.1 and 1.2 on the way. The RTL and bench changes are patches in
`eco/regport/`, which make applies on top of release 1.2's patched copy in
`build/regport/source`, and `make regport` is the scripted ECO in the run
folder `regport` (`flow/regport/eco.tcl`; specification, section Release
1.3). The resynthesis shows the new flop where the inverter on the front
end's reset copy stood, and the request synchronizer's reset pins, already
in the netlist, tied high. The ECO places an SDFHx1 scan flop in the
inverter's place on the register port's `rclk` leaf and in the `rclk`
chain (now 61 flops), moves the two tied pins to the nearest copy of
`core_rst_n`, removes the inverter and the two tie cells, and routes the six
changed nets again. Its sign-off configuration,
`signoff/bothwell_md_regport.toml`, has the block's limits and a `[frozen]`
table that keeps release 1.2's ports, pins, pin order, outline, placement
and clock tree. Release 1.2's configuration, its patches and its ECO stay
in use, since the new ECO starts from their database.

A tag is not carried with the repository, so release 1.3 is named by
da4281e, the commit whose flow inputs run `release-1.3` built. The commits
after it change documents, records and `runs/signoff.csv` only. `git
checkout da4281e && make signoff` rebuilds it, and the hand-off views are
build products of that make in `build/views/bothwell_md`, written from the
register port ECO's database.

| level | verdict in run `release-1.3` |
|---|---|
| `bothwell_md_regport` (the hand-off block) | SIGNOFF PASS: 29 passed, `[frozen]` 7 of 7; `--release` afterwards: SIGNOFF PASS, 30 passed (`record` 20 of 20) |
| `bothwell_array` | SIGNOFF OPEN: 28 passed; open: `sdc` (the two rows listed as the tool's, flat timing passes in their place) |
| own checks | every one passes (table under *Running make signoff*), and every `-bad` target fails as it must |

| figure | release 1.2 (run `release-1.2`) | release 1.3 (run `release-1.3`) | aim for 1.3 |
|---|---|---|---|
| `[frozen]` items | 7 of 7 against release 1.1 | 7 of 7 against release 1.2; `cells_moved` 0, `cells_added` 1, `cells_removed` 3, `nets_rerouted` 10 | every kept item passes, `cells_moved` 0: met |
| setup WNS at SS, func | +6.6 ps | +7.9 ps (`fdi_data[248]`, as before) | at least +5 ps: met |
| hold WNS at FF, func / shift | +1.96 / +2.73 ps | +2.39 ps (`fdi_kind[0]`) / +2.73 ps | at least +2 ps: met |
| block power, workload, TT | 78.32 mW | 78.32 mW | at most 0.5% higher: met |
| mutants, all / control | 29 of 30 / 19 and 18 of 20 | 29 of 30 (survivor 2) / 20 of 20 (98 and 101 set aside by signoff's rule) | the bars, 26 and 14: met |
| `rst_core`, transfers at falling `clk` edges | 31 held, 25 complete | 22 held, 34 complete | |
| `rst_core`, transfers just before a rising `clk` edge | none | 32 held, 32 complete | |
| placed standard cells | 76,604 | 76,602 | |
| `rclk` chain | 60 flops | 61 flops | |

The checks of the change itself: `make prove-regport` proves by
k-induction that the front end raises `reg_ack` exactly when the request
falls and loads `reg_rdata` only then and never while the read data
changes, that every acknowledged transfer was performed after its request
and is not performed again, and that a transfer not complete by the edge
that sees the reset waits for the core's next access. In the proof each
load of the core reset pin sees a late assertion at its own edge, and the
core is a model of `md_regs`' timing. `make prove-regport-bad` runs the same
proof on release 1.2's front end, which fails on the consistency assertion,
on a copy with a second `core_seen` stage, which fails on the read data's
stability, and with a core that keeps its view of the request over its
reset, which performs a completed transfer again. The bench's `rst_core`
judges each transfer at the `rclk` edge where the front end sees the reset,
and its second series puts the reset just before a rising `clk` edge, where
a core whose request synchronizer kept running over the reset performs a
completed write again. Sign-off's `gatesim` ran every
bench run, `rst_core` and `rst_both` included, on the final netlist.

## Release 1.2: the DECISIONS register

Release 1.2 adds one register, DECISIONS at 0x18, which counts the decisions
that the block delivers (*bothwell-md interface*, section Registers), as a
functional ECO on release 1.1's signed database. The frozen RTL, benches,
model and flow scripts stay as they are, so `make` still rebuilds release
1.1's block, and `make signoff-block` signs it as before. The RTL and bench changes are patches in
`eco/decisions/` that make applies to a copy in `build/decisions/source`,
and `make decisions` is the scripted ECO on the routed database in the run
folder `decisions` (specification, section Release 1.2: the DECISIONS
register). It has its own sign-off configuration with the same limits,
`signoff/bothwell_md_decisions.toml`, whose `[frozen]` table keeps the
ports, pins, pin order, outline, placement and clock tree of release 1.1.
In release 1.2 the views, the array and our own checks were made from this
ECO's block, and `make signoff-decisions` still signs it.

Release 1.2 is commit d76652c (its flow inputs are those of 0383802; the
commits between change documents only). A tag is not carried with the
repository, so the release is named by that commit: `git checkout d76652c
&& make signoff` rebuilds it. The ECO was developed in run `decisions`
(runs record *Release 1.2: the DECISIONS ECO*), on the ECO's second round
of run `release-1.1` in a kept build folder. The release run `release-1.2`
(runs record *Release 1.2: release run release-1.2*) then made everything
from a clean clone in one uninterrupted `make -j5 signoff` of 4 h 27 min,
exit status 0. Its DEF and netlist of release 1.1's block are byte for byte
those of run `release-1.1`, and those of the ECO byte for byte those of run
`decisions`; the three `--record` runs left `runs/signoff.csv` unchanged.
The hand-off views are build products of that run in
`build/views/bothwell_md`, as for release 1.1, written from the ECO's
database.

| level | verdict in run `release-1.2` |
|---|---|
| `bothwell_md` (release 1.1's block, rebuilt) | SIGNOFF PASS: 28 passed |
| `bothwell_md_decisions` (the hand-off block) | SIGNOFF PASS: 29 passed, `[frozen]` 7 of 7 |
| `bothwell_array` | SIGNOFF OPEN: 28 passed; open: `sdc` (two rows listed as the tool's, flat timing passes in their place) |
| own checks | every one passes (table below), and every `-bad` target fails as it must |

| figure | release 1.1 (run `release-1.1`) | release 1.2 (run `release-1.2`; run `decisions` gave the same) | aim for 1.2 |
|---|---|---|---|
| `signoff run` on `bothwell_md_decisions` | none | SIGNOFF PASS: 29 passed; `--release` on the run's block afterwards: SIGNOFF PASS, 30 passed (`record` 20 of 20) | SIGNOFF PASS and `--release` PASS: met |
| `[frozen]` items | none | all 7 pass; `cells_moved` 0, `cells_added` 189, `cells_removed` 35, `nets_rerouted` 375 | every kept item passes, `cells_moved` 0: met |
| setup WNS at SS, func | +7.2 ps | +6.6 ps (`fdi_data[248]`, as before); the new gate's enable +3.7 ps before its path was made SLVT | at least +5 ps: met |
| hold WNS at FF, func / shift | +2.29 / +2.72 ps | +1.96 ps (`fdo_data[261]`, an output of the feed) / +2.73 ps | at least +2 ps: missed by 0.04 ps in func (signoff's reference register for the port budget moved; open items) |
| block power, workload, TT | 78.34 mW | 78.32 mW | at most 0.5% higher: met |
| `compare-arcs` | worst 1.4 ps | 0 of 4,227 arcs over 10 ps, worst 1.3 ps | within 10 ps: met |
| array | OPEN on the tool's two `sdc` rows | SIGNOFF OPEN: 28 passed; open: `sdc` (the same two rows, read again with signoff 1.6d); flat timing PASS (setup +10.5 ps SS, hold +2.7 ps FF); 313.98 mW, IR 1.34% / 1.36% | the same, flat timing passing: met |
| `make signoff` from a clean checkout, one run | about 3 h 07 min in four parts | 4 h 27 min, one uninterrupted run, exit status 0 | under 6 h: met |
| clock insertion at SS, skew (`make check-clock`) | 285.4 to 320.3 ps, 35.0 ps | 285.7 to 321.8 ps, 36.1 ps | |
| pin order and the abstract's pins | | the pin table byte for byte release 1.1's; the same 1,077 pins in the LEF | unchanged: met |
| placed standard cells | 76,450 | 76,604 | |

Our own checks in run `release-1.2` (on the ECO's database, its views and
the array; `make signoff` runs them one by one beside the array's flow and
sign-off). Run `decisions` gave the same results:

| check | result |
|---|---|
| `check-clock` | PASS: 285.7 to 321.8 ps, mean 307.5 ps, skew 36.1 ps; aim of 300 ps missed |
| `check-clock-array` | PASS: pin spread 0.2 ps, skew 36.3 ps, 396.4 to 432.7 ps from the array's port |
| `check-vt` | PASS: SLVT 669 of 76,604 cells (0.9%) |
| `check-m7`, `check-m7-lef`, `check-util` | PASS: every reserved track open; 37.3% (the check reads release 1.1's placed database) |
| `netsim-scan`, `netsim-xprop` | PASS: 32 chains, chain 23 with 284 flops, 39,328 samples, 0 mismatches; no control output unknown after reset |
| `prove-staging`, `prove-seq-reset`, `prove-decisions` | PASS, and each bad task fails |
| `power-groups` | PASS: 77.67 mW, -0.83% from sign-off's 78.32 mW; clock network 6.010 mW |
| `compare-arcs` | PASS: 0 of 4,227 arcs over 10 ps (worst 1.3 ps) |
| `flat-timing` | PASS: setup +10.5 ps (SS), hold +22.8, +11.8 and +2.7 ps (SS, TT, FF) in func, +22.8, +12.4 and +2.7 ps in shift |

Every `-bad` target was run on the build of run `release-1.2` after it
ended, and failed its check as it must (runs record *Release 1.2: release
run release-1.2*).

The resynthesis of the patched RTL changes the logic of `rdata[15:0]` in
`md_regs` and adds the 16 counter flops and their clock gate. The ECO
copies 144 gates of the patched synthesis and the 17 new sequential cells
into the database, with a leaf buffer for the new gate and 27 isolation
buffers where a frozen net's new loads lie away from its own pins, and
removes the 35 gates of the old read multiplexer that are left without a
load. The 16 flops join one `clk` chain, which grows to 284 flops. Sign-off's
equivalence check proves the database against the patched synthesis, and
`make prove-decisions` proves the counter, its wrap from 0xFFFF to 0, the
clear and the read by induction.

## Release 1.1

Release 1.1 rebuilds the block's clock tree for margin and clock power, with
the RTL, outline, pins and limits of release 1.0 unchanged. Every register
sits two cells below an H-tree of our own: a stage cell (its gate's copy, or
a BUFx2 for free registers and SRAMs) and a leaf buffer for at most 24
registers, with the port registers in groups of their own. Taps and leaves
are resized to a common arrival, and the port registers' leaves to the mean
(specification, section Clock tree). The ECO has two rounds, and `make -j5
signoff` keeps its order from a clean checkout. The array gives its stripes'
scan inputs hold buffers (runs record *Release 1.1: clock tree rebuilt*).

Release 1.1 is commit a70efa5. A tag is not carried with the repository,
so the release is named by that commit. Its flow inputs are those of
2804e9c, from which run `release-1.1` built everything (the block from a
clean clone of e98434b, whose block inputs 2804e9c leaves unchanged);
a70efa5 adds documents, the pictures and the pictures' scripts. `git
checkout a70efa5 && make signoff` rebuilds the release, with its scripts
and records. The hand-off views are
build products of that run in `build/views/bothwell_md`: GDS, abstract LEF
with the reserved M7 tracks open, Liberty at SS, TT and FF, the mean clock
arrival at each corner, the final netlist, SPEF at each corner, the SDC of
each mode and the pin order table.

| level | verdict in run `release-1.1` |
|---|---|
| `bothwell_md` | SIGNOFF PASS: 28 passed |
| `bothwell_array` | SIGNOFF OPEN: 28 passed; open: `sdc` (two rows listed as the tool's, flat timing passes in their place) |
| own checks | every one passes (runs record *Release 1.1: clock tree rebuilt*), and every `-bad` target fails as it must |

| figure | release 1.0 (run `release`) | release 1.1 (run `release-1.1`) | aim for 1.1 |
|---|---|---|---|
| insertion at SS, latest sink (`make check-clock`) | 349.9 ps | 320.3 ps | at most 300 ps: missed (open items) |
| skew at SS (`make check-clock`) | 45.2 ps | 35.0 ps | at most 60 ps: met |
| setup WNS at SS, func | +1.6 ps | +7.2 ps | at least +5 ps: met |
| hold WNS at FF, func / shift | +0.09 / +1.2 ps | +2.29 / +2.72 ps | at least +2 ps: met |
| clock network power, workload, TT (`make power-groups`) | 7.831 mW | 6.006 mW | lower: met (-23%) |
| block power, workload, TT (signoff) | 80.38 mW | 78.34 mW | lower: met |
| ECO rounds in `make signoff` | 4 | 2 (four hold buffers, then no swap) | at most 2: met |
| `make signoff` from a clean checkout | 8 h 40 min | about 3 h 07 min of steps, run in four parts | under 6 h: met as a sum of parts |
| port registers from the mean, worst corner | 24.2 ps | 20.3 ps | within 44.4 ps (own aim 10 ps: missed) |
| array flat timing: hold at FF | +1.2 ps | +2.7 ps | at least 0 |
| array power (signoff) | 322.3 mW | 314.1 mW | |
| placed standard cells | 83,867 | 76,450 | |

Release 1.1 signs off as release 1.0 does and is better on every figure of
the table; it meets every aim but the insertion delay and our own 10 ps for
the port registers, so it replaces release 1.0. The array is not signed
off, and `signoff run --release` was not run on the array, since it allows
nothing open. On the block alone, `signoff run signoff/bothwell_md.toml -D
run=eco2 --release` of run `release-1.1`'s block, in a checkout of 1ecb759,
said `SIGNOFF PASS bothwell_md: 29 passed`, its `record` item finding all 20
figures as `runs/signoff.csv` holds them. Release 1.2 replaces release
1.1.

## Release 1.0

Release 1.0 is commit 31cffea, from run `release` (`make signoff` of
b10d952, the flow from RTL of 75436c3). A tag is not carried with the
repository, so the release is named by that commit: `git checkout 31cffea
&& make signoff` rebuilds it, with its own scripts and records. It signed
the block off (SIGNOFF PASS, 28 passed; setup at SS +1.6 ps, hold at FF
+0.09 ps) and left the array open on the same two `sdc` rows. Release 1.1
replaces it.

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
| `eco/` | the RTL and bench patches of each functional ECO (`decisions/` for release 1.2, `regport/` for release 1.3), applied to copies under `build/` |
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
lock,design,bench,mutants` on the block, `--only lock,design,bench` on the
hand-off block and on the array, both with the patched RTL and benches that
`make regport-source` writes, the model's unit tests, the dating of
committed files (`make test-dates`), the flow through global placement of
`bothwell_md` with its flow checks and the floorplan checker (each also shown
failing on a bad input), `signoff run --early` on both levels, and coverage of
both levels and of the hand-off block (`make coverage`). Release 1.2's
patched benches and coverage (`make function-decisions`,
`coverage-decisions`) are no longer in CI; they still run at this commit,
and at d76652c as release 1.2's CI. With the release 1.3 targets it passed
from clean clones with an empty environment, in 12 minutes 5 seconds from
a1cb3c8 with nothing else running, and in 13 minutes 10 seconds from
da4281e at the lowest priority beside run `release-1.3`'s array flow and
sign-off.
With the release 1.2 targets it passed from clean clones with an empty environment,
in 23 minutes 45 seconds from c47db79 and 15 minutes 45 seconds from
0383802 with nothing else running (the machine's detailed routing was
also slower on the day of the first: 41 against 32 minutes), and at
the lowest priority beside other runs in 25 minutes 48 seconds (d76652c,
beside a `--release` sign-off run on 13 threads), 18 minutes 37 seconds (5771bca,
beside the ECO's routing) and 26 minutes 12 seconds (8f3b229, beside the
array's flow and sign-off). Before them it passed in 13 minutes 33 seconds from a
clean clone of 1de205b (the release's scripts) with an empty environment
and nothing else running, in 16 minutes 54 seconds from d6c53ad
(22 minutes 56 seconds from 3d56c25 at the lowest priority beside the
array's flow and sign-off, and 21 minutes 17 seconds from e78e733 beside the
global routing of run `release`).

## Flow and checks

| target | what it does |
|---|---|
| `make final` | the block from RTL to GDS: synthesis, floorplan, placement with scan stitching, the clock tree (`cts_pre.tcl`: each clock gate copied for groups of at most 24 registers, a BUFx2 stage for free registers and SRAMs, a leaf buffer under each group, port registers in groups of their own, and our own H-tree of six levels with taps of at most eight loads; `cts_post.tcl`: taps and leaves resized to a common arrival, port leaves to the mean), routing with every third M7 track reserved, fill, GDS |
| `make eco`, `make eco2` | the scripted ECO stage on the routed block, in two rounds, each on the routed database of the one before and each in a run folder of its own (`eco`, `eco2`). A round extracts its start database with `signoff run --only parasitics` and times it at SS, TT and FF in both modes, one corner and mode a session (`eco_timing.tcl`, `eco_session.tcl`). Round 1: `eco_plan.py` plans hold buffers out where setup misses and hold cells (RVT, or SLVT where setup is short) where hold misses, and `eco.tcl` makes the edits and routes them with the flow's set-up on `ECO_CORES` threads. Round 2: `eco_swap.py` lists threshold-voltage swaps on the paths within 3 ps of their limit, `eco_swap.tcl` times each alone and then the whole plan in the six sessions, and `eco.tcl` swaps the masters without touching a wire. The clock edits that release 1.0's tree needed (trim buffers out, clock pins moved) stay in the scripts and no round uses them. `make signoff-block` signs `eco2`. `make eco-swap-bad` shows the swap planner stopping on a table it can't read |
| `make decisions` | release 1.2's ECO (`mk/decisions.mk`): the patched copy (`decisions-source`), its synthesis with the frozen settings (`decisions-synth`), the plan of changed and new endpoints and the cones to copy (`decisions-plan`, `flow/decisions/cones.py`), and `flow/decisions/eco.tcl` on a copy of `eco2`: copy the cones, remove the gates left without a load, place only the new cells with every start cell locked, hang the new gate on the nearest tap with a sized leaf, stitch the new flops into the nearest `clk` chain, isolate far frozen nets, make the gate's enable path SLVT, route only the changed nets on `DECISIONS_CORES` (12) threads, fill, then the flow's final report and GDS in the run folder `decisions`. Its cells are listed in `build/decisions/eco_cells.txt` |
| `make decisions-image` | the picture of the ECO's region (`flow/decisions/eco_image.tcl`) |
| `make function-decisions`, `make prove-decisions`, `make prove-decisions-bad` | release 1.2's patched benches on its patched RTL; a proof by induction that DECISIONS counts, wraps, clears, resets and reads as specified, and the same proof failing on a count that stops at 0xFFFF |
| `make regport` | release 1.3's ECO (`mk/regport.mk`): the patched copy on top of release 1.2's (`regport-source`), its synthesis with the frozen settings (`regport-synth`), and `flow/regport/eco.tcl` on a copy of `decisions`: the new scan flop in place of the inverter on the front end's reset copy, on the `rclk` leaf and chain, the request synchronizer's tied pins on the nearest copy of `core_rst_n`, routing of the changed nets only on `REGPORT_CORES` (12) threads, fill, then the flow's final report and GDS in the run folder `regport`. Its edits are listed in `build/regport/eco_cells.txt` |
| `make function-handoff`, `make prove-regport`, `make prove-regport-bad` | the hand-off block's patched benches on its patched RTL; a proof by k-induction of the register port front end against a core reset, with each load of the reset pin seeing a late assertion at its own edge and a model of the core's timing (`tests/formal/regport_*`), and the same proof failing on release 1.2's front end, on a second `core_seen` stage and on a core that keeps its view of the request over its reset |
| `make views` | abstract LEF with the reserved M7 tracks open, Liberty at SS, TT and FF (one corner a session, no driving cells, derated checks and early clock-to-output added), the mean clock arrival at each corner, netlists, SPEF, SDC by mode, GDS and the pin order table checked against the abstract (`make pin-order`), in `build/views/bothwell_md` |
| `make array` | the array from its netlist to GDS |
| `make signoff` | both levels from a clean checkout: release 1.1's block, the DECISIONS ECO on it and the register port ECO on that, the hand-off block's sign-off, the views and the array on it, `signoff run --record` on both, then the checks below. `make signoff-block` and `signoff-decisions` sign the two start blocks |
| `make checks` | clock insertion delay and skew, SLVT share, reserved M7 tracks on the routed block and on the abstract, utilization |
| `make netsim-scan`, `make netsim-xprop` | a shift through every scan chain, and a four-state reset simulation in Icarus, on the final netlist |
| `make prove-staging` | a SymbiYosys proof on `md_fill` that the prior staging FIFOs hold at most three waiting words and never write over one (`tests/formal/`) |
| `make prove-seq-reset` | a SymbiYosys proof that mutants 2 and 105 of the sequencer's reset give `md_seq`'s outputs after the first reset, behind the real reset synchronizer and CTRL register (`tests/formal/`) |
| `make flat-timing`, `make compare-arcs` | flat timing of the array from each instance's netlist and SPEF, and the block's views against flat timing |
| `make power-groups`, `make power-groups-bad` | the block's power at TT on sign-off's workload activity and TT parasitics, split into clock network, registers, combinational logic and SRAMs, in `build/checks/power_groups.txt`. It fails when its total is more than 1% from sign-off's figure for the same run, or when the workload activity does not reach the nets. The bad target gives it activity written with the wrong hierarchy divider and an entry it can't read |
| `make layout-image` | the README's two pictures of the signed block (`IMAGE_RUN` names another run folder): cells coloured by unit, and the clock tree's H-tree and tap nets (`flow/bothwell_md/layout_image.tcl`, `clock_image.tcl`), written to `doc/images/` |

Each check has a `-bad` target (`make checks-bad`, `netsim-scan-bad`,
`netsim-xprop-bad`, `views-lef-bad`, `pin-order-bad`, `check-clock-spread-bad`, `flat-timing-bad`, `compare-arcs-bad`)
that runs it on a bad input and expects it to fail. The proofs carry
their own: `make prove-staging` a task that asks for at most two waiting
words, `make prove-seq-reset` a task that lets a one-edge reset reach the
core, and `make prove-decisions-bad` and `prove-regport-bad` the inputs
above. Each must fail.

Each top-level make first gives every committed file the date of the last
commit that changed it (`flow/commit_dates.py`), so that a new checkout
beside a kept build folder redoes only the stages whose inputs changed in
content. Files with local changes keep their own dates and count as new.
`make test-dates` shows this on a scratch repository, with a git log that
the script can't read as its bad input.

### Running make signoff

`make -j5 signoff` redoes every step whose inputs changed and runs
independent steps side by side. Every stage of both flows, each ECO round,
both sign-off runs and the views are file rules of our own make. ORFS is
called with its `do-` targets, which skip its own date checks, so our graph
alone decides what is redone, and a GDS is streamed again only when its
database is newer. Five jobs are enough, since after the ECO at most four
steps are ready at once beside the own checks.

Each step has a fixed thread count, so that it gives the same result
whether it runs alone or beside others. The flow and the ECO rounds run
alone. After the ECO the sign-off runs, the views and the array's flow share
the machine with our own checks, which `make signoff` runs one after another.

| steps | variable | threads |
|---|---|---|
| block flow, synthesis to global routing, final report and GDS | `FLOW_CORES` | 8 |
| block detailed routing | `ROUTE_CORES` | 15 |
| ECO rounds: extraction, routing, final report | `ECO_CORES` | 15 |
| ECO timing sessions | | 1 each, six side by side |
| DECISIONS ECO: its session and routing, final report and GDS | `DECISIONS_CORES` | 12 |
| register port ECO: its session and routing, final report and GDS | `REGPORT_CORES` | 12 |
| block sign-off | `SIGNOFF_CORES` | 13 |
| views | | 2 a session, the three corners side by side |
| array flow | `ARRAY_CORES` | 13 |
| array sign-off | `ARRAY_SIGNOFF_CORES` | 13 |
| own checks | | 2 or fewer, one at a time (`power-groups` 4) |

OpenROAD's global placement, repair and detailed routing may come out
differently with another thread count. The routed databases of the block,
of each ECO round and of the array, and everything built on them, therefore
depend on `FLOW_CORES`, `ROUTE_CORES`, `ECO_CORES` and `ARRAY_CORES`. The
stages up to global routing keep release 1.0's 8 threads, so that the
placement is that of run `release`, on which the clock tree was designed.
Run `release` used 8 threads for the whole flow, 14 for the ECO and 4 for the
array. The tree step of a clean run at these counts repeated run `r1`'s
log line for line. The other counts should only change how long a step
takes, since sign-off, the views and our checks read finished
databases, but their results have not been compared across thread counts.

Run `release` took 8 h 40 min with every step in series, of which detailed
routing took 2 h 04 min on 8 threads and the four ECO rounds 2 h 45 min.
Run `release-1.1` ran in four parts beside one build folder (runs record
*Release 1.1: clock tree rebuilt*), about 3 h 07 min of steps. Run
`release-1.2` is one uninterrupted `make -j5 signoff` from a clean clone,
4 h 27 min from 23:27 to 03:54 UTC: release 1.1's block to its second ECO
round in 2 h 06 min (detailed routing 41 min 15 s on 15 threads, 31 min
46 s in run `release-1.1`), its sign-off beside the DECISIONS ECO (the
ECO's routing 29 min on 12 threads), the ECO's sign-off by 3 h 19 min,
then the views, the array's flow (17 min) and sign-off (44 min; its `drc`
check took 2,622 s of it) and our own checks. Run `release-1.3` ran in two
parts in one build folder that started empty, `make -j5 decisions` of 1a6014f (release 1.2's flow inputs) from 10:09 to
11:56 UTC, with the block to GDS in 38 min (detailed routing 21 min 18 s on
15 threads) and ECO round 1 redone once after the kernel killed it for
memory, then `make -j5 signoff` of da4281e from 11:57 to 13:00: the
register port ECO by 12:15 (its routing 11 min on 12 threads), its
sign-off by 12:25, and the views, the array's flow (by 12:38) and sign-off
(its `drc` check 1,264 s) with our own checks beside them.

`make -n signoff` lists more than a run does: in a dry run the files of the
patched copies count as remade, and with them everything built from them,
while a real run leaves their dates alone. After run `release-1.3` ended,
`make -j5 signoff` in its build folder ran our own checks alone, which
run on every call, in 7 minutes, and no flow step or sign-off run.

Results of our own checks in run `release-1.3`, on the register port
ECO's database, its views, the netlist simulations, the array's checks and
flat timing, and the four proofs. Those of runs `release-1.2` and
`release-1.1` are in their runs records.

| check | result |
|---|---|
| `check-clock` (SS, signoff's layout export and SS parasitics, clock-gate pins not counted as sinks) | PASS: 285.7 to 321.8 ps, mean 307.5 ps, skew 36.1 ps; aim of 300 ps missed |
| `check-clock-array` | PASS: pin spread 0.2 ps, skew 36.3 ps over the four instances, 396.4 to 432.7 ps from the array's port (reported) |
| `check-vt` | PASS: SLVT 669 of 76,602 cells (0.9%) |
| `check-m7`, `check-m7-lef` | PASS: every reserved track open in the routed block and in its abstract |
| `check-util` | PASS: 37.3% of the core less the SRAMs (release 1.1's placed database) |
| `netsim-scan` | PASS: 8,367 scan flops in 32 chains (chain 23 with 284, chain 31 on `rclk` with 61) shift with the right length and inversion, 39,360 output samples, 0 mismatches |
| `netsim-xprop` | PASS: 828 `clk` and 183 `rclk` samples of the control outputs after reset, none unknown |
| `flat-timing` | PASS: setup +10.5 ps at SS, hold +22.8 ps (SS), +11.8 ps (TT), +2.7 ps (FF) in func, +22.8, +12.4 and +2.7 ps in shift |
| `compare-arcs` | PASS: 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 1.3 ps) |
| `power-groups` | PASS: 77.67 mW, -0.83% from sign-off's 78.32 mW; clock network 6.010 mW |
| `pin-order` (with the views) | PASS: 1,077 pins match the abstract, every feed pair at equal x |
| `prove-staging` | PASS: both FIFO properties proved; the task `tight` fails as it must |
| `prove-seq-reset` | PASS: both mutants proved; the task `single_edge` fails as it must |
| `prove-decisions` | PASS: DECISIONS counts, wraps, clears, resets and reads as specified, by k-induction from every start state, every cover reached (`prove-decisions-bad` fails on a saturating count) |
| `prove-regport` | PASS: by k-induction, every cover reached (`prove-regport-bad` fails on all three of its inputs) |

RTL freeze: the RTL is frozen at the commit that adds this line. Its logic is
that of c3c6795 (4c34ea6 moved one module into a file of its own), and the
block's outline, 229.824 x 143.640 um, stays as it is. Later RTL changes need
a reason from a report, a review or a failing test.

## Open items

Each miss of `signoff run` stands in `signoff/pending` with its figure, and
the misses of our own checks under keys without a colon.

- Release 1.3: `cand_ready` is decoded from the core's reset synchronizer
  output as well as from registers, and so falls at once when `rst_n`
  asserts, at any point of the `clk` cycle. Inside the block its loads are
  reset with the core. A pipeline outside the block that samples it in
  several registers, and is not reset with the core, can take the first
  `clk` edge after the assertion differently in each. It was not changed:
  taking `rst_n` out of it moves its fall to that edge, where the interface
  and the reference model have it low, and a row offered then would be
  taken and lost with the reset. The integration notes ask for such logic
  to be reset with the block's core.
- Release 1.3: `make prove-regport` checks the front end against a model of
  the core's timing, not `md_regs`' RTL. The model has the front end's own
  reset only at the start, caps the core's view of the request at two
  `rclk` cycles late, and sees the reset pin at both synchronizers at the
  same time. The margin that keeps a completed transfer from being
  performed again (about 1.3 ns, less the reset pin's skew between the two
  synchronizers and the request's path to the core's synchronizer) is
  argued in the specification and not checked by a timing tool.
- Release 1.3: the bench's second `rst_core` series reaches the window in
  which release 1.2's request synchronizer would repeat a completed write
  in two of its 64 cases. No bench checks that a held access is performed
  at the end of the third core cycle out of reset, and the array's bench
  allows `reg_ack` to rise at the edge that sees a core reset but none of
  its runs makes that happen.
- Release 1.2: the plan's comparison of the two syntheses rests on 65,536
  random patterns, not a proof; sign-off's equivalence check proves the
  ECO's database against the patched synthesis, and a SAT proof of each cone
  was not made.
- Release 1.2: the bench checks the collisions with the core cycle of an
  access taken from a CTRL write's measured latency, on the assumption that
  every address has the same one, and only in simulation without delays.

- Clock insertion: the latest sink is 321.8 ps at SS in releases 1.2 and 1.3 (320.3
  ps in release 1.1, 349.9 ps in release 1.0, limit 350 ps), and the 300 ps
  aim is missed.
  Three approaches were tried at the tree step (runs record *Release 1.1:
  clock tree rebuilt*): the tree builder above our stage cells (t3 to t8,
  370.6 ps or more at global route), our H-tree with a buffer at every
  second level (t12, t13, 379.0 ps or more), and five levels in place of
  six (t16, 331.7 ps against 336.6 ps). The path to a gated register passes
  ten buffers and a clock gate, and the tree's wires lose only 5% from the
  global-route estimate once routed, where release 1.0's lost 15%.
- Port registers: the tree's last pass brings the port registers' leaves to
  the mean at SS with placement parasitics, and once routed the feed output
  registers arrive 17 to 20 ps early (20.6 ps at SS in release 1.2, 20.3 ps
  in release 1.1; limit 44.4 ps, our aim 10 ps).
- Scan inputs: a scan input reaches its chain's first register through
  only the block's own hold buffer, and the block meets its hold budget of
  0 with the reference register in its own tree. Flat timing of the array,
  with the reference register in another stripe, missed hold there by up to
  11.9 ps at FF until the array gave every scan input an HB4xp67 hold buffer
  (now +13.2 ps). An integrator who drives the scan inputs from elsewhere
  must allow for the same; the block's own scan inputs were not given more
  margin, since that needs a new block run.
- Hold margins at FF are small: in release 1.3 +2.39 ps at the feed input
  `fdi_kind[0]` and +2.73 ps in shift inside a chain at sign-off, and
  +2.7 ps (a chain path) in flat timing of the array. Release 1.2 missed our aim of
  +2 ps by 0.04 ps at the output `fdo_data[261]`: the port budgets count
  from a reference register that signoff picks at each corner for the mean
  clock arrival, and every flop that an ECO adds can move it (at FF
  `u_fill/cap_data[271]` in release 1.1, `u_fetch/d_src[58]` in release 1.2
  and `u_fill/g_prior[1].g_entry[1].data_q[77]` in release 1.3).
- Release 1.0: the ECO's round 3 started from parasitics copied from the `--only
  slack,clocks` run of `eco2`, the same extraction that its rule runs. Run
  `release` ran all four rounds from a clean checkout and reproduced their
  plans, netlists and DEF exactly. Round 4's verify step, which times the
  swaps with `replace_cell` on round 3's database, read one swapped register
  1.75 ps worse than sign-off. The same session on the swapped database,
  loaded afresh with the same parasitics, reads sign-off's +1.638 ps, so the
  timer's incremental update after `replace_cell` kept a stale check value
  there (`runs/eco.rst`); the error is on the safe side.
- Sign-off at the array counts the port budgets from the stripes' clock pins,
  since it does not see the registers inside the stripes, while the array's
  SDC counts them from the stripes' mean register arrival as the
  specification asks (`constraints/bothwell_array_arrival.sdc`). Its `sdc`
  check therefore reads every minimum port delay as about 300 ps off, although
  the views' Liberty carries the stripe's own tree as clock-tree-path arcs.
  Runs `release`, `release-1.1`, `decisions`, `release-1.2` and
  `release-1.3` tried the rows again with signoff 1.6d and read the same.
  They are listed as the tool's, and flat timing of the array (`make
  flat-timing`) stands in for them and passes.
- Mutants: the item passes. Release 1.3's sign-off caught 29 of 30
  (survivor 2) and 20 of 20 control mutants, with 98 and 101 set aside by
  signoff's rule. In the sign-off of run `eco4` and of run
  `release-1.1` three of 50 survived (control 18 of 20). Release 1.2's
  sign-off draws 30 from the patched RTL and catches 29 (survivor 2). Of its
  20 control mutants, the `--record` run of run `release-1.2` caught 19
  (survivor 101) and its `--release` run 18 (survivors 101 and 105), while
  in run `decisions` signoff set 101 aside by its rule ("changes only ...
  scan mode"), without proof, redrew it and caught 20 of 20: the same RTL
  and draw, judged differently from run to run. Each result passes the
  item's bar of 70%. In run `release`
  signoff proved mutant 105 equivalent (its `spread105` proof ended in 12 s,
  where in run `eco4` it stopped at the command's 16 s CPU limit, and in
  run `release-1.1` it left no log, under the same limit), which left two
  survivors (control 19 of 20). No legal input shows any of the three at a port, so no
  test was added. Mutant 101 (`push[G_ODD]` stuck at 1 in the clock gate of
  prior entry `g_prior[4].g_entry[3]`) loads that entry whenever the odd
  write position names it. `make prove-staging` proves from reset, with
  every input of `md_fill` free, that a prior staging FIFO never holds more
  than three waiting words and that its write position never names a
  waiting word, so the extra load only fills a free entry that the next push
  overwrites. Mutants 2 and 105 (`rst_n` stuck at 1 in the sequencer's
  reset of `active` and in `queue_held`) delay a clear by one edge inside a
  core reset. `make prove-seq-reset` runs `md_seq` against each mutant,
  behind the real reset synchronizer and CTRL register and with every other
  input free, and proves by induction that after the first reset the two
  give the same `cand_ready`, `flush` and stage-A row. The outputs that do
  differ for a few cycles (`busy_conflict` and `queue_full_after` while
  ENABLE is low, the block descriptor until the next block start) are
  compared only in the cycles where `md_fill` and `md_fetch` read them. That
  condition is a reading of those two modules, not part of the proof, and
  scan mode is not covered. Its task `single_edge` lets a one-edge reset
  reach the core and fails as it must: mutant 2 then sends an abandon token
  that `md_seq` does not. A bench with a stress stream for mutant 101 (every
  odd word of a window back to back, kind-3 beats between them, blocks that
  read every word) passed with the mutant on, as the proof predicts; it was
  not added.
- The restructured sequencer was checked against its earlier version by the
  bench and by a lockstep simulation of 16 M random cycles. A formal
  equivalence proof did not converge.
- The first synthesis gave 63,876 cells against the plan's 47,000 (runs
  record *First synthesis and the outline*); the outline was sized from it.
