Release 1.3: the register port's completion
============================================

Release 1.3 mends the register port front end (``md_regport``), whose
completion of a transfer read the front end's copy of the core reset
(``core_live``) straight from its asynchronous clear. A core reset that
asserted near the ``rclk`` edge completing a transfer could be taken by the
``req`` flop, the ``reg_ack`` flop and the read data's clock gate
differently, so ``reg_ack`` could rise with the request still raised, or
with ``reg_rdata`` half loaded. No timing check covers that path and no
simulation without delays shows it. The change is an ECO on release 1.2's
block (specification, section Release 1.3: the register port's completion).

Design
------

The first patch put one register, ``core_seen``, between ``core_live`` and
``done``. The proof and the bench (below) then found two faults that this
alone leaves, both from the one ``rclk`` cycle in which a transfer can still
complete after the assertion:

- ``md_regs`` reloaded ``rdata`` during its reset, since its access term
  stayed high while ``ack`` was held low. The bench's ``rst_core`` failed two
  reads that completed at the edge where the front end saw the reset
  (``0x00000000, the value before the reset 0x000002b4``).
- A core that left a short reset still saw the completed request through its
  request synchronizer, which kept running over the reset, and performed the
  write again. An experiment on the proof's first harness showed it with a
  core model that may start an access on its old view of ``req``, and a
  bench series with the
  reset a few hundred picoseconds before a rising ``clk`` edge showed it in
  simulation (``read-back 0x000001a1, the reset value 0``).

The second patch clears ``md_regs``' request synchronizer in the core reset,
so the core samples the request afresh at least six ``clk`` cycles after the
assertion, by which time the front end has dropped a completed request. A
held access is now performed at the end of the third core cycle out of reset
(the first before). A second synchronizer stage in front of ``core_seen``
was ruled out: the proof's task ``two_stage`` fails on read data loaded while
it changes. ``cand_ready`` still falls at once when ``rst_n`` asserts, since
it is decoded from the core's reset synchronizer output. Its loads inside the
block are reset with the core, and the outside pipeline that samples it is
the integrator's (open items in the README).

Checks of the change
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.2's RTL
     - release 1.3's RTL
   * - ``make prove-regport`` (k-induction, each load of the core reset
       seeing a late assertion at its own edge)
     - fails ``together`` (task ``bad`` of ``prove-regport-bad``)
     - passes, every cover reached
   * - ``rst_core``, transfer series at falling ``clk`` edges
     - passes (31 held, 25 complete)
     - passes (22 held, 34 complete)
   * - ``rst_core``, series just before a rising ``clk`` edge
     - not run on it
     - passes (32 held, 32 complete)
   * - ``signoff --only mutants`` with the patched benches
     - 29 of 30, 20 of 20 (scratch copy with release 1.2's front end)
     - 29 of 30 (survivor 2), 20 of 20

The bench series at falling edges cannot reach the repeated write, which
needs the first ``clk`` edge after the assertion within about 0.44 ns of the
start of the ``rclk`` cycle. The series just before rising edges reaches it
in two of its 64 cases. Neither the bench nor the proof checks the
third-cycle timing of a held access, and ``md_regs`` is a model in the proof,
not its RTL.

Run ``release-1.3``
-------------------

The machine was new, so its build folder started empty. ``make -j5
decisions`` of 1a6014f, whose flow inputs are release 1.2's, built release
1.1's block and its two ECO rounds and release 1.2's ECO. A trial of the new
ECO stage, run beside it on the block's first routed database, took 25 GB
and the kernel killed the ECO round's routing (``Out of memory: Killed
process 7915 (openroad.bin)``). The trial was stopped, and make started the
round again from its edits. ``make -j5 signoff`` of da4281e then made the
register port ECO, its sign-off, the views, the array and our own checks in
the same folder.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
   * - block flow, synthesis to GDS (detailed routing 21 min 18 s on 15
       threads; 41 min in run ``release-1.2``)
     - 10:47
   * - ECO round 1 (four hold buffers, again after the kill), round 2 (no
       swap)
     - 11:22, 11:32
   * - release 1.2's ECO, final report and GDS (routing 16 min on 12
       threads)
     - 11:54
   * - resynthesis of the patched RTL, the register port ECO (routing 11 min
       09 s on 12 threads), final report and GDS
     - 12:15
   * - ``signoff run signoff/bothwell_md_regport.toml --record``
     - 12:25
   * - views, array flow and sign-off
     - 12:38 (array flow), 13:00 (array sign-off)

The block's rebuild repeated run ``release-1.2`` where its record gives
lines to compare: the tree step's clock leaves (``547 leaves, means 295.4 to
341.6 ps``), round 1's ``FLW-0966 0 buffers removed, 4 inserted``, round 2's
``FLW-0962 0 cells swapped``, and release 1.2's plan (``changed endpoints:
16``, ``161 cells created, 16 of them flops``, 35 cells removed). The two
start blocks were not signed in this run.

The ECO's session reported::

    [INFO FLW-0990] Inverter u_regport/_074_ (INVx1_ASAP7_75t_L) on core_live drives u_regport/_062_
    [INFO FLW-0992] u_regs/u_req_sync/_6_/B from a tie cell to net5047
    [INFO FLW-0992] u_regs/u_req_sync/_7_/A from a tie cell to net5047
    [INFO FLW-0991] Flop u_regport/core_seen$_DFF_P_ on clock_leaf_rclk_port0_net, in the chain ahead of u_regport/req$_SDFFE_PN0P_

The flop stands at (6.453, 13.095) um, beside the inverter's place, and
routing ended with 0 violations (45, 1, 1, 0). The block's sign-off::

    PASS  frozen       7 of 7 items passed, 201 s
            note: placement: frozen.except allows 3 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 262 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS bothwell_md_regport: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run ``release-1.2``)
     - release 1.3 (run ``release-1.3``)
   * - setup WNS at SS, func / shift
     - +6.6 / +467.8 ps
     - +7.9 (``fdi_data[248]``) / +467.8 ps
   * - hold WNS at FF, func / shift
     - +1.96 (``fdo_data[261]``) / +2.73 ps
     - +2.39 (``fdi_kind[0]`` to ``u_fill/current_q``) / +2.73 ps
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``nets_rerouted``
     - 189, 35, 0, 375
     - 1, 3, 0, 10
   * - power, workload, TT
     - 78.32 mW
     - 78.32 mW (clock network 6.010 mW)
   * - mean clock arrival at SS, ``clk`` / ``rclk``
     - 300.3 / not recorded
     - 300.3 / 89.8 ps
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20 (98 and 101 set aside by signoff's rule)

Setup and hold at the ports moved because the port budgets count from a
reference register that signoff picks for the mean clock arrival at each
corner: at FF it is now ``u_fill/g_prior[1].g_entry[1].data_q[77]``.

The array was built on the new block's views and signed::

    SIGNOFF OPEN bothwell_array (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

open on the same two rows of ``signoff/pending`` as in every release, the
tool's (signoff 1.6d). Its figures are release 1.2's within rounding: power
313.99 mW, IR drop 1.34% (VDD) and 1.36% (VSS), setup +73.4 ps and hold
+18.4 ps in the array's own timing on the views, drc on 312 of 1,560 windows with no
violation. Our own checks, each run by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-clock``
     - PASS: 285.7 to 321.8 ps at SS, mean 307.5 ps, skew 36.1 ps
   * - ``check-clock-array``
     - PASS: clock pins 110.7 to 110.9 ps from the port, skew 36.3 ps
   * - ``flat-timing``
     - PASS: setup +10.5 ps at SS; hold +22.8 (SS), +11.8 (TT), +2.7 ps
       (FF) in func, +22.8, +12.4, +2.7 ps in shift
   * - ``compare-arcs``
     - PASS: 0 of 4,227 arcs over 10 ps (worst 1.3 ps, a delay arc)
   * - ``power-groups``
     - PASS: 77.67 mW, -0.83% from sign-off's 78.32 mW
   * - ``check-vt``, ``check-m7``, ``check-m7-lef``, ``check-util``
     - PASS: SLVT 669 of 76,602 cells; every reserved track open; 37.3%
   * - ``netsim-scan``
     - PASS: 8,367 scan flops, chain 31 on ``rclk`` with 61, 39,360 output
       samples, 0 mismatches
   * - ``netsim-xprop``
     - PASS: 828 ``clk`` and 183 ``rclk`` samples, none unknown
   * - ``pin-order``
     - PASS: 1,077 pins match the abstract
   * - ``prove-staging``, ``prove-seq-reset``, ``prove-decisions``,
       ``prove-regport``
     - PASS

After the run ended, every ``-bad`` target was run one after another on its
build folder (13:11 to 13:18): ``checks-bad``, ``netsim-scan-bad``,
``netsim-xprop-bad``, ``views-lef-bad``, ``pin-order-bad``,
``check-clock-spread-bad``, ``flat-timing-bad``, ``compare-arcs-bad``,
``power-groups-bad``, ``eco-swap-bad``, ``prove-decisions-bad``,
``prove-regport-bad`` and ``array-inputs-bad``. Each saw its check fail on
its bad input, as it must, and exited 0.

CI (``.ci/run`` from a clean clone of da4281e, an empty HOME and a bare
environment, at the lowest priority beside the array's flow and sign-off)
passed in 790 s, and from a clean clone of a1cb3c8, which adds this record
and the README, in 725 s with nothing else running.

Beside the ``-bad`` targets, ``signoff run signoff/bothwell_md_regport.toml
--release -j 12 --out build/signoff/release_regport`` applied the release
bars to the run's block (13:22 to 13:29)::

    PASS  mutants      2 of 2 items passed, 341 s
            note: survivor 2 (all): .../md_seq.sv:222: u_regs.u_req_sync.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_seq.active
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bothwell_md_regport: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutant 2 is the sequencer's known survivor (``make prove-seq-reset``); its
net is the core reset, which now also reaches ``u_req_sync``, and signoff
names it by that load. It was not run on the array, which is open on the
tool's two rows.

Not done in this run: sign-off of the two start blocks (``make
signoff-block``, ``signoff-decisions``), and a single uninterrupted ``make
signoff`` from a clean clone.

