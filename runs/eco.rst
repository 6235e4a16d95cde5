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
