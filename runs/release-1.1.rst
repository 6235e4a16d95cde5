Release 1.1: clock tree rebuilt
===============================

Release 1.0 baseline power
--------------------------

Release 1.1 rebuilds the block's clock tree, and the new tree must draw less
than release 1.0's. The baseline is the power of run ``release`` (release
1.0, commit 31cffea) at TT on sign-off's workload, split by group with our
own ``make power-groups``. It reads the layout that sign-off exported, the
TT parasitics and activity of sign-off's power step in that run, the kit's
TT Liberty with the SRAMs' typical views, and the functional constraints::

    make power-groups \
      POWER_ODB=/var/cache/bothwell-release/signoff/bothwell_md/layout/final.odb \
      POWER_SPEF=/var/cache/bothwell-release/signoff/bothwell_md/parasitics/TT.spef \
      POWER_ACTIVITY=/var/cache/bothwell-release/signoff/bothwell_md/activity/activity.tcl

.. list-table:: Release 1.0 at TT, workload ``test=workload`` (mW)
   :header-rows: 1

   * - group
     - instances
     - internal
     - switching
     - leakage
     - total
   * - clock network
     - 2,262
     - 4.264
     - 3.495
     - 0.072
     - **7.831**
   * - of which tree buffers and inverters
     - 1,609
     - 3.908
     - 3.474
     - 0.069
     - 7.451
   * - of which dummy loads
     - 454
     - 0.255
     - 0.000
     - 0.003
     - 0.258
   * - of which clock gates
     - 199
     - 0.100
     - 0.021
     - 0.001
     - 0.122
   * - registers
     - 8,360
     - 7.289
     - 0.847
     - 0.023
     - 8.159
   * - combinational logic
     - 73,245
     - 4.788
     - 8.340
     - 0.051
     - 13.178
   * - SRAMs, Liberty (estimate)
     - 10
     - 30.279
     - 0.000
     - 1.289
     - 31.568
   * - SRAMs, fixed per instance (estimate)
     - 10
     -
     -
     -
     - 19.000
   * - total
     -
     - 46.619
     - 12.682
     - 1.435
     - 79.737

The clock network row is OpenSTA's Clock group, which holds every instance
whose outputs all lie in the clock network. The check forms its own groups
and requires their sums to equal the timer's, which confirms the
membership. The 199 clock gates (ICGx1) are in it, and so are the 454
inverters that the tree builder hung on the tree as dummy loads
(``clkload*``, output open). A net's switching power is booked
at its driver, so the tree's wires count here too. The one exception is the
``clk`` port's own net, which is driven from outside and counted in no
group. The internal power of the flops' clock pins stays in registers, and
that of the SRAMs' clock pins in SRAMs. The figure for the new tree to beat
is therefore 7.831 mW, of which 7.451 mW are the tree's buffers and wires.

The SRAM rows rest on the typical-only fakeram views and on the fixed
3.0 mW per 256x128 and 0.8 mW per 256x32 that the sign-off limits add to
each instance (the requirements' figures for IR analysis), so they are
estimates. Some lines of ``build/checks/power_groups.txt``::

    nets: 84822, 1810 of them in the clock network; 0 get no workload activity, 0 of them in the clock network
      activity that the timer used at the drivers: 83507 user, 515 clock, 800 unknown
      no activity in the timer: 640 fakeram_256x128/rd_out[*], 160 fakeram7_256x32/rd_out[*]
    total                             79.737    80.383    -0.80%
    clock network                      7.831     7.838    -0.08%
    PASS power: total 79.74 mW, -0.80% from sign-off's 80.38 mW (limit 1%), 0 of 84822 nets without workload activity

Our total is 0.80% under sign-off's 80.38 mW, within the check's 1%. Most
of the gap is on the 800 SRAM read-data nets. The kit's SRAM views time
``rd_out`` as a ``rising_edge`` arc from ``clk`` with no sequential model,
and OpenSTA then drops the workload's activity on those nets and on their
loads' pins. Sign-off's power step reads the SRAM views with that arc made
combinational. An OpenROAD session on the same layout, parasitics and
activity, with sign-off's SRAM views and port loads in place of ours and no
clocks defined (a trial, not kept), gave 61.379 mW before the fixed SRAM
power against sign-off's 61.383 mW. The gap is therefore the activity of
those nets, 0.47 mW of switching and most of the 0.17 mW of internal power.
The clock network differs by 0.08% only. The 515 drivers of the ungated
tree take two transitions per constraint period (888.8 ps) from the timer
in place of the workload's 888.0 ps.

``make power-groups-bad`` fails as it must on both of its inputs. Activity
written with ``/`` between instances and pins reaches only the ports
(``FAIL power: 100.0% of the nets get no workload activity``, ``1808 clock
nets get no workload activity``, total +35.04%), and an entry without its
duty stops the check at that line. An SPEF of another corner would not
serve as a bad input, because sign-off extracts every corner with the kit's
one set of RC rules and the SS, TT and FF SPEF files of run ``release`` are
identical. Glitch power is not counted,
since sign-off's activity comes from a simulation without cell delays, and
the shift mode was not measured.

Trials at the tree step
-----------------------

Release 1.0's tree came from the tree builder, with each clock gate copied
for 24 registers and the early clusters trimmed after it. The builder puts
the free registers behind six delay buffers (about 80 ps at SS) to match the
gated branches, and the trim then raised the insertion further. The new tree
keeps every sink at the same depth, with a stage cell (the gate copy, or a
BUFx2 for free registers and SRAMs) and a leaf buffer under each group of at
most 24 registers, and the trials looked for the best way to build what lies
above the stage cells.

Each trial ran the tree step on the placed database of run ``release``
(``base/3_place.odb``, 8 threads up to placement), then a global route
without repair, with 4 threads. The figures are from ``make check-clock``'s
script on the global-route estimate at SS, and from a timing session per
corner with the functional constraints for the fast corner's skew and the
registers on port paths (those that a data input reaches or that reach a
data output, 1,081 here) against the mean. Release 1.0's own tree, by the
same measure, read 361.5 to 409.7 ps (48.2 ps of skew) at this step (runs
record *Clock tree designed for its gates*), and 304.7 to 349.9 ps once
routed and extracted by signoff.

.. list-table::
   :header-rows: 1
   :widths: 8 44 18 10 20

   * - trial
     - above the stage cells
     - insertion at SS (ps)
     - FF skew (ps)
     - port registers from the mean, SS (ps)
   * - t4
     - the tree builder on the stage inputs only (``-clk_nets``), sink
       clusters of 16 within 35 um
     - 284.4 to 384.3
     - 89.1
     - -35.9 to +67.7
   * - t3, t5
     - as t4, clusters of 10 within 25 um, and of 6 within 15 um
     - 278.3 to 393.6, 301.9 to 408.6
     - 103.1, 91.5
     - up to +75.0, +82.2
   * - t6, t7, t8
     - as t4 with a root buffer at the pin, and no clustering, 4 within 12
       um, 10 within 25 um
     - 281.4 to 370.6, 301.0 to 406.5, 280.2 to 395.7
     - 86.5, 87.7, 103.3
     - up to +65.9, +76.1, +75.2
   * - t11
     - our H-tree of six levels, one tap a box, taps and leaves resized to
       the 90th percentile
     - 299.8 to 361.2
     - 56.1
     - -26.0 to +11.5
   * - t12, t13
     - as t11 with a buffer at every second level only (BUFx12f, BUFx16f)
     - 263.2 to 379.0, 277.0 to 381.3
     - 106.7, 99.4
     - -65.4 to +26.4, -64.6 to +31.7
   * - t14
     - as t11, resized to the median
     - 298.0 to 362.9
     - 59.7
     - -23.4 to +17.0
   * - t15
     - as t14, with the stage inputs of each box split into taps of at most
       eight, each placed at the centre of its loads
     - 307.0 to 338.2
     - 27.4
     - -16.4 to +16.0
   * - t16
     - as t15 with five levels
     - 290.8 to 331.7
     - 34.0
     - -16.0 to +16.5
   * - t17
     - as t15, with the port registers in groups of their own (75 leaves)
       brought to the mean of all sinks in a last pass
     - 307.6 to 336.6
     - 25.4
     - -15.1 to +10.4 (FF -11.0 to +7.2)

The tree builder, given only the stage inputs, stopped its H-tree after two
or three levels and drove each cluster buffer from a star net over up to 100
x 55 um. Those cluster buffers took 35 to 81 ps at SS (standard deviation
10.5 ps) and set the skew, whatever the cluster size. Our own H-tree with a
buffer at every level kept each level within a few picoseconds, and
buffering every second level lost that balance. The taps were the next
cause: a box by an SRAM channel held up to 20 gate copies of the staging
FIFOs, and its tap and the gates behind it ran 30 ps late. Splitting each
box's loads into taps of at most eight (t15) took the skew at FF from 59.7
to 27.4 ps and the latest sink from 362.9 to 338.2 ps. Five levels (t16)
saved 6 ps of insertion but added 10 ps of skew at SS, so six levels were
kept.

Trial t9 is t11's tree before any resizing, timed at SS with the tree
step's placement estimate. Its levels along a typical path took 15 ps for
the root buffer, 37 ps for the trunk and centre buffer, 39, 37, 28, 23, 20
and 19 ps for the six H-tree levels, 24 ps for the tap, 32 ps for the stage
(29 ps for a BUFx2, 35 ps for a gate copy) and 22 ps for the leaf. Its
registers' arrivals ran from 267.4 to 362.8 ps, with the median at 294.7 ps.

A fault in the tree step ran through trials t3 to t16. The port registers
were named as the timer names them, while the database escapes the
brackets, so only the 17 port registers without brackets in their names got
groups of their own. The trials' port figures above are therefore those of
registers grouped with their neighbours. The fault was mended in t17, which
gives 75 leaves to port registers (70 of them on ``clk``), and the last pass brings them to the mean. t17's tree
is the one that the flow now builds: skew 29.0 ps at SS and 25.4 ps at FF
at this step, against 48.2 ps for release 1.0's, and the latest sink 73 ps
earlier.

Deciding run r1
---------------

Run ``r1`` is the flow of commit b526a2f from the tree step on, on the
placed database of run ``release``: the tree step and global routing with
repair on 8 threads, detailed routing on 15, then the final report and GDS,
in a run folder of its own. It was judged by ``signoff run
signoff/bothwell_md.toml -D run=r1`` without ``--record``, by ``make
check-clock`` and ``make power-groups`` on that run's export, parasitics and
activity.

The tree step's log::

    [INFO FLW-0940] 1155 port registers
    [INFO FLW-0948] Added 221 copies of 40 clock gates, at most 24 registers a leaf
    [INFO FLW-0949] Added 282 stage buffers for free registers
    [INFO FLW-0939] 75 leaves serve port registers
    [INFO FLW-0945] H-tree of depth 6: 58 boxes, 100 taps for 547 stage inputs
    [INFO FLW-0946] Clock leaves at SS, as built: 547 leaves, means 295.4 to 341.6 ps, average 320.8 ps
    [INFO FLW-0947] Port register leaves: target 329.1 ps, 42 of 70 resized
    [INFO FLW-0946] Clock leaves at SS, balanced: 547 leaves, means 316.6 to 340.7 ps, average 328.8 ps

The hold repair after the tree left the block at -1.05 ps of setup and
+6.3 ps of hold with placement parasitics, where release 1.0's stood at
-8.8 and -27.9 ps. After global routing and its repair (43 setup and 177
hold endpoints, 189 hold buffers) the global-route estimate read +6.4 ps of
setup at SS and +6.1 ps of hold at FF in the functional mode. Detailed
routing ended with no violation after 33 minutes on 15 threads (2 h 04 min
on 8 in run ``release``), on 514,097 um of global route (528,814 um).

Routed, before any ECO, sign-off found three hold misses at FF and nothing
else that the design can change::

    fail hold/func/FF: -0.003084 ns (at least 0), fdi_stripe[0] to u_fill/in_stripe[0]$_DFF_P_/D; 2 of 17834 endpoints miss
    fail output_hold/func/FF: -0.001533 ns (at least 0), u_fill/fdo_data[160]$_DFF_P_/QN to fdo_data[160]; 1 of 466 endpoints miss
    fail record       17 of 20 items passed

The ``record`` item compares the run with ``runs/signoff.csv``, which holds
release 1.0's figures, so it fails for any new block until a run with
``--record`` writes the new figures.

The ECO's first round (run ``r1eco``) planned from sign-off's parasitics of
``r1``. They were taken from the sign-off run above rather than from the
round's own ``--only parasitics`` run, which extracts the same layout the
same way, to save ten minutes. It put four hold buffers in, at the feed
inputs ``fdi_stripe[0]``, ``fdi_stripe[1]`` and ``fdi_kind[0]`` and at the
output ``fdo_data[160]``, and predicted +2.3 ps of hold at FF. Sign-off of
``r1eco`` then passed every check but ``record``::

    SIGNOFF FAIL bothwell_md (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second round (``r1eco2``, threshold-voltage swaps) measured 75
candidates within 3 ps of a limit and chose none, since every path already
stood above its 1 ps target.

Release 1.0 against run ``r1eco``. Release 1.0's figures are those of run
``release``. The clock figures are ``make check-clock`` on sign-off's export
and SS parasitics, and the power by group is ``make power-groups`` on the
same run's TT parasitics and workload activity.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run ``r1eco``
   * - insertion at SS, earliest to latest sink
     - 304.7 to 349.9 ps
     - 285.4 to 320.3 ps (latest: ``u_fill/g_prior[4].g_entry[1].data_q[19]``)
   * - mean insertion, skew at SS
     - 330.2 ps, 45.2 ps
     - 306.9 ps, 35.0 ps
   * - setup WNS at SS, func
     - +1.6 ps
     - +7.2 ps (``fdi_data[248]`` to ``u_fill/in_data[248]``)
   * - hold WNS at FF, func / shift
     - +0.09 / +1.2 ps
     - +2.29 / +2.72 ps
   * - hold WNS at SS and TT, func
     - +10.3, +6.1 ps
     - +22.8, +11.8 ps
   * - port registers from the mean (signoff ``clocks``)
     - 24.2 ps (FF)
     - 20.3 ps at SS, 18.4 at TT, 17.5 at FF (``u_fill/fdo_data[301]``, early)
   * - clock pin slew at TT
     - 42.3 ps
     - 49.0 ps
   * - clock network power at TT
     - 7.831 mW
     - 6.006 mW (tree buffers and wires 5.855, gates 0.151)
   * - registers, combinational logic at TT
     - 8.159, 13.178 mW
     - 8.185, 12.929 mW
   * - block power at TT (signoff)
     - 80.38 mW
     - 78.34 mW
   * - static IR drop
     - 0.57%
     - 0.68% (4.76 mV)
   * - placed standard cells, cell area
     - 83,867, 10,247 um2
     - 76,450, 9,589 um2
   * - wire length
     - 426,000 um
     - 406,493 um
   * - ECO rounds with edits
     - 4
     - 1

Two aims are missed. The latest sink is 320.3 ps against the 300 ps aim:
the tree's estimate at the tree step (336.6 ps at global route) fell by only
5% once routed, where release 1.0's fell by 15%, and the path to a gated
register passes ten buffers and a clock gate. The port registers' worst
offset is 20.3 ps against our 10 ps aim: the feed output registers at the
south edge, whose leaves the last pass set to the mean with placement
parasitics, arrive 17 to 20 ps early once routed. Both stay within the
specification's limits (350 ps, and 44.4 ps for the port registers).

Not yet done: ``make signoff`` from a clean checkout of main, the views and
the array on the new block, and our own checks on it. The run above reused
run ``release``'s placement.

Release run ``release-1.1``
---------------------------

Run ``release-1.1`` is ``make -j5 signoff`` from a clean clone, with the
thread counts of the README, in one build folder. It ran in four parts,
each a ``make -j5 signoff`` in a new checkout beside the same build folder,
so that each part redid only what its checkout changed in content:

1. A clean clone of e98434b, from 09:20 UTC: synthesis to the ECO's second
   round, the block's sign-off with ``--record`` and the views' LEF, GDS and
   netlists. It repeated runs ``r1`` and ``r1eco`` exactly where they
   overlap: the tree step's log line for line, detailed routing to 406,490
   um of wire in 31 min 46 s on 15 threads, and the same four hold buffers
   and no swap in the ECO's two rounds. The block's sign-off ended at 11:25,
   2 h 05 min in, and the part was stopped there with its session.
2. A checkout of 64b5f76 (documents and ``runs/signoff.csv`` changed since
   e98434b), from 11:42: the views' Liberty (6 min), the array's flow and
   sign-off, and our own checks. Every check passed but flat timing of the
   array, which missed hold at the stripes' scan inputs (below). The part
   ended at 12:45 with that failure.
3. A checkout of 061d5dd, which gives every scan input of the array a hold
   buffer (e139451) and changes no input of the block, from 12:57 to 13:53:
   the array's flow again from synthesis, its sign-off with ``--record``,
   and every own check again. All passed.
4. A checkout of 2804e9c, whose only change to a flow input is in the
   comments of the array's ``buffers.tcl`` and ``config.mk``, from 13:57:
   the array's flow again from synthesis, its sign-off and every own check.
   The array's netlist, DEF and database came out identical byte for byte
   to those of part 3, and flat timing gave the same figures.

The block's database, sign-off, views and the checks on them come from
parts 1 and 2 and were not redone later, since nothing that they read
changed. The steps that a single run of 2804e9c needs took 2 h 05 min
(part 1), 6 min (the views' Liberty in part 2) and 56 min (part 3), about
3 h 07 min in all, against 8 h 40 min for run ``release``. A single
uninterrupted run was not made.

The verdicts::

    SIGNOFF PASS bothwell_md: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bothwell_array (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The array's ``sdc`` item is open only on its two rows that
``signoff/pending`` lists as the tool's (the array's port budgets read
against the stripes' clock pins, about 300 ps off), as in release 1.0; the
rows were tried again with signoff 1.6d in parts 2 and 3 and read the same.
Both ``--record`` runs wrote ``runs/signoff.csv``.

Flat timing of the array in part 2, on the array of 64b5f76::

    func  SS  setup WNS     11.5 TNS        0.0  hold WNS     -2.4 TNS       -7.1  FAIL (hold)
      worst hold -2.4: s3_scan_in[1] -> u_stripe3/u_fill/g_prior[1].g_entry[1].data_q[154]$_DFF_P_/SI
    func  FF  setup WNS    241.0 TNS        0.0  hold WNS    -11.9 TNS     -228.9  FAIL (hold)
      worst hold -11.9: s1_scan_in[1] -> u_stripe1/u_fill/g_prior[1].g_entry[1].data_q[154]$_DFF_P_/SI
    shift FF  setup WNS    818.3 TNS        0.0  hold WNS     -8.0 TNS      -29.7  FAIL (hold)
      worst hold -8.0: s3_scan_in[0] -> u_stripe3/u_fill/in_data[2]$_DFF_P_/SI

A session of the same script that listed every endpoint under 0 found 32 at
FF in the functional mode, all from the scan inputs of chains 0 to 7 of the
four stripes to the chains' first registers. The array's sign-off, which
times the stripes by their views, read +18.5 ps of hold at FF there. The
scan inputs' budgets count from the mean clock arrival at the registers,
and flat timing takes that reference at one register of one stripe
(``u_stripe2/u_fetch/stay[2]`` at FF). On the worst path the reference
arrives at 230.6 ps with the early derate and the capturing register of
``u_stripe1`` at 262.4 ps with the late one. Without derates the two differ
by about 7 ps; the rest is the 5% derate on the two clock paths, which
share only the array's root buffer and get no credit for it, since the
reference enters as an input delay. Between the scan input and the first
register there is only the block's own hold buffer, where the data inputs
have logic, so the scan inputs were the first to miss. In the block's own
timing, and in the array's sign-off through the views, the reference lies
in the same tree as the capturing register. Release 1.0's flat timing
passed at +1.2 ps; its scan inputs' margins were not examined for this.

The array's flow gave those inputs a BUFx6f (9.4 ps at FF). It now gives
every stripe scan input an HB4xp67 hold buffer (about 30 ps at FF), as it
gives the feed inputs an HB2xp67. In part 3 the scan inputs read +13.2 ps
(func) and +38.7 ps (shift) of hold at FF in flat timing, and at least
+165.3 ps of setup at SS. The array's worst hold is then +2.7 ps at FF
inside a stripe, the block's own shift hold path. The block's scan inputs
still carry no margin for a reference register outside the stripe; a block
that allowed for it would need a new block run, and this is listed in the
README.

Our own checks in part 3, on the signed block, its views and the new array
(part 4 repeated them with the same results):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock``
     - PASS: 285.4 to 320.3 ps at SS, mean 306.9 ps, skew 35.0 ps (limit
       350, 75); the 300 ps aim is missed
   * - ``check-clock-array``
     - PASS: clock pins 110.7 to 110.9 ps from the port (0.2 ps spread),
       skew 35.1 ps over the four instances, 396.1 to 431.2 ps from the
       array's port
   * - ``flat-timing``
     - PASS: setup +11.5 ps at SS; hold +22.8 (SS), +11.8 (TT), +2.7 ps (FF)
       in func, +22.8, +12.4, +2.7 ps in shift
   * - ``compare-arcs``
     - PASS: 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 1.4 ps, a
       delay arc at SS)
   * - ``power-groups``
     - PASS: 77.69 mW, -0.83% from sign-off's 78.34 mW; clock network
       6.006 mW
   * - ``check-vt``
     - PASS: SLVT 658 of 76,450 cells (0.9%)
   * - ``check-m7``, ``check-m7-lef``
     - PASS: every reserved track open in the routed block and in its
       abstract
   * - ``check-util``
     - PASS: 37.3% of the core less the SRAMs
   * - ``netsim-scan``
     - PASS: 8,350 scan flops in 32 chains, 38,304 output samples, 0
       mismatches
   * - ``netsim-xprop``
     - PASS: 828 ``clk`` and 183 ``rclk`` samples of the control outputs,
       none unknown
   * - ``prove-staging``, ``prove-seq-reset``
     - PASS, with their failing tasks failing as they must
   * - pin order (with the views, part 1)
     - PASS: 1,077 pins match the abstract, all 334 feed pairs at equal x

In the same checkout and on the run's build folder, every ``-bad`` target
was run after part 3, most of them beside part 4: ``checks-bad``,
``netsim-scan-bad``, ``netsim-xprop-bad``, ``views-lef-bad``,
``pin-order-bad``, ``check-clock-spread-bad``, ``flat-timing-bad``,
``compare-arcs-bad``, ``power-groups-bad`` and ``eco-swap-bad``. Each saw
its check fail on the bad input, as it must, and exited 0.

Afterwards, in a checkout of 1ecb759 on the same build folder, ``signoff
run signoff/bothwell_md.toml -D run=eco2 --release -j 13 --out
build/signoff/release_block`` applied the release bars to the block::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bothwell_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It was not run on the array, which is open on the tool's two rows.

Release 1.0 against release 1.1
-------------------------------

Every figure of release 1.1 is from run ``release-1.1``. Those of release
1.0 are from run ``release``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - aim for 1.1
   * - insertion at SS, latest sink (``make check-clock``)
     - 349.9 ps
     - 320.3 ps
     - at most 300 ps: missed
   * - skew at SS (``make check-clock``)
     - 45.2 ps
     - 35.0 ps
     - at most 60 ps: met
   * - setup WNS at SS, func
     - +1.6 ps
     - +7.2 ps
     - at least +5 ps: met
   * - hold WNS at FF, func / shift
     - +0.09 / +1.2 ps
     - +2.29 / +2.72 ps
     - at least +2 ps: met
   * - clock network power, workload, TT (``make power-groups``)
     - 7.831 mW
     - 6.006 mW (-23%)
     - lower: met
   * - block power, workload, TT (signoff)
     - 80.38 mW
     - 78.34 mW
     - lower: met
   * - ECO rounds in ``make signoff``
     - 4
     - 2 (four hold buffers, then no swap)
     - at most 2: met
   * - ``make signoff`` from a clean checkout
     - 8 h 40 min
     - about 3 h 07 min of steps (in four parts)
     - under 6 h: met, as a sum of parts
   * - port registers from the mean (signoff ``clocks``)
     - 24.2 ps
     - 20.3 ps
     - within 44.4 ps (own aim 10 ps: missed)
   * - hold WNS at SS and TT, func
     - +10.3, +6.1 ps
     - +22.8, +11.8 ps
     -
   * - clock pin slew at TT
     - 42.3 ps
     - 49.0 ps
     - at most 60 ps
   * - static IR drop, block / array
     - 0.57% / 1.36%
     - 0.68% / 1.37%
     - 1.0% / 2.0%
   * - array: clock pins, skew over four instances
     - 0.2 ps, 45.4 ps
     - 0.2 ps, 35.1 ps
     - 5 ps, 80 ps
   * - array flat timing: setup SS, hold FF
     - +25.1, +1.2 ps
     - +11.5, +2.7 ps
     - at least 0
   * - array power (signoff)
     - 322.3 mW
     - 314.1 mW
     -
   * - placed standard cells, SLVT
     - 83,867, 1,441
     - 76,450, 658
     -
   * - wire length
     - 426,000 um
     - 406,493 um
     -

Release 1.1 signs off as release 1.0 does (the block SIGNOFF PASS, the
array open only on the tool's two ``sdc`` rows, every own check passing)
and is better on every aim but the insertion delay, which three approaches
missed (README, open items). It replaces release 1.0.
