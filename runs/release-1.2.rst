Release 1.2: release run ``release-1.2``
========================================

Run ``release-1.2`` is ``make -j5 signoff`` of d76652c (whose flow inputs
are those of 0383802; the commits after it change documents only), from a
clean clone into an empty build folder, with the thread counts of the
README. It ran once, uninterrupted, from 23:27:07 to 03:54:04 UTC (4 h 26
min 57 s), and exited with status 0. Nothing was resumed, copied into its
build folder or run by hand there before it ended. The ECO itself, its trials and its plan are in the record
*Release 1.2: the DECISIONS ECO*; this record covers only the release run.

Steps and times
---------------

Times are the modification times of each step's output in the build folder.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - from the start
   * - block flow, synthesis to GDS (detailed routing 41 min 15 s on 15
       threads, 31 min 46 s in run ``release-1.1``)
     - 00:38
     - 1 h 11 min
   * - ECO round 1 (four hold buffers), round 2 (no swap)
     - 01:15, 01:33
     - 2 h 06 min
   * - ``make decisions``: resynthesis (at the start, beside the block
       flow), the ECO's session and routing (29 min 03 s on 12 threads,
       beside the block's sign-off), final report and GDS
     - 02:29
     - 3 h 02 min
   * - block sign-off, ``signoff/bothwell_md.toml --record``
     - 02:12
     - 2 h 45 min
   * - ECO sign-off, ``signoff/bothwell_md_decisions.toml --record``
     - 02:46
     - 3 h 19 min
   * - views of the ECO's block, the array's flow and sign-off
     - 03:08 (flow), 03:54 (sign-off)
     - 3 h 41 min, 4 h 27 min
   * - our own checks (beside the array), the last of them
     - 03:41 (flat timing)
     - 4 h 14 min

Block: release 1.1 again
------------------------

The block's flow repeated run ``release-1.1``: the tree step's log line for
line but for the checkout's path and the times that it prints, the ECO's
first round the same four hold buffers (``FLW-0966 0 buffers removed, 4
inserted``) and its second no swap (``FLW-0962 0 cells swapped``). The DEF and netlist of ``eco2``, the
database that release 1.1 signs and the ECO starts from, are byte for byte
those of run ``release-1.1``. The block's sign-off::

    SIGNOFF PASS bothwell_md: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of release 1.1 (setup at SS +7.2 ps, hold at FF +2.29
ps, 78.34 mW); ``runs/signoff.csv`` was unchanged after its ``--record``.

The ECO
-------

``make decisions`` planned what run ``decisions`` planned
(``build/decisions/resynthesis.txt`` and ``plan.txt`` byte for byte the
same) and its session reported the same lines: 161 cells created, 16 of
them flops; 35 cells removed; the gate on tap
``clock_tree_0_0_0_0_1_1_tap2`` with leaf ``BUFx6f_ASAP7_75t_SL``; 27
isolation buffers; 270 nets to route; 101,288 fillers, 100,971 of them
where one stood before. The list of its cells (``eco_cells.txt``) holds the
same lines as run ``decisions``'s in another order of the rerouted nets.
Routing ended with 0 violations and 409,632 um of wire. The ECO's DEF and
netlist are byte for byte those of run ``decisions``. Its sign-off::

    PASS  frozen       7 of 7 items passed, 309 s
            note: placement: frozen.except allows 35 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS bothwell_md_decisions: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup at SS +6.6 ps (``setup_slack_ns=0.006615``), hold at FF +1.96
ps (``hold_slack_ns=0.001963``) and 78.32 mW, the figures of run
``decisions``; ``runs/signoff.csv`` was unchanged after its ``--record``.
One item read differently: ``mutants`` caught 29 of 30 as before
(survivor 2), but 19 of its 20 control mutants, with mutant 101 a survivor::

    note: survivor 101 (control): .../md_fill.sv:393: u_fill.push[2] stuck at 1 in 'push[G_ODD] & wr_sel_odd[e]', in the logic of u_fill.g_prior[4].g_entry[3].u_gate.enable

In run ``decisions``, on the same patched RTL and the same draw, signoff
had set 101 aside by its rule (``control: set aside by rule, without
proof, and redrawn: 101``) and caught 20 of 20; the ``--release`` run below
caught 18 of 20 (survivors 101 and 105). Each passes the item's bar (70%). Both
survived in release 1.1 too; ``make prove-staging`` stands in for 101 and
``make prove-seq-reset`` for 105 (README, open items).

Views, array and our own checks
-------------------------------

The views were written from the ECO's database and sign-off's parasitics
of it (the Liberty at each corner in a session of its own, 02:51). The
pin order check passed on them::

    PASS pin order: 1077 pins match .../bothwell_md.lef in direction, layer and shape within 0.001 um; every feed pair at the same x

The array was built from its synthesis on these views (02:51 to 03:08)
and signed::

    SIGNOFF OPEN bothwell_array (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Its ``sdc`` item is open on the same four items as in releases 1.0 and
1.1, the two rows of ``signoff/pending`` that are the tool's (the port
budgets read against the stripes' clock pins: ``s0_cand_last ... [0.2868,
0.6868] ns against the mean clock arrival at SS``). They were tried again
with signoff 1.6d in this session, on the build of run ``decisions``
(``signoff run signoff/bothwell_array.toml --only sdc``), and read the
same. Array power 313.98 mW, IR drop 1.36% at worst, drc and lvs passed;
``runs/signoff.csv`` was unchanged after its ``--record``.

Our own checks, each run by ``make signoff`` on the ECO's database, its
views and the array:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock``
     - PASS: 285.7 to 321.8 ps at SS, mean 307.5 ps, skew 36.1 ps (limit
       350, 75); the 300 ps aim is missed
   * - ``check-clock-array``
     - PASS: clock pins 110.7 to 110.9 ps from the port (0.2 ps spread),
       skew 36.3 ps, 396.4 to 432.7 ps from the array's port
   * - ``flat-timing``
     - PASS: setup +10.5 ps at SS; hold +22.8 (SS), +11.8 (TT), +2.7 ps
       (FF) in func, +22.8, +12.4, +2.7 ps in shift
   * - ``compare-arcs``
     - PASS: 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 1.3 ps, a
       delay arc)
   * - ``power-groups``
     - PASS: 77.67 mW, -0.83% from sign-off's 78.32 mW; clock network
       6.010 mW
   * - ``check-vt``, ``check-m7``, ``check-m7-lef``, ``check-util``
     - PASS: SLVT 0.9% of cells; every reserved track open in the block
       and its abstract; 37.3% (read on release 1.1's placed database)
   * - ``netsim-scan``
     - PASS: 32 chains, chain 23 with 284 flops, 39,328 output samples, 0
       mismatches
   * - ``netsim-xprop``
     - PASS: 828 ``clk`` and 183 ``rclk`` samples of the control outputs,
       none unknown
   * - ``prove-staging``, ``prove-seq-reset``, ``prove-decisions``
     - PASS, with the failing tasks of the first two failing as they must

After the run ended, every ``-bad`` target was run one after another in
the same checkout on its build folder (03:57 to 04:18): ``checks-bad``,
``netsim-scan-bad``, ``netsim-xprop-bad``, ``views-lef-bad``,
``pin-order-bad``, ``check-clock-spread-bad``, ``flat-timing-bad``,
``compare-arcs-bad``, ``power-groups-bad``, ``eco-swap-bad``,
``prove-decisions-bad`` and ``array-inputs-bad``. Each saw its check fail
on its bad input, as it must, and exited 0; for example::

    FAIL scan: chain 7: u_fill/g_prior[4].g_entry[0].data_q[1]$_DFF_P_ reaches 0 scan inputs or ports ()
    FAIL reserved tracks: 1 of 6 closed
    func  SS  setup WNS   -892.8 TNS     -892.8  hold WNS      1.3 TNS        0.0  FAIL (76935 drivers inside the instances without parasitics, setup)
    SBY  4:17:56 [.../decisions_bad] DONE (FAIL, rc=0)

The checkout stayed clean: ``git status`` showed no change after the run
and after the ``-bad`` targets.

Beside the ``-bad`` targets, ``signoff run signoff/bothwell_md_decisions.toml
--release -j 13 --out build/signoff/release_decisions`` applied the release
bars to the run's ECO block (04:00 to 04:27)::

    PASS  frozen       7 of 7 items passed, 494 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bothwell_md_decisions: 30 passed; not applicable: antenna, rebuilt, levels, faults

It was not run on the array, which is open on the tool's two rows.

CI (``.ci/run`` from a clean clone of d76652c, an empty HOME and a bare
environment, at the lowest priority beside that sign-off run and the
``-bad`` targets) passed in 1,548 s.


Hold at FF on ``fdo_data[261]``
-------------------------------

Hold at FF in func is +1.96 ps on the output ``fdo_data[261]``, against
+3.06 ps there in release 1.1, and misses our aim of +2 ps by 0.04 ps.
Sign-off's hold reports of the two runs (``timing/func/FF/hold.rpt``) and
their effective SDC were compared. The output's budget counts from a
reference register that signoff picks at each corner for the mean clock
arrival (``set_output_delay ... -reference_pin``). At FF that register was
``u_fill/cap_data[271]`` in release 1.1 and is ``u_fetch/d_src[58]`` now,
since the ECO's 16 new flops moved the mean by 0.47 ps. The new reference
arrives 1.4 ps later (188.7 against 187.3 ps, early), and the data path
0.3 ps later (250.7 against 250.4 ps, the same cells), so the slack fell
by about 1.1 ps. The miss is the choice of reference register, not a change on the
path; the specification's limit, hold WNS at least 0, is met.

Release 1.1 against release 1.2
-------------------------------

Every figure of release 1.2 is from run ``release-1.2``, those of release
1.1 from run ``release-1.1``. Run ``decisions`` gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - aim for 1.2
   * - ``signoff run`` on the hand-off block
     - ``bothwell_md``: SIGNOFF PASS, 28 passed
     - ``bothwell_md_decisions``: SIGNOFF PASS, 29 passed; ``--release``
       30 passed
     - SIGNOFF PASS and ``--release`` PASS: met
   * - ``[frozen]`` items
     - none
     - 7 of 7; ``cells_moved`` 0, ``cells_added`` 189 (bound 218),
       ``cells_removed`` 35 (64), ``nets_rerouted`` 375 (500)
     - every kept item passes, ``cells_moved`` 0: met
   * - setup WNS at SS, func
     - +7.2 ps (``fdi_data[248]``)
     - +6.6 ps (the same path)
     - at least +5 ps: met
   * - setup WNS at SS, shift
     - +557.0 ps
     - +467.8 ps (the register port's clearing write into DECISIONS, a
       crossing held to one ``clk`` period by ``set_max_delay``)
     -
   * - hold WNS at FF, func / shift
     - +2.29 / +2.72 ps
     - +1.96 (``fdo_data[261]``) / +2.73 ps
     - at least +2 ps: missed by 0.04 ps in func (above)
   * - hold WNS at SS, TT, func
     - +22.8, +11.8 ps
     - +22.8, +11.8 ps
     -
   * - block power, workload, TT (signoff)
     - 78.34 mW
     - 78.32 mW
     - at most 0.5% higher: met
   * - clock network power (``make power-groups``)
     - 6.006 mW
     - 6.010 mW
     -
   * - ``compare-arcs``
     - worst 1.4 ps
     - worst 1.3 ps
     - within 10 ps: met
   * - array
     - OPEN on the tool's two ``sdc`` rows, flat timing passing
     - the same; flat timing setup +10.5 ps (SS), hold +2.7 ps (FF)
     - the same, flat timing passing: met
   * - ``make signoff`` from a clean checkout
     - about 3 h 07 min of steps, in four parts
     - 4 h 27 min, one uninterrupted run
     - under 6 h: met
   * - clock insertion at SS, skew (``make check-clock``)
     - 285.4 to 320.3 ps, 35.0 ps
     - 285.7 to 321.8 ps, 36.1 ps
     -
   * - mean clock arrival at SS / FF, port registers from the mean
     - 299.6 / 201.6 ps, 20.3 ps
     - 300.3 / 202.1 ps, 20.6 ps
     - within 44.4 ps
   * - IR drop, block / array
     - 0.68% / 1.37%
     - 0.68% / 1.36%
     -
   * - array power
     - 314.1 mW
     - 313.98 mW
     -
   * - synthesized cells, placed standard cells, SLVT
     - 64,136, 76,450, 658
     - 64,862 (the patched RTL), 76,604, 669
     -
   * - mutants (signoff), all / control
     - 47 of 50 / 18 of 20
     - 29 of 30 / 19 of 20 (``--release`` run 18 of 20; run ``decisions``
       20 of 20, 101 set aside)
     -
   * - wire length
     - 406,493 um
     - 409,633 um
     -
   * - pin order, the abstract's pins
     -
     - byte for byte release 1.1's table; the same 1,077 pins
     - unchanged: met

Release 1.2 signs off with every kept frozen item passing and meets every
aim but hold at FF in func, which it misses by 0.04 ps for the reason
above, with the specification's limit met. It replaces release 1.1.
