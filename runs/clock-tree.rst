Clock tree and the feed inputs
==============================

The first clock tree (stock settings apart from the wire model, with the SRAM
clock pins taken off before the tree and hung on the nearest leaf after it)
missed its aims badly. The tree builder put the 38 clock gates on a macro tree
of their own and the 3,883 ungated registers on a register tree, and balanced
the two with 80 ps of delay buffers at the register tree's root from its own
estimate of the gated branches. Arrivals at SS (placement parasitics, clock
wires on M5)::

    regs   n= 3892  p10 382.9  p50 397.1  p90 411.5  max 431.1
    gated  n= 4506  p10 350.7  p50 361.8  p90 380.0  max 395.5
    sram   n=   10  min 401.9                       max 436.3

Hold repair after the tree then found 8,370 failing endpoints, inserted 1,693
buffers and stopped at -55.8 ps. Two causes stood out. Each SRAM clock pin is
25 fF, as much as 40 flops, so the leaves that took one ran late, and the
SRAMs' 50 ps hold time then needed buffers on every input. And the feed
inputs, with their -50 ps minimum delay, could not get enough hold delay
without breaking their 310 ps setup budget: after global routing they stood
at -66.4 ps hold with -14.4 ps setup.

The fixes are in ``flow/bothwell_md/cts_post.tcl`` and the constraints:

- the builder's delay buffers are removed;
- each SRAM gets a BUFx12f of its own beside the nearest leaf buffer, fed from
  that leaf's input net;
- the free tree and the gated branches are levelled with BUFx4 cells, first
  ahead of the free tree's root while most gated branches are later, then
  ahead of each clock gate whose registers are more than 12 ps early;
- the tree uses BUFx12f alone;
- the feed inputs' minimum delay moves from -50 to -25 ps, which leaves 75 ps
  of hold margin at the join between instances.

The balance loop's own lines::

    Removed 14 tree delay buffers
    Clock balance round 1: free tree 302.3 ps, gated median 336.7 ps, free tree delayed
    Clock balance round 2: free tree 330.0 ps, gated median 335.0 ps, 10 clock gates delayed
    Clock balance round 5: free tree 330.0 ps, gated median 337.4 ps, 0 clock gates delayed

After global routing of c288e06 (global-route parasitics)::

    regs   n= 3892  p10 329.6  p50 343.0  p90 355.8  max 368.0
    gated  n= 4506  p10 330.6  p50 340.2  p90 359.3  max 385.8
    sram   n=   10  min 339.9                       max 378.5

.. list-table::
   :header-rows: 1

   * - after global routing
     - first tree (RTL of c3c6795)
     - c288e06
   * - setup WNS / TNS at SS
     - -14.4 / -210.2 ps (47 feed endpoints)
     - -13.5 / -125.4 ps (27 feed inputs, 1 west input)
   * - hold WNS / TNS at FF
     - -66.4 / -6,995.7 ps (326 feed endpoints)
     - -9.9 / -18.6 ps (2 feed endpoints)
   * - hold buffers, CTS stage
     - 1,693
     - not counted (the log's counter wraps)
   * - overflow
     - 0
     - 0

What is left: the mean insertion at SS is about 343 ps, over the block's aim
of 280 ps. The two buffers that the tree builder puts between the west clock
pin and the root take about 40 ps, and the tree below the root has five levels
of BUFx12f. The feed inputs still miss setup by up to 13.5 ps after their hold
buffers. Figures after detailed routing are in the run table.
