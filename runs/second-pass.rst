Second pass of both levels
==========================

The second pass carries the floorplan and grid fixes of the first sign-off
run (0.96 um between stacked SRAMs, M8 over M6, M7 joins every 2.688 um),
three changes to the clock-tree and routing stages, an ECO on the routed
block, and the array built on the block's final views.

Clock tree and global routing
-----------------------------

The tree was built again from the placed database of 403e6b8 with these
changes:

- The port budgets are read after the clock gates and the free tree are
  levelled, not before, so that the register which ``at_mean_arrival`` takes
  as the reference is picked on the finished tree.
- The repair after global routing keeps slews 20% under the limit
  (``SLEW_MARGIN`` set in ``route_pre.tcl``). The first run's five slew misses
  at SS, worst 400.7 ps at a scan-out port buffer, were all on nets that the
  flow had estimated under 320 ps.

Two other tree changes were tried and left out:

.. list-table::
   :header-rows: 1

   * - change
     - result
     - kept
   * - clusters of 16 sinks in place of the builder's default, against the
       60.09 ps clock-pin slew of the first run
     - hold repair after the tree looped on one scan input
       (``u_fill/cap_data[157]/SI`` stuck at -13.7 ps) and stopped at the
       buffer limit (RSZ-0060, 14,156 buffers)
     - no; the slew miss was gone in the second pass anyway (54.7 ps)
   * - SLVT tree buffers (placement estimate at SS)
     - free tree 268 ps against 301 ps, gated median 301 ps against 324 ps,
       levelled tree 297 ps against 331 ps; hold repair then inserted 12,020
       buffers (+6.2% area, against +5.7%)
     - not yet; it needs a routed pass of its own

Global routing ended without overflow (M2 at 35%, M3 at 29%), and detailed
routing reached 0 markers in six iterations, 54 minutes from the start of the
route stage to the GDS on 8 threads.

Block sign-off of run ``base``
------------------------------

``signoff run signoff/bothwell_md.toml -j 8 --record`` on the flow's
database::

    SIGNOFF FAIL bothwell_md (not signed off): 23 passed; failed: routing, ir,
    slack, clocks, electrical

Routing, IR and electrical failed only on their stale pending rows: the grid
and SRAM fixes hold. The misses that remained:

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - run ``base``
   * - setup, func, SS
     - -53.4 ps, 66 endpoints
     - -4.1 ps, 4 endpoints (``fdi_data`` into ``u_fill/in_data``)
   * - hold, func, FF
     - -3.3 ps, 3 endpoints
     - -11.1 ps, 2 endpoints (``fdi_kind`` into ``u_fill/in_kind`` and
       ``u_fill/mark_q``)
   * - output hold, func, FF
     - met
     - -2.6 ps, 5 endpoints (``fdo_data``)
   * - port registers' clock offset, SS
     - met
     - 52.5 ps against 44.4 ps (``u_fill/cap_data[5]``)
   * - clock-pin slew, TT
     - 60.09 ps
     - 54.7 ps
   * - slew, SS
     - 5 pins over 320 ps
     - none
   * - static IR drop
     - VDD 2.01%, VSS 1.86%
     - VDD 0.51%, VSS 0.46% (limit 1.0%)
   * - routing markers
     - 2 (M4 spacing at stacked SRAMs)
     - 0
   * - shift output setup
     - -3.4 ns (``rst_n`` to ``cand_ready``)
     - met: in shift the resets are held inactive by case analysis, as the
       tester holds them

ECO on the routed block
-----------------------

``make eco`` (``flow/bothwell_md/eco.tcl``) reads the routed database with the
flow's extracted parasitics and picks its edits from the timing: at each
input that misses setup by less than 3 ps at SS, the hold buffer nearest the
register goes where the FF hold slack behind it allows; at each pin that
misses hold by less than 1 ps at FF, hold buffers go in front of the nearest
pin on the path whose SS setup slack allows them. The flow's own timing of
run ``base`` read setup -4.8 ps and hold -11.2 ps, close to sign-off's -4.1 ps
and -11.1 ps. The script chose 14 removals and 12 insertions (two buffers
at ``u_fill/in_kind[0]``, two ahead of ``u_fill/mark_q``, one at each of eight
``fdo_data`` port buffers), locked every other cell, and destroyed the wires
of the 37 nets whose pins changed.

The incremental detailed route did not finish. Twice it stopped with
DRT-1231 (no access point) on ``u_cost/g_entry[1].value[54]/SI``, a scan input
4 um from a removed buffer, on a net that was not touched. With that cell's
nets destroyed as well, the router ran 64 iterations and stayed at 178
markers, nearly all spacing between untouched clock nets (the roots of the
gated trees, with their non-default rule) and the supply rails, which the
flow's own routing had left clean. That points at a difference between the
ECO session's router set-up and the flow's, which was not found. The script
now also reroutes every signal net within 3 um of an edit, which has not been
run. The ECO's database is not used, and the four block misses stay open.


Array on the final views
------------------------

The array was built again on the views of run ``base``. Its port budgets
now count from the stripes' mean clock arrival (276 ps at SS from each clock
pin, written by ``make views``), which took array hold from -259 ps to met.
The first routed array on these views left the stripes' supply pins cut off
from the west strip's grid, since the core grid stays out of the halos that
hold the gaps; ``pdn_gaps.tcl`` adds M8 straps of both rails along each gap.
A via of those straps on an M9 strap cut short by a halo shorted VDD to VSS
once; such straps are now skipped.

``signoff run signoff/bothwell_array.toml -j 8 --record``::

    SIGNOFF FAIL bothwell_array (not signed off): 23 passed; failed: ir, drc;
    open: crossings, electrical, sdc, levels

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (views)
     - passes in both modes at every corner, setup +73.6 ps, hold +18.9 ps
   * - ir
     - VDD 2.30%, VSS 2.61% against 2.0% (3.0% and 3.4% with 1.6 um M9)
   * - drc
     - 210 V8.S.1-2 markers where the gap straps' vias meet the west strip's
   * - lvs, routing, grid, mutants
     - pass (mutants 30 of 30)
   * - sdc
     - minimum port delays read 276 ps off, since the check counts from the
       stripes' clock pins (a tool row; flat timing stands in)

Flat timing of the array (``make flat-timing``) meets setup (+6.5 ps at SS)
and misses hold at FF by 8.9 ps (func) and 10.4 ps (shift) at
``fdi_stripe[0]``. ``make check-clock-array``: trunk 111.7 ps, 469.4 ps and
88.2 ps from the array's port. The ECO script's rerouting of the nets near
each edit has not been run.
