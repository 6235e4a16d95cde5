Runs
====

Every flow run of ``bothwell_md`` that decided something, newest last. Setup
is judged at SS (5% OCV, 27 ps uncertainty) and hold at SS and FF. Up to
detailed placement the figures come from the placed database with placement
parasitics, and hold is not repaired before the clock tree. After global
routing they come from global-route parasitics, and after detailed routing
from ``signoff run``. The DRC column counts the router's and sign-off's
markers. ``runs/signoff.csv`` holds the figures that ``signoff run --record``
wrote.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - DRC
     - cells, utilization
   * - first synthesis and placement
     - working tree of 39ba41f
     - detailed placement
     - -144.9 / -5,877.8 (97 endpoints)
     - -40.6 / -52.2
     - not routed
     - not run
     - 63,876 synthesized, 65,355 placed
   * - sequencer rework
     - working tree between 62ece13 and c3c6795
     - detailed placement
     - -3.3 / -3.3 (1 endpoint)
     - -40.7 / -52.2
     - not routed
     - not run
     - 54.1%
   * - placement of c3c6795
     - c3c6795
     - detailed placement
     - -8.7 / -8.7 (1 endpoint)
     - -40.6 / -52.2
     - not routed
     - not run
     - 64,113 synthesized, 65,049 placed, 54.4%
   * - first clock tree
     - c3c6795 RTL, working tree before c288e06
     - global routing
     - -14.4 / -210.2 (47 endpoints)
     - hold FF -66.4 (326 endpoints)
     - 0
     - not routed
     - 1,693 hold buffers at the tree step
   * - c288e06 (run ``first``)
     - c288e06
     - GDS, ``signoff run``
     - -53.4 / -557 (66 endpoints, signoff)
     - SS 0 / FF -3.3 (3 endpoints)
     - 0
     - 2 (M4 spacing at two stacked SRAMs); signoff DRC and LVS clean
     - 64,136 synthesized; 37.3% of the core less SRAMs
   * - ECO on ``first`` (threshold-voltage swaps)
     - 403e6b8 and later
     - GDS, partial ``signoff run``
     - -4.0 (21 endpoints, signoff)
     - FF -2.5 (3 endpoints)
     - 0
     - LVS: 79 nets open
     - 43 cells swapped; not used
   * - second pass, stopped (SRAM gap, new grid)
     - 403e6b8 scripts, c288e06 constraints
     - detailed routing, stopped
     - not measured
     - not measured
     - 0
     - 2 markers after 40 iterations, then stopped by the memory limit
     - not measured
   * - 617d838 (run ``base``)
     - 617d838
     - GDS, ``signoff run --record``
     - -4.1 / -7.9 (4 endpoints, signoff)
     - SS +6.6 / FF -11.1 (2 endpoints); output hold FF -2.6
     - 0
     - 0; signoff DRC and LVS clean
     - 81,856 placed standard cells; IR 0.51% / 0.46%
   * - ECO on ``base`` (buffers out and in)
     - 617d838 and later
     - incremental detailed routing, stopped
     - flow: -4.8 before the edits
     - flow: -11.2 before the edits
     - 0
     - 178 markers after 64 iterations
     - 14 buffers removed, 12 inserted; not used
   * - array on the views of ``base``
     - c3fd9a0
     - GDS, ``signoff run --record``
     - +73.6 (views)
     - +18.9 (views); flat FF -8.9
     - 0
     - 0; LVS clean; DRC 210 V8 spacing
     - IR 2.30% / 2.61%

   * - clock-tree trials A to I (tree step and global route from ``base``)
     - 4f43af8 working tree
     - global routing, no repair
     - not judged
     - not judged
     - not measured
     - not routed
     - SS skew 48.2 to 126.9 ps (global-route estimate); trial F chosen
   * - run ``tree`` (gate copies, SLVT tree, trim)
     - 8a15748
     - GDS, ``signoff run --record``
     - -4.2 (2 endpoints, signoff)
     - FF -31.8 (50 endpoints), TT -14.0, shift FF -6.8
     - 0
     - 0; signoff DRC and LVS clean
     - 83,743 placed standard cells; clock 316.5 to 352.0 ps, skew 35.5 ps
   * - run ``eco`` (ECO stage on ``tree``)
     - 4639c19
     - GDS, ``signoff run --record``
     - -18.5 (2 endpoints, signoff)
     - FF -30.5 (60 endpoints), TT -13.4, shift FF -5.5
     - 0
     - 0; signoff DRC and LVS clean
     - 6 trim buffers out, 2 leaf buffers upsized, 4 hold buffers out, 21 in; clock 303.9 to 348.6 ps, skew 44.7 ps
   * - array on the views of ``tree``
     - 4639c19
     - GDS, ``signoff run --record``
     - +74.1 (views); flat SS +25.1
     - flat FF +2.4 (func), +6.5 (shift)
     - 0
     - 0; LVS clean; DRC clean
     - IR not judged (stripes drew no power, see record); pin spread 0.2 ps, skew 44.9 ps
   * - run ``base`` of 5362c09 (the whole flow on a new machine)
     - 5362c09
     - GDS; ``signoff run --only parasitics`` and the ECO's timing tables
     - -14.7 (2 endpoints, tables with the clock plan applied)
     - FF -32.2 (60 endpoints), TT -15.5, shift FF -7.2 (tables)
     - 0
     - 0 router markers
     - 83,743 placed standard cells, as run ``tree``; detailed routing took about 2 h 35 min on 8 threads
   * - run ``eco`` of 93d8a1a (ECO planned per corner, on ``base``)
     - 93d8a1a
     - GDS, ``signoff run --only slack,clocks``, then ``signoff run --record``
     - -15.3 (1 endpoint, signoff)
     - FF -10.6 (58 endpoints), TT met, shift FF -5.0 (3 endpoints)
     - 0
     - 0 router markers
     - 3 trim buffers out, 2 leaf buffers upsized, 3 hold buffers out, 72 hold cells in (22 RVT, 50 SLVT)
   * - run ``eco2`` of 97d285a (ECO round 2, on ``eco``)
     - 97d285a
     - GDS, ``signoff run --only slack,clocks``
     - -3.2 (12 endpoints, 13.3 in all, signoff)
     - FF -7.6 (35 endpoints, 103 in all), shift FF -7.6 (8 endpoints)
     - 0
     - 0 router markers
     - 3 trim buffers out, 2 made SLVT, 32 clock pins moved, 1 hold buffer out, 40 in; clock 304.7 to 349.8 ps, skew 45.2 ps
   * - run ``eco3`` of 2c3559e (ECO round 3, on ``eco2``)
     - 2c3559e
     - GDS, ``signoff run --record``
     - -3.6 (11 endpoints, 12.5 in all, signoff)
     - FF -2.8 (13 endpoints, 20.8 in all), SS and TT met, shift met
     - 0
     - 0 router markers; signoff DRC and LVS clean
     - 5 hold buffers out, 27 in (11 RVT, 16 SLVT); 83,867 placed standard cells; clock 304.7 to 349.9 ps, skew 45.2 ps
   * - run ``eco4`` of 07208fa (ECO round 4, threshold-voltage swaps, on ``eco3``)
     - 07208fa
     - GDS, ``signoff run --record``: SIGNOFF PASS
     - +1.6 (signoff)
     - FF +0.09, SS +10.3, TT +6.1, shift FF +1.2 (signoff)
     - 0
     - no wire changed; signoff DRC and LVS clean
     - 76 cells swapped (35 BUFx2, 41 SDFHx1); 83,867 placed standard cells, SLVT 1,441; clock 304.7 to 349.9 ps, skew 45.2 ps
   * - array on the views of run ``eco`` of 93d8a1a
     - 97d285a
     - GDS, ``signoff run`` (no ``--record``)
     - +91.0 (views); flat SS +25.1
     - +25.4 (views, FF); flat FF -5.0 (func and shift)
     - 0
     - 0; LVS clean; DRC clean
     - IR 1.34% VDD, 1.36% VSS with the stripes drawing 322.1 mW; pin spread 0.2 ps, skew 47.0 ps
   * - array on the views of run ``eco4`` of 07208fa
     - 6f9a5b4 (``signoff/pending``)
     - GDS, ``signoff run --record``: SIGNOFF OPEN (``sdc`` only, the tool's rows)
     - +91.0 (views); flat SS +25.1
     - +25.4 (views, FF); flat FF +1.2 (func and shift)
     - 0
     - 0; LVS clean; DRC clean (312 of 1,560 windows)
     - IR 1.34% VDD, 1.36% VSS, 322.3 mW; pin spread 0.2 ps, skew 45.4 ps
   * - run ``release``: clean ``make signoff`` (flow of 75436c3, then b10d952)
     - 75436c3
     - both levels to GDS, ``signoff run --record``: block SIGNOFF PASS, array SIGNOFF OPEN (``sdc`` only, the tool's rows); own checks pass
     - block +1.6 (signoff); array views +91.0, flat SS +25.1
     - block FF +0.09, SS +10.3, TT +6.1, shift FF +1.2; array flat FF +1.2
     - 0
     - 0 router markers; DRC and LVS clean at both levels
     - 83,867 placed standard cells, SLVT 1,441; every DEF, netlist and sign-off figure as runs ``base`` to ``eco4`` and the array on their views; 8 h 40 min in all
   * - trials t3 to t17 of the new clock tree (b526a2f and earlier working trees)
     - c3c6795 RTL
     - global routing without repair, on run ``release``'s placement
     - not judged
     - not judged
     - not recorded
     - not routed
     - t17, the tree kept: 307.6 to 336.6 ps of insertion at SS, skew 29.0 ps (SS), 25.4 ps (FF)
   * - run ``r1``: the flow of b526a2f from the tree step, on run ``release``'s placement
     - c3c6795 RTL
     - GDS, ``signoff run`` (no ``--record``): FAIL on 3 hold endpoints at FF and ``record``
     - +7.2 (signoff)
     - FF -3.1 (func), +2.7 (shift); SS +22.8
     - 0
     - 0 router markers, DRC and LVS clean
     - 76,446 placed standard cells; detailed routing 33 min on 15 threads
   * - run ``r1eco``: one ECO round on ``r1`` (four hold buffers)
     - c3c6795 RTL
     - GDS, ``signoff run`` (no ``--record``): 28 passed, failed ``record`` only
     - +7.2 (signoff)
     - FF +2.29 (func), +2.72 (shift); SS +22.8; TT +11.8
     - 0
     - 0 router markers, DRC and LVS clean
     - insertion 285.4 to 320.3 ps, skew 35.0 ps; clock network 6.006 mW, block 78.34 mW at TT
   * - run ``release-1.1``: clean ``make -j5 signoff`` of e98434b, resumed in checkouts of 64b5f76, 061d5dd and 2804e9c (array only)
     - c3c6795 RTL
     - both levels to GDS, ``signoff run --record``: block SIGNOFF PASS, array SIGNOFF OPEN (``sdc`` only, the tool's rows); own checks pass once the array's scan inputs got hold buffers
     - block +7.2 (signoff); array views +81.3, flat SS +11.5
     - block SS +22.8, FF +2.29 (func), +2.72 (shift); array flat FF +2.7 (-11.9 at the scan inputs before their hold buffers)
     - 0
     - 0 router markers; DRC and LVS clean at both levels
     - 76,450 placed standard cells, SLVT 658; block as runs ``r1`` and ``r1eco``; about 3 h 07 min of steps

   * - run ``decisions``: ``make decisions`` (trial 5) on ``eco2`` of run ``release-1.1``, checkouts of 1625e31 and later
     - c3c6795 RTL with the DECISIONS patch
     - ECO routed to GDS, ``signoff run signoff/bothwell_md_decisions.toml --record``: SIGNOFF PASS (29 passed); views, array and own checks on it
     - +6.6 (signoff)
     - SS +22.8, FF +1.96 (func), +2.73 (shift)
     - 0
     - 0 router markers, DRC and LVS clean
     - 76,604 placed standard cells (189 added, 35 removed, none moved), SLVT 669; 375 nets rerouted
   * - run ``release-1.2``: clean ``make -j5 signoff`` of d76652c, one uninterrupted run (4 h 27 min)
     - c3c6795 RTL; the DECISIONS patch for the ECO
     - release 1.1's block and the ECO to GDS, views, array; ``signoff run --record`` on each: block SIGNOFF PASS (28), ECO SIGNOFF PASS (29, ``[frozen]`` 7 of 7), array SIGNOFF OPEN (``sdc`` only, the tool's rows); every own check passes, every ``-bad`` target fails as it must
     - ECO +6.6 (signoff); array flat SS +10.5
     - ECO SS +22.8, FF +1.96 (func), +2.73 (shift); array flat FF +2.7
     - 0
     - 0 router markers; DRC and LVS clean at every level
     - DEF and netlist of ``eco2`` as run ``release-1.1``'s and of the ECO as run ``decisions``'s, byte for byte; control mutants 19 of 20
   * - run ``release-1.3``: ``make -j5 decisions`` of 1a6014f into an empty build folder, then ``make -j5 signoff`` of da4281e
     - c3c6795 RTL; the DECISIONS patch and the register port patch for the two ECOs
     - release 1.1's block, both ECOs to GDS, views, array; ``signoff run --record``: block SIGNOFF PASS (29, ``[frozen]`` 7 of 7 against release 1.2), array SIGNOFF OPEN (``sdc`` only, the tool's rows); every own check passes, every ``-bad`` target fails as it must
     - block +7.9 (signoff); array flat SS +10.5
     - block SS +22.8, FF +2.39 (func), +2.73 (shift); array flat FF +2.7
     - 0
     - 0 router markers; DRC and LVS clean at both levels
     - 76,602 placed standard cells (1 added, 3 removed, none moved), SLVT 669; 10 nets rerouted; control mutants 20 of 20

Records:

- `First synthesis and the outline <first-synthesis.rst>`_
- `Placement timing and the west-edge paths <placement-timing.rst>`_
- `Clock tree and the feed inputs <clock-tree.rst>`_
- `First routed block and its sign-off run <first-signoff.rst>`_
- `Second pass of both levels <second-pass.rst>`_
- `Clock tree designed for its gates <clock-tree-design.rst>`_
- `ECO on the routed block <eco.rst>`_
- `Array ports, grid and clock on the views of run tree <array-closure.rst>`_
- `Clean make signoff (run release) <release.rst>`_
- `Release 1.1: clock tree rebuilt, and its release run release-1.1 <release-1.1.rst>`_
- `Release 1.2: the DECISIONS ECO <decisions.rst>`_
- `Release 1.2: release run release-1.2 <release-1.2.rst>`_
- `Release 1.3: the register port's completion <release-1.3.rst>`_
