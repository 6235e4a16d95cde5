Clock tree designed for its gates (run ``tree``)
=================================================

Run ``base`` missed the clock limits by a wide margin: 269.6 to 357.6 ps of
insertion and 88.0 ps of skew at SS from signoff's SPEF, with the port register
``u_fill/cap_data[5]`` 52.5 ps after the mean. The latest sinks were the 330
registers behind ``u_fill/u_capture_gate``, which span the full width of the
block (x 19 to 214 um). The builder grew a subtree of its own under that one
ICGx1 and arrived 180 ps after the gate's clock pin, while the free tree's
leaves took about 110 ps from the same level. The sixteen prior-bank gates
(168 registers each, up to 125 um wide) and the two CUR gates (327 each) ran
late in the same way. The old levelling in ``cts_post.tcl`` answered with a
BUFx4 in front of the whole free tree (+28 ps) and 17 more in front of early
gates, which moved the insertion up instead of the skew down.

The tree step now starts from gates placed for their registers. Before the
builder runs, every clock gate is copied so that each copy serves at most 24
registers found together by k-means on their positions, and each copy starts
at its group's centre (159 copies of 40 gates). The builder's own latency
balancing between the gate tree and the register tree is kept, and the tree is
built from SLVT BUFx12f. After it, each SRAM gets an SLVT buffer beside the
nearest leaf, and every leaf cluster (the registers on one net, with the buffer
or gate that drives it) whose mean arrival is more than 8 ps before the median
gets a BUFx2 in front, for up to five rounds. Late clusters are not touched,
so the trim does not raise the insertion delay.

Trials
------

Each trial ran the tree step from the placed database of run ``base``, then a
global route without repair, and was measured with global-route parasitics at
the slow corner (late arrivals) and fast corner (early arrivals). These
estimates read about 15% longer than signoff's SPEF of the routed block (run
``base``: 314.7 to 429.8 ps here against 269.6 to 357.6 ps at sign-off), so
they rank the trials but do not give the final figures. Port registers are
those that an input reaches or that reach an output through logic only.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - SS sinks (ps)
     - SS skew (ps)
     - FF skew (ps)
     - port register from mean, SS / FF (ps)
   * - ``base``
     - stock tree, LVT, levelling of ``cts_post.tcl``
     - 314.7 to 429.8
     - 115.0
     - 60.4
     - 36.9 / 22.3
   * - A
     - gates copied to 24 registers, builder's balancing kept, LVT
     - 330.6 to 439.6
     - 109.0
     - 68.4
     - 39.5 / 23.4
   * - B
     - A with SLVT tree buffers
     - 315.7 to 406.6
     - 90.9
     - 58.6
     - 34.2 / 30.4
   * - E
     - B with 12 registers a gate
     - 315.4 to 407.3
     - 91.9
     - 57.8
     - 33.9 / 27.6
   * - F
     - B with the SRAM buffers in SLVT and the trim of early clusters
     - 359.7 to 410.5
     - 50.8
     - 38.9
     - 34.0 / 26.7
   * - H
     - F, with clusters over 15 ps late moved one level up first
     - 360.2 to 487.1
     - 126.9
     - 116.9
     - 92.0 / 90.4
   * - I
     - as H at 25 ps
     - 362.4 to 415.0
     - 52.5
     - 47.1
     - 37.4 / 34.7

A trial with ``-balance_levels`` gave the same tree as B, and A with the
builder's delay-buffer derate at 0 gave the same database as A. Moving late
clusters up a level put a second load on their parents' nets and made the
latest sinks later (H), so it was dropped. F became run ``tree``.

The tree step of run ``tree`` (placement parasitics, M5 clock wires)::

    [INFO FLW-0948] Added 159 clock gate copies, at most 24 registers a gate
    [INFO FLW-0946] Clock trim round 1: 299.3 to 386.9 ps, median 353.1 ps, 224 clusters delayed
    [INFO FLW-0946] Clock trim round 5: 349.6 to 393.5 ps, median 363.5 ps, 41 clusters delayed

Run ``tree`` is the tree step above on the placed database of run ``base``,
then the flow's global routing (no overflow), detailed routing (0 markers) and
final stage, with the constraints of this commit. Its global-route estimate
was 361.5 to 409.7 ps (48.2 ps). Routed and judged with signoff's SS
parasitics (``make check-clock``):

.. list-table::
   :header-rows: 1

   * - figure
     - run ``base``
     - run ``tree``
   * - insertion delay at SS, min to max
     - 269.6 to 357.6 ps
     - 316.5 to 352.0 ps
   * - mean
     - 302.8 ps
     - 330.3 ps
   * - skew (limit 75 ps, aim 60 ps)
     - 88.0 ps
     - 35.5 ps
   * - port register from the mean (signoff, worst corner; limit 44.4 ps)
     - 52.5 ps (SS)
     - 22.7 ps
   * - clock pin slew at TT (signoff, limit 60 ps)
     - passed
     - 83.7 ps at ``u_fill/in_data[311]``

The skew and the port registers now pass with room, and signoff's port-skew
row is gone. Two things got worse. The insertion delay is 2.0 ps over the
350 ps limit, because the builder's own balancing puts six delay buffers
(about 80 ps) in front of the register tree to match the gate tree, and the
trim's placement estimates left some trimmed clusters among the latest sinks
once routed. One leaf net in the north-east (``clkbuf_leaf_100_clk_regs``,
11 registers spread along the feed pins) reaches 83.7 ps of slew at TT. Both
are taken up by the ECO stage (``runs/eco.rst``). A shallower tree (leaf
buffers straight under each gate copy, and no delay chain in front of the
register tree) is the next step for the 300 ps aim; it needs a new tree
step and route, which this run did not include.
