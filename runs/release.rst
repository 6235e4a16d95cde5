Clean make signoff (run ``release``)
====================================

This is the closing run of both levels: ``make signoff`` in a fresh clone,
with ``build/`` pointing at an empty folder. It rebuilds the block from RTL,
runs the four ECO rounds one after the other, signs the block, writes the
views, builds the array on them, signs the array and runs our own checks.
The block reads SIGNOFF PASS. The array reads SIGNOFF OPEN on its two
``sdc`` rows, which stand in ``signoff/pending`` as the tool's, and every
other check of the array passes. Every script of our own that the run
calls passes.

The run took longer than one working session of this machine. It began in
a clone of 75436c3 at 13:45 UTC on 2026-12-25 and was stopped with the
session at 19:35, while round 4 wrote its GDS. The same checkout was then
moved on to b10d952, whose changes since 75436c3 touch only documents, the
Makefile's dating of committed files, the formal proof of the staging
FIFOs and the list of own checks. ``flow/commit_dates.py`` dated every
committed file by its last commit, ``make -n signoff`` showed that only
round 4's report and GDS were left of the flow, and ``make signoff`` was
started again at 19:52. It ended at 22:42 with exit status 0, 2 h 50 min after the restart. Only ``make
signoff``'s own steps ran in that folder in between. The flow's ``finish``
target writes the GDS of run ``base`` again on every call (its rule depends
on a phony ``check-klayout``), which cost 6 minutes in the second part.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - against the earlier run
   * - synthesis
     - 13:48
     - netlist ``1_2_yosys.v`` identical
   * - placement, clock tree, global routing
     - 14:38
     - the same metrics at every stage; global routing's wire length
       528,814 um, as before
   * - detailed routing (8 threads)
     - 16:42
     - 2 h 04 min; the same violation count at every iteration, 0 at the end
   * - final report and GDS
     - 16:50
     - ``6_final.v`` and ``6_final.def`` identical, all 43 metrics of the
       final report identical
   * - ECO round 1 (``eco``)
     - 17:42
     - plans identical, ``6_final.v`` and ``6_final.def`` identical
   * - ECO round 2 (``eco2``)
     - 18:27
     - plans identical, ``6_final.v`` and ``6_final.def`` identical
   * - ECO round 3 (``eco3``)
     - 19:12
     - plans identical, ``6_final.v`` and ``6_final.def`` identical
   * - ECO round 4 (``eco4``)
     - 19:34, GDS 20:03
     - swap plan identical, ``6_final.v`` and ``6_final.def`` identical
   * - ``signoff run signoff/bothwell_md.toml -D run=eco4 --record``
     - 20:24
     - SIGNOFF PASS; every figure of the report identical to run
       ``eco4``'s but the mutants' (below); ``runs/signoff.csv`` unchanged
   * - views
     - 20:33
     - Liberty at SS, TT and FF, LEF, netlist, SDC and pin table identical
       to those of run ``eco4``
   * - array, from its netlist to GDS
     - 21:00
     -
   * - ``signoff run signoff/bothwell_array.toml --record``
     - 22:01
     - SIGNOFF OPEN (``sdc`` only); every figure of the report identical to
       the earlier array run's; ``runs/signoff.csv`` unchanged
   * - own checks
     - 22:42
     - every one passes with the earlier figures

The DEF is compared without its header lines. The flow's written SDC
(``5_route.sdc``) lists the SRAM derates in another order, with the same
statements. The GDS and database files differ in their time stamps only.

Verdict lines::

    SIGNOFF PASS bothwell_md: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bothwell_array (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The array's open rows, tried again in this run with signoff 1.6d::

    fail input_delay/func: fdi_addr[0], fdi_addr[1], fdi_addr[2] and 331 more: [0.3063, 0.6163] ns against the mean clock arrival at SS (min at most 0, max at least 0.31)
    fail output_delay/func: fdo_addr[0], fdo_addr[1], fdo_addr[2] and 331 more: [-0.3063, 0.00367] ns against the mean clock arrival at SS (min at most 0, max at least 0.31)

and the same in shift. The tool counts the array's port budgets from the
stripes' clock pins, while the budgets count from the mean arrival at the
registers inside them, 306.3 ps later at SS (see *Array ports, grid and
clock on the views of run tree*). The views' Liberty already carries the
stripe's own tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk`` (276.9 to 356.5 ps at SS, as ``write_timing_model`` writes
them), and the tool still counts from the pins. Flat timing of the array
stands in and passes.

Mutants. In run ``eco4`` three of 50 survived. In this run signoff's proof
for mutant 105 (``spread105``, ABC's ``pdr`` under a 16 s CPU limit) ended
in 12 s and found it equivalent, where in run ``eco4`` the same proof
stopped at the limit without a result. The item reads::

    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)

Survivors 2 and 101 are taken up by ``make prove-seq-reset`` and ``make
prove-staging``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock``
     - PASS: 304.7 to 349.9 ps, mean 330.2 ps, skew 45.2 ps (limit 350 ps,
       75 ps; aim 300 ps, 60 ps not met)
   * - ``make check-vt``
     - PASS: SLVT 1,441 of 83,867 cells (1.7%, limit 35%)
   * - ``make check-m7``, ``make check-m7-lef``
     - PASS: 1,197 reserved tracks open on the routed block and on the
       abstract
   * - ``make check-util``
     - PASS: 37.3% of the core less SRAMs (limit 70%)
   * - ``make check-clock-array``
     - PASS: stripe pins 111.3 to 111.5 ps (0.2 ps spread, limit 5 ps),
       skew 45.4 ps (limit 80 ps), insertion 416.0 to 461.4 ps, reported
   * - ``make flat-timing``
     - PASS: func setup +25.1 ps (SS), hold +10.3 (SS), +6.1 (TT), +1.2 ps
       (FF); shift hold +1.2 ps (FF)
   * - ``make compare-arcs``
     - PASS: 0 of 4,227 arcs over 10 ps at SS, TT and FF (worst 2.1 ps, a
       delay arc at SS)
   * - ``make netsim-scan``
     - PASS: 8,350 scan flops in 32 chains, 38,304 output samples, 0
       mismatches (285 s)
   * - ``make netsim-xprop``
     - PASS: 828 ``clk`` and 183 ``rclk`` samples of the control outputs
       after reset, 0 unknown
   * - ``make prove-staging``
     - PASS: task ``prove`` passes, task ``tight`` fails as it must

After the run, the same checkout was moved on to aee2dfb, which adds
``make prove-seq-reset`` and changes no input of the flow, and the checks
that ``make signoff`` does not call were run on its results, each with the
signed block's database as ``make signoff`` passes it. Every one ended as
it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make prove-seq-reset``
     - PASS in 6 s: tasks ``active`` and ``queue_held`` pass, task
       ``single_edge`` fails as it must
   * - ``make checks-bad``
     - each check fails on its bad input (9 FAIL lines: clock skew,
       parasitics that name missing nets, pin spread, SLVT 40.0%, M7
       overlaps and track grid, utilization 77.5%)
   * - ``make netsim-scan-bad``
     - fails on a cut chain: ``FAIL scan: chain 7 ... reaches 0 scan
       inputs or ports``
   * - ``make netsim-xprop-bad``
     - fails with reset held off: ``BENCH FAIL xprop``
   * - ``make views-lef-bad``, ``make pin-order-bad``
     - fail on a closed track and on moved, missing, relayered and
       unparsed pins
   * - ``make check-clock-spread-bad``
     - fails on a pin spread over 5 ps
   * - ``make flat-timing-bad``
     - fails with one instance's parasitics left out (setup -898.0 ps)
   * - ``make compare-arcs-bad``
     - fails on an arc shifted by 20 ps (1 arc over 10 ps) and on the
       stock timing model (3,146 arcs over 10 ps)
   * - ``make eco-swap-bad``
     - the swap planner stops on a table line that it can't read
   * - ``make array-inputs-bad``
     - stops on a missing LEF

The CI part of our scripts (``make ci``: the bench and mutants through
signoff's ``--only`` runs, the model's tests, ``make test-dates``, the flow
through global placement with its checks, ``signoff run --early`` and
coverage) is not part of ``make signoff``. ``.ci/run`` ran it from a clean
clone of 1de205b with an empty environment and passed in 13 min 33 s. The
commits after 1de205b up to the release tag change documents only.

Not run: ``signoff run --release`` on both levels, since the array does
not pass and a release run allows nothing open.
