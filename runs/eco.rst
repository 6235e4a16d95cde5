ECO on the routed block (run ``eco``)
=====================================

The ECO stage (``make eco``, ``flow/bothwell_md/eco.tcl``) edits the routed
database of the flow and routes only what changed. Its second-pass version
chose the right edits but never produced a database. This record covers the
fixes to its set-up and its first use, on the routed block of run ``tree``.

Why the earlier ECO made no database
------------------------------------

- No edit was made. Every placed cell was locked before ``remove_buffers``,
  and a search with ``-through`` a buffer's pin leaves that pin marked as
  constrained, so each removal stopped with ``[WARNING RSZ-0097] Instance
  hold15003 cannot be removed because it is not a buffer, functions as a
  feedthrough port buffer, or is constrained``. ``insert_buffer
  -buffer_name`` takes a prefix, so the new buffers were not found by name.
- Incremental global routing cannot start from a routed database. After the
  first changed net it stops with ``[ERROR GRT-0703] No segment was found in
  the routing that connects to the pin position.``
- The detailed router ended at 178 ``Metal Spacing`` markers (41 on M1, 137
  on M2), each against one of the clock nets under the tree's non-default
  rule, most at tapered pin vias 27 nm from a rail. ``drt::check_drc`` finds
  none on the same wires of the flow's database, and the count stayed at 178
  for 60 iterations, with the rule attached or detached.

Fixes: slack through a pin is read as the pin's own ``slack_min`` and
``slack_max``; edits come first and only the new and resized cells are
legalized; guides are made afresh with the flow's ``global_route`` command;
the clock nets under the non-default rule are routed again with their rule,
together with the nets whose pins changed; ``detailed_route`` takes the
arguments of the flow's ``detail_route.tcl``. Routing layers, layer
adjustments and the 1,197 reserved M7 tracks come with the database.

Clock edits
-----------

The ECO also takes up the two clock misses of run ``tree``. The tree step's
trim buffers were judged on placement parasitics, and six trimmed clusters
ended up among the latest sinks once routed. For each cluster whose latest
sink is within 5 ps of the tree's latest, the last trim buffer in front of it
goes. Leaf buffers whose clock pins see more than 60 ps of slew at SS become
BUFx16f::

    [INFO FLW-0970] Latest clock sink 369.6 ps after the port, late from 364.6 ps
    [INFO FLW-0967] Trim buffer clkbuf_leaf_100_clk_regs_trim2 out, latest sink behind it 369.6 ps
    [INFO FLW-0968] Leaf buffer clkbuf_leaf_100_clk_regs to BUFx16f, clock pin slew 87.5 ps at SS
    [INFO FLW-0969] 6 trim buffers out, 2 leaf buffers upsized
    [INFO FLW-0966] 4 buffers removed, 21 inserted, 21 wires destroyed
    [INFO FLW-0968] 417 clock nets with a non-default rule are routed again
    [INFO DRT-0199]   Number of violations = 0.

(The arrivals printed by the ECO include the port's own delay, which the
clock check subtracts: 369.6 ps here is the 352.0 ps of the check.)

Results
-------

Judged by ``signoff run signoff/bothwell_md.toml -D run=eco`` and ``make
check-clock`` with signoff's SS parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``tree``
     - run ``eco``
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - clock insertion at SS (limit 350 ps)
     - 316.5 to 352.0 ps
     - 303.9 to 348.6 ps
   * - skew at SS (limit 75 ps)
     - 35.5 ps
     - 44.7 ps
   * - clock pin slew at TT (limit 60 ps)
     - 83.7 ps
     - passed
   * - setup func SS
     - -4.2 ps, 2 endpoints
     - -18.5 ps, 2 endpoints
   * - hold func FF
     - -31.8 ps, 50 endpoints
     - -30.5 ps, 60 endpoints
   * - hold func TT, shift FF
     - -14.0 ps, -6.8 ps
     - -13.4 ps, -5.5 ps

The clock misses are gone, and the port misses remain. Every one is a feed
input register (``u_fill/in_*``) or a feed decode register. Taking a trim
buffer out of ``clkbuf_leaf_100_clk_regs`` clocked ``u_fill/in_data[311]``
about 20 ps earlier. The ECO removed one of its hold buffers to pay that
back, but with the upsized leaf buffer the register clocks earlier still,
and signoff reads -18.5 ps. The hold misses are the feed input window: the
-30 ps minimum input delay asks for about 60 ps of path at FF, and a BUFx2
hold buffer gives about 10 ps at FF for 28 ps at SS, so the setup budget is
spent before hold is met. The flow's repair stopped there (RSZ-0064) and the
ECO found no pin with setup slack for more. Still to try: an early clock
branch for the feed input registers, and delay cells whose fast-corner delay
is a larger share of their slow-corner delay.

Not run: the block's views and the array were built from run ``tree``, not
from this database (the edits touch only the block's inside and the clock
tree below its pin).

ECO planned from sign-off's parasitics, one corner a session
=============================================================

The ECO above read the flow's single SPEF for both corners, in one session
with the slow and fast corners loaded, and judged each hold insertion
against a fixed 35 ps of setup cost. Its choices were therefore not
sign-off's: it removed a hold buffer from ``fdi_data[311]`` that sign-off
then missed by 18.5 ps, and found no room for the feed inputs' hold cells.

The stage now plans its edits before it opens the database
(``make eco-plan``):

- ``signoff run signoff/bothwell_md.toml -D run=base --only parasitics``
  extracts the start database at SS, TT and FF (``--out
  build/signoff/eco_start_base``).
- ``flow/bothwell_md/eco_timing.tcl`` times the start database once for
  each corner and mode (six sessions), each with that corner's Liberty and
  parasitics and the mode's constraints, as a sign-off session is set up.
  The SS functional session decides the clock edits (trim buffers out where
  the latest sink behind them is within 5 ps of the tree's latest, BUFx16f
  leaf buffers where clock pins see over 60 ps of slew), and every session
  applies them as the timer sees them (zero delay through a trim buffer that
  goes, the new cell for an upsized one). Each session writes the worst path
  of every endpoint from an input or to an output, with the arrival at each
  pin, and the setup and hold slack of every pin on those paths.
- ``flow/bothwell_md/eco_plan.py`` removes hold buffers where setup misses
  and every endpoint behind the buffer keeps 1.5 ps of hold at every corner,
  and inserts hold cells at the input pin nearest a hold miss where every
  path through the pin keeps 1.5 ps of setup at SS. Each edit is charged to
  every endpoint whose worst path runs through it, at every corner. The
  delay of an RVT BUFx2 is the median of the 3,554 already on these paths
  (SS max 29.4 ps, FF min 11.9 ps); where it costs too much setup, an SLVT
  BUFx2 is taken, its delay scaled from the RVT one by the Liberty tables
  (0.66 at SS, 0.75 at TT and FF, an estimate).
- ``flow/bothwell_md/eco.tcl`` makes the edits and routes as before, on 14
  threads.

Start database and plan
-----------------------

Run ``base`` of 5362c09 (the flow from RTL, on this machine) reproduced run
``tree`` cell for cell (83,743 placed standard cells, 9,084 hold buffers
after the tree step). Its timing tables, with the clock plan applied:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - worst setup (ps)
     - worst hold (ps)
     - hold endpoints below 0
   * - SS func
     - -14.7 (``u_fill/in_data[311]``, 2 endpoints)
     - +10.4
     - 0
   * - TT func
     - +97.2
     - -15.5 (``u_fill/in_addr[6]``)
     - 3
   * - FF func
     - +148.8
     - -32.2 (``u_fill/in_addr[6]``)
     - 60
   * - SS, TT, FF shift
     - over +5,600
     - +35.4, +9.5, -7.2 (``u_fill/in_addr[6]``)
     - 0, 0, 3

The clock plan: three trim buffers out (``clkbuf_leaf_100_clk_regs_trim2``,
``clkbuf_leaf_64_clk_regs_trim4``, ``clkbuf_leaf_65_clk_regs_trim5``) and two
leaf buffers to BUFx16f (``clkbuf_leaf_98_clk_regs``, 63.3 ps of slew, and
``clkbuf_leaf_100_clk_regs``, 87.6 ps). The port plan: three hold buffers out
(at ``in_data[296]``, ``[311]``, ``[65]``) and 72 cells at 63 pins (22 RVT
BUFx2 at 16 pins, 50 SLVT BUFx2 at 47 pins), which the plan predicts to leave
setup at SS at +1.8 ps and hold at FF at -9.7 ps (``u_fill/odd_q``), with
22 endpoints that it could not mend::

    hold -9.7 ps at u_fill/odd_q$_DFF_P_/D: no pin on its path has setup room for 2 cells
    hold -1.2 ps at u_fill/in_data[118]$_DFF_P_/D: no pin on its path has setup room for 1 cells
    hold -0.5 ps at u_fill/in_data[84]$_DFF_P_/D: no pin on its path has setup room for 1 cells

These are feed input registers whose window is closed for any buffer that
the kit has: with 18 ps of setup at SS, even an SLVT BUFx2 (about 19 ps at
SS) is too slow, and ``odd_q`` (17 ps of setup, -9.7 ps of hold at FF)
would need a delay whose FF share is above 0.57 of its SS share.

Result (run ``eco`` of 93d8a1a on run ``base`` of 5362c09)
----------------------------------------------------------

The edits routed clean: 420 clock nets under the non-default rule and 65
touched nets routed again, 797 markers after the first pass, 0 after the
third (about 35 minutes on 14 threads). ``signoff run
signoff/bothwell_md.toml -D run=eco --only slack,clocks`` (``--out
build/signoff/eco_slack``) then read::

    fail setup/func/SS: -0.015347 ns (at least 0), fdi_data[311] to u_fill/in_data[311]$_DFF_P_/D; 1 of 17792 endpoints miss
    fail hold/func/FF: -0.010562 ns (at least 0), fdi_kind[1] to u_fill/odd_q$_DFF_P_/D; 58 of 17772 endpoints miss, by 0.1786 ns in all
    fail hold/shift/FF: -0.004987 ns (at least 0), u_fill/in_data[65]$_DFF_P_/QN to u_fill/in_data[66]$_DFF_P_/SI; 3 of 17736 endpoints miss
    fail pending/hold/func/TT: nothing fails under the pending row bothwell_md:slack:hold/func/TT: remove the row

.. list-table::
   :header-rows: 1

   * - sign-off slack (ps)
     - run ``eco`` of 4639c19 (on run ``tree``)
     - run ``eco`` of 93d8a1a (on run ``base``)
   * - setup func SS
     - -18.5, 2 endpoints
     - -15.3, 1 endpoint (``fdi_data[311]``)
   * - hold func FF
     - -30.5, 60 endpoints
     - -10.6, 58 endpoints (179 ps in all; next -7.6 at ``even_q``, -5.8 at ``in_data[127]``)
   * - hold func TT
     - -13.4, 3 endpoints
     - met
   * - hold shift FF
     - -5.5, 3 endpoints
     - -5.0, 3 endpoints (a scan shift path, ``in_data[65]`` to ``in_data[66]``)

The worst hold miss moved from -30.5 to -10.6 ps and TT hold is met, but
the block still fails on slack, and the plan's predictions (setup +1.8 ps,
hold -9.7 ps at ``odd_q`` and 22 endpoints within 1.5 ps of zero) held only
for the registers whose clock the ECO did not touch. Read from the reports:

- ``u_fill/in_data[311]``: the removed hold buffer took 25 ps off the data
  path, as planned (arrival 1171.96 ps in the SS table, 1146.6 ps at
  sign-off), but its required time is 26 ps earlier than the table had it
  (1157.3 ps in the table, 1131.3 ps at sign-off). The
  register hangs on ``clkbuf_leaf_100_clk_regs``, whose trim buffer went and
  which became a BUFx16f. A probe session set up as the SS table's (same
  script, printing the arrival at ``u_fill/in_data[311]$_DFF_P_/CLK``) shows
  the plan reaching the timer: the early arrival fell from 320.6 to 299.3 ps
  and the late one from 369.6 to 344.0 ps once the clock plan was applied.
  Sign-off's report has the capture clock at 283.9 ps, 15 ps earlier still,
  and its reference register (the budgets' mean) 2.7 ps later than the
  table's. Where the remaining difference comes from (the upsized leaf
  buffer timed with the old wires and pin positions, the merged net after
  the trim buffer, or the moved mean) was not separated in this session.
- The shift-mode misses are scan paths between feed input registers
  (``in_data[65]`` to ``in_data[66]`` the worst), register-to-register
  paths, which the tables do not hold; so no edit was checked against them.
  Which edit moved them was not read.
- ``in_data[127]``, ``[128]`` and ``[148]`` were above their 1.5 ps target
  in the tables (+1.5 ps and +1.8 ps for the first two) and miss by 5 to 6
  ps now. Whether their clocks moved with the edits, the mean arrival and
  reference register of the feed budgets moved, or the SLVT cells' FF delay
  was estimated high, was not read in this session.

The whole run, ``signoff run signoff/bothwell_md.toml -D run=eco -j 8
--record`` (``make signoff-block -o eco``), ended::

    SIGNOFF FAIL bothwell_md (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same slack items as above; clocks (port registers within 24.3 ps
of the mean, at FF), DRC, LVS, routing, IR (0.51% VDD, 0.57% VSS), power
(80.35 mW) and the rest passed. ``make check-clock`` with its SS parasitics:
304.7 to 351.6 ps, skew 46.9 ps, FAIL on the 350 ps limit (three trim
buffers out here, six in run ``eco`` of 4639c19).

Next: make the clock edits a round of their own (edit, route, extract) and
plan the port edits on that database, or apply the clock edits in the
timing sessions by editing the netlist rather than by annotation; add the
register-to-register paths of registers on edited leaves to the tables; and
measure the SLVT hold cell on the routed result before it is used again.

Round 2: timing tables that equal sign-off's (run ``eco2``)
===========================================================

Why round 1's tables parted from sign-off
-----------------------------------------

Round 1 timed the flow's database (``6_final.odb``) with sign-off's
parasitics. In that database the nets under kept modules are named with an
escaped slash (``clknet_2_3__leaf_u_fetch\/side_clk``), while sign-off
exports the layout flat with plain names and extracts from that. Every such
net went unannotated::

    [WARNING STA-1650] .../parasitics/FF.spef line 271248, net clknet_2_3__leaf_u_fetch/side_clk not found.
    [WARNING STA-1650] message limit (1000) reached. This message will no longer print.

So the gated branches had no wires in round 1's tables, the mean clock
arrival and with it the budgets' reference register came out elsewhere
(``g_lane[4].u_lane/flicker_magnitude[9]`` where sign-off takes
``u_fill/g_prior[2].g_entry[3].data_q[154]``), and the feed budgets moved
with it. That is the 15 ps at ``fdi_data[311]`` that the first section left
open. Round 2 reads sign-off's export (``layout/final.odb`` of the
parasitics run) and the parasitics again after the constraints, as
sign-off's own session does. Its tables of run ``eco`` then read exactly
what sign-off read: hold at FF -10.56 ps at 58 endpoints, setup at SS
-15.35 ps at 1, shift hold at FF -4.99 ps at 3.

Our ``check-clock`` took the flow's database too. It now reads sign-off's
export with the SPEF's divider and fails when the parasitics name a net or
pin that the database lacks (``make check-clock-names-bad`` shows that
failure). Its figure for run ``eco`` stays 351.6 ps.

The plan
--------

The tables now hold every endpoint within 40 ps of its limit, register
paths included, and every clock sink with its early and late arrival and
the worst setup and hold slack through its cell's data inputs and outputs.
``eco_plan.py`` plans three kinds of clock edit against those bounds, each
charged to launch and capture alike:

- a last trim buffer in front of sinks over the latest-arrival limit goes,
  or becomes an SLVT BUFx2 where its removal would cost a sink its margin;
- hold buffers go and come as in round 1, with the register paths checked;
- where no buffer fits, a register's clock pin moves to a leaf of the
  register tree within 25 um whose arrival mends the miss.

Run ``eco2`` applied 3 trim buffers out, 2 made SLVT, 32 clock pins moved,
1 hold buffer out and 40 hold cells in. The router took 54 minutes on 14
threads (beside an 8-thread array run) and ended at 0 markers. Its plan
predicted setup +1.1 ps at SS, hold -6.1 ps at FF (``odd_q``) and +1.5 ps
in shift.

Result
------

``signoff run signoff/bothwell_md.toml -D run=eco2 --only slack,clocks``
(``--out build/signoff/eco2_slack``)::

    fail setup/func/SS: -0.003167 ns (at least 0), fdi_data[13] to u_fill/in_data[13]$_DFF_P_/D; 12 of 17792 endpoints miss, by 0.01334 ns in all
    fail hold/func/FF: -0.007608 ns (at least 0), u_fill/in_data[27]$_DFF_P_/QN to u_fill/in_data[26]$_DFF_P_/SI; 35 of 17772 endpoints miss, by 0.1031 ns in all
    fail hold/shift/FF: -0.007608 ns (at least 0), u_fill/in_data[27]$_DFF_P_/QN to u_fill/in_data[26]$_DFF_P_/SI; 8 of 17736 endpoints miss, by 0.02315 ns in all

``make check-clock`` on it: 304.7 to 349.8 ps, skew 45.2 ps, PASS (the
latest sink is now the clock pin of SRAM ``u_store/u_pse_hi``).

.. list-table::
   :header-rows: 1

   * - sign-off (ps)
     - run ``eco`` of 93d8a1a
     - run ``eco2`` of 97d285a
   * - setup func SS
     - -15.3, 1 endpoint
     - -3.2, 12 endpoints (13.3 in all)
   * - hold func FF
     - -10.6, 58 endpoints (179 in all)
     - -7.6, 35 endpoints (103 in all)
   * - hold shift FF
     - -5.0, 3 endpoints
     - -7.6, 8 endpoints
   * - clock insertion at SS (check-clock)
     - 351.6, FAIL
     - 349.8, PASS

The misses now sit on the leaves that the moves changed. Twelve pins moved
onto ``clknet_leaf_71_clk_regs`` (20 to 32 sinks) and twelve onto
``clknet_leaf_73_clk_regs`` (7 to 19), and their staying sinks came 2.9
and 3.3 ps later at FF. The moved pins lay up to 19 um from the leaf's
nearest sink, and ``in_data[26]`` came 6.6 ps later than its plan (253.1
against 246.5 ps at FF). A pin moved 25 um the other way (``in_data[27]``)
launches its scan successor's shift path 41 ps before that successor's
capture. The leaves that lost pins (``leaf_68``, ``69`` and ``70``) came 1 to
3 ps earlier, which took the setup of the feed inputs that stayed on them
below zero. Round 2 planned each move with 0.15 ps a um of wire and no
load on either leaf, which these figures show too low.

Round 3: moves charged for wire and load (run ``eco3``)
=======================================================

Round 3 starts from run ``eco2``. Its parasitics are those of the
``--only slack,clocks`` run of ``eco2`` (the same ``parasitics`` item of
signoff), copied into the round's start folder rather than extracted again.
Its tables read sign-off's figures of ``eco2`` exactly (12, 35 and 8 missing
endpoints). The plan now charges a moved clock pin 0.45 ps a um of distance
to the leaf's nearest sink, adds 1 ps a sink at the other sinks of both
leaves, allows three moves into a leaf, and leaves the clock alone below
366 ps of table arrival, since the clock pin of SRAM ``u_store/u_pse_hi``
(367.3 ps) is then the latest and no trim buffer stands in front of it.
Charged so, no move paid for itself, and the plan was 5 hold buffers out
and 27 hold cells in (11 RVT, 16 SLVT), predicting setup -3.2 ps at SS
(``in_data[13]``), hold -2.8 ps at FF (``in_data[73]``) and +0.5 ps in shift.
The router ended at 0 markers (702, 6, 0).

``signoff run signoff/bothwell_md.toml -D run=eco3 -j 8 --record``::

    fail setup/func/SS: -0.003648 ns (at least 0), fdi_data[13] to u_fill/in_data[13]$_DFF_P_/D; 11 of 17792 endpoints miss, by 0.01251 ns in all
    fail hold/func/FF: -0.002806 ns (at least 0), fdi_data[26] to u_fill/in_data[26]$_DFF_P_/D; 13 of 17772 endpoints miss, by 0.02082 ns in all
    fail pending/hold/shift/FF: nothing fails under the pending row bothwell_md:slack:hold/shift/FF: remove the row

``make check-clock``: 304.7 to 349.9 ps, skew 45.2 ps, PASS, with the SRAM
clock pin the latest sink (0.1 ps under the limit).

.. list-table::
   :header-rows: 1

   * - sign-off (ps)
     - run ``eco`` of 93d8a1a
     - run ``eco2`` of 97d285a
     - run ``eco3`` of 2c3559e
   * - setup func SS
     - -15.3, 1 endpoint
     - -3.2, 12 endpoints
     - -3.6, 11 endpoints (12.5 in all)
   * - hold func FF
     - -10.6, 58 endpoints (179 in all)
     - -7.6, 35 endpoints (103 in all)
     - -2.8, 13 endpoints (20.8 in all)
   * - hold shift FF
     - -5.0, 3 endpoints
     - -7.6, 8 endpoints
     - met
   * - clock insertion at SS (check-clock)
     - 351.6, FAIL
     - 349.8, PASS
     - 349.9, PASS

What is left, and why it stays
------------------------------

Every remaining miss is a feed input register (``u_fill/in_data``). The
setup misses sit on the leaves that lost pins in round 2 and now clock
early; the hold misses sit mostly on ``clknet_leaf_71_clk_regs``, which
round 2 loaded from 20 to 32 sinks. Round 3 found no buffer with room and,
with moves charged at their measured cost, no leaf worth a move.

The window itself is the cause. The feed budgets count from one reference
register near the mean arrival, and the timer takes the reference's early
arrival against a capture register's late one with no common-path credit,
which costs about 15 ps at FF and 25 ps at SS over the shared trunk. The
budget's reference clocks at 197 ps at FF (early), while a feed input
register on a late leaf captures at up to 253 ps (late, ``in_data[26]``), so
such a register needs hold buffers that a BUFx2 pays for 2.2 to 2.5 times
over at SS. Three attempts at this window have now missed it: the clock
tree designed for its gates (run ``tree``), the per-corner ECO (run
``eco``), and the ECO rounds that move clock pins between leaves (runs
``eco2`` and ``eco3``). The block stays listed in ``signoff/pending`` with
the figures of run ``eco3``. The fix at the cause is at the clock tree: a
branch of its own for the feed input registers, balanced to the reference's
arrival, so that their window no longer depends on which leaf they hang on.

On ``eco3`` this session also ran ``make views`` (mean arrival of ``clk``
306.33, 239.60 and 204.77 ps at SS, TT and FF), ``make compare-arcs`` (0 of
4,227 arcs over 10 ps, worst 2.1 ps), ``make pin-order``, ``netsim-scan``,
``netsim-xprop``, ``check-vt``, ``check-m7``, ``check-util``, all passing,
and ``make flat-timing`` with these views in the array built on the views of
run ``eco``, which passes (hold +0.4 ps at FF). The flat array meets the
feed joins that the block's budgets miss: flat timing times each join from the
driving stripe's own registers, not from the budget's reference register.

Not run: the array routed and signed on the views of run ``eco3``, and a
clean ``make signoff`` from one commit.

Round 4: threshold-voltage swaps (run ``eco4``)
===============================================

Round 3 left 24 endpoints at most 3.6 ps short, each with a window that a
whole BUFx2 is too coarse for: taking one out gives 2.2 to 2.5 times at SS
what it costs at FF. A cell swapped between its RVT, LVT and SLVT flavours
keeps its outline and pins, so no wire moves and sign-off's parasitics of
the start database still hold; the timer's figure with the swap applied is
sign-off's own. An RVT BUFx2 made LVT gives back 7.8 ps at SS on the path
of ``in_data[13]`` (measured), much less at FF. The round therefore swaps
flavours only (``make eco4``, ``ECO_ROUND=3``):

- ``signoff run ... -D run=eco3 --only parasitics`` extracts run ``eco3``
  again (``build/signoff/eco_start_eco3``), and ``eco_timing.tcl`` writes
  the six tables as in rounds 2 and 3. They read sign-off's figures of run
  ``eco3`` exactly (setup -3.65 ps at SS, hold -2.81 ps at FF).
- ``eco_swap.py candidates`` lists, for every endpoint within 3 ps of its
  limit, the faster flavours of the cells on its setup path, the slower ones
  on its hold path, every other flavour of a register, and every other
  flavour of the other registers on the endpoint's clock leaf (a register's
  clock pin loads its leaf: 0.52, 0.54 and 0.56 fF for the RVT, LVT and SLVT
  SDFHx1 at FF).
- ``eco_swap.tcl`` (measure) times each candidate alone in each of the six
  sessions and undoes it, and writes the slack of every endpoint behind the
  nets that the cell drives or loads, and for a register of every register
  on its leaf and what those launch to.
- ``eco_swap.py choose`` takes the endpoints worst first and adds the swaps'
  deltas: for each, the fewest swaps (at most three of the twelve that do
  most alone) that lift every endpoint they touch to 1 ps at every corner
  and mode, else the set that lifts their least slack most, never taking an
  endpoint from 0.1 ps or more to below it.
- ``eco_swap.tcl`` (verify) times the whole plan at once in the six
  sessions, and ``eco.tcl`` swaps the masters and writes the database
  without touching a wire (``[INFO FLW-0962] 76 cells swapped; no wire
  changes``); the flow's report and GDS follow.

Three earlier plans were replaced before the run, each judged by its
verify step: buffers alone left ``in_data[73]`` at -0.81 ps of hold (only
its LVT input buffer had a slower flavour); registers with every flavour
left hold at -0.23 ps at two endpoints (the SLVT register of ``in_data[89]``
was refused, since it took the scan input of ``in_data[94]`` to 0.14 ps);
with the leaf's other registers added but a rule that refused any set that
moved another endpoint below the target, ``in_data[73]`` stayed at -0.79 ps,
since the SLVT flavour of its register (+0.77 ps at its own D pin) moved the
leaf's other registers by 0.01 ps. The final rule is the one above.

The plan (76 swaps: 17 BUFx2 to a faster flavour for setup, 18 BUFx2 to
RVT for hold, 6 SDFHx1 feed registers LVT to SLVT, and 35 SDFHx1 LVT to RVT,
most of them on the leaves of the hold misses)
predicted, with the whole plan timed at once::

    SS func setup: worst -3.65 to -0.11 ps, total -12.51 to -0.11 ps, missing 11 to 1
    FF func hold: worst -2.81 to 0.09 ps, total -20.82 to 0.00 ps, missing 13 to 0
    FF shift hold: worst 0.41 to 1.20 ps, total 0.00 to 0.00 ps, missing 0 to 0

The one miss left in that prediction, setup of ``in_data[26]`` at
-0.11 ps, was the deltas' error as the verify step saw it: its hold buffer,
its input buffer and its register were all made RVT, each measured alone.

``eco.tcl`` then swapped the 76 masters on run ``eco3``'s routed database
(``[INFO FLW-0962] 76 cells swapped; no wire changes``), and the flow's
report and GDS followed (run ``eco4``, 12 minutes).

A fifth round was planned on run ``eco4`` to mend that miss (``make
eco-plan ECO_ROUND=3 ECO_VARIANT=eco5 ECO_START=.../eco4
ECO_SWAP_ARGS="--target 1.0 --floor 0.5 --open-below 0"``). Its extraction
of run ``eco4`` (``build/signoff/eco_start_eco4``) and its six tables found
nothing to do: setup at SS +1.64 ps, hold at FF +0.09 ps, hold in shift
+1.20 ps, and no endpoint below zero. With the swaps in the database and
extracted again, ``in_data[26]`` meets setup; the verify step had timed the
swaps with ``replace_cell`` on run ``eco3``'s export, and on that one path
it read 1.75 ps worse than the swapped database does (a cause was not
found). The round was stopped
before its report and GDS, and its target was taken out of
``mk/eco.mk``; ``make signoff`` signs run ``eco4``. ``make check-clock`` on
the same extraction: 304.7 to 349.9 ps, skew 45.2 ps, PASS (unchanged, the
SRAM ``u_store/u_pse_hi`` still the latest sink).

Result
------

``signoff run signoff/bothwell_md.toml -D run=eco4 -j 8 --record`` (the
first try stopped at its slack item on the two pending rows that no longer
failed: ``fail pending/setup/func/SS: nothing fails under the pending row
bothwell_md:slack:setup/func/SS: remove the row``; the rows were removed and
the run started again)::

    PASS  slack        39 of 39 items passed, 383 s
    PASS  clocks       16 of 16 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 1917 s
    figures: ... power_mw=80.383 period_ns=0.8888 setup_slack_ns=0.001638 hold_slack_ns=8.8e-05 timed_endpoints=36518 ...
    SIGNOFF PASS bothwell_md: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off (ps)
     - run ``eco3`` of 2c3559e
     - run ``eco4`` of 07208fa
   * - setup func SS
     - -3.6, 11 endpoints (12.5 in all)
     - +1.6
   * - hold func FF
     - -2.8, 13 endpoints (20.8 in all)
     - +0.09
   * - hold shift FF
     - met
     - +1.2
   * - port registers from the mean arrival (FF)
     - 24.4
     - 24.2
   * - clock insertion at SS (check-clock)
     - 349.9, PASS
     - 349.9, PASS (skew 45.2)
   * - SLVT share (check-vt)
     - 1,432 of 83,867 cells
     - 1,441 of 83,867 cells (1.7%)
   * - power (TT, workload)
     - 80.38 mW
     - 80.38 mW

The mutant item passed with three survivors of 50 (``mutants`` 96.7%,
control 90.0%; run ``eco3``'s draw had 95.0% in control): mutant 2 (the
reset of ``u_seq.active``, explained in the README), mutant 101
(``push[G_ODD]`` stuck at 1 in the clock-gate enable of
``g_prior[4].g_entry[3]``, which then loads the entry that the write pointer
names next, whose old word has already gone to the SRAM, read but not
proved) and mutant 105 (``rst_n`` stuck at 1 in ``queue_held``, which
``enable`` also clears once reset has cleared CTRL.ENABLE, read but not
proved). Sign-off's proof of each ran out of time; no test was added for
them.

On run ``eco4`` also: ``make views`` (mean arrival of ``clk`` 306.33, 239.60
and 204.77 ps at SS, TT and FF, as on run ``eco3``), ``make compare-arcs``
(0 of 4,227 arcs over 10 ps, worst 2.1 ps at SS), ``make pin-order``,
``check-vt``, ``check-m7``, ``check-m7-lef``, ``check-util``,
``netsim-scan`` and ``netsim-xprop``, all passing; see the README for the
array and the checks run on it.

The release bars were tried on the block alone: ``signoff run
signoff/bothwell_md.toml -D run=eco4 --release --out
build/signoff/release_block`` (with ``signoff/pending`` as at 6f9a5b4,
beside the array's sign-off run)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bothwell_md: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The array's release run was not made: its two ``sdc`` rows are open, and a
release allows nothing open.

Plans made again
----------------

The four plans were made again with the scripts of de1ab40 (``make
eco-plan`` into a scratch folder, on the kept start database and sign-off
parasitics of each round, with each round's settings from ``mk/eco.mk``).
Every plan file came out byte for byte the same as the one that each round
ran with::

    eco  port_plan.txt identical    clock_plan.txt identical
    eco2 port_plan.txt identical    clock_plan.txt identical
    eco3 port_plan.txt identical    clock_plan.txt identical
    eco4 port_plan.txt identical    clock_plan.txt identical    swap_plan.txt identical

So the later edits to the stage's scripts (the shared session set-up and the
last-trim procedure) changed no decision. The routed databases of the rounds
were not made again here.

The verify step's reading of ``in_data[26]``
--------------------------------------------

Round 4's verify step had read setup at ``u_fill/in_data[26]`` as -0.111
ps, against +1.638 ps from sign-off on the swapped database. Sign-off's
extraction of run ``eco4`` differs from run ``eco3``'s only in the cell names
on the ``*I`` lines, so the wires and their parasitics are the same. The
verify session was therefore run again on run ``eco4``'s export with run
``eco3``'s SS parasitics and a swap of ``in_data[26]`` to the master it
already has, which times the database as loaded::

    endpoint  u_fill/in_data[26]$_DFF_P_/D   1.638  106.261   (fresh load of the swapped database)
    endpoint  u_fill/in_data[26]$_DFF_P_/D  -0.111  104.521   (verify step, replace_cell on eco3)

Setup and hold slack at that register both move by 1.74 ps, which points at
the register's own check arcs rather than its clock arrival. ``in_data[26]``
is one of the registers that the plan swaps (to ``SDFHx1_ASAP7_75t_R``), and
the timer's incremental update after ``replace_cell`` kept a stale value
there. A fresh load agrees with sign-off to the femtosecond, so the verify
step errs on the safe side for swapped registers. The step was left as it
ran, so that the round rebuilds as run.
