bothwell-md integration notes
=============================

The encoder uses bothwell-md as four instances in ``bothwell_array``, one per
horizontal stripe of the picture, stacked north to south as ``u_stripe0`` to
``u_stripe3``. These notes give what the chip needs to place, connect, clock,
power and program the array. The ports and registers are specified in
*bothwell-md interface*, and the sizes and budgets are derived in *bothwell-md
specification*.

The hand-off views are the GDS, the abstract LEF, Liberty at SS, TT and FF, the
netlist, the SPEF, the SDC by mode and the pin order, all written by ``make
views`` into ``build/views/bothwell_md``. The figures below name the run that
measured them (see ``runs/``).

Stacking
--------

The four instances are placed unmirrored at the same x, north to south, with a
small gap between them. The block's feed pins leave the south edge at the same
x as they enter the north edge, and the feed connects straight from one
instance to the next. The reserved M7 tracks and the M8 supply straps line up
in the same way, which is why an instance must not be mirrored or shifted in x.

.. list-table::
   :header-rows: 1

   * - array port
     - connects to
   * - ``fdi_``
     - ``u_stripe0`` north pins
   * - ``fdo_``
     - ``u_stripe3`` south pins
   * - ``s0_cand_``, ``s0_dec_``, ``s0_reg_``, ``s0_scan_`` (and ``s1_`` to
       ``s3_``)
     - the west pins of ``u_stripe0`` (to ``u_stripe3``), one buffer each
   * - ``clk``, ``rclk``
     - all four instances through the array's clock trunk
   * - ``rst_n``, ``rrst_n``, ``scan_en``
     - all four instances

Feed chaining
-------------

An instance passes a feed beat on two cycles later, whatever its stripe, and a
beat leaves the array eight cycles after it enters. The chip's frame store
drives the array's ``fdi_`` and may interleave the four stripes' beats in any
way that keeps each stripe's order (interface, section Feed order and spacing).
At full rate the four stripes use about 56% of the bus.

A join between two instances is one instance's output register, the wire on M5
across the gap, and the next instance's input register. It has no cells of the
array. The array's ``fdi_`` and ``fdo_`` ports keep the specification's 310 ps
budgets.

An instance whose core is in reset neither captures nor passes on beats. All
instances in ``bothwell_array`` share ``rst_n``. A chip that reset instances
separately would cut the feed to all instances south of the one in reset.

Port budgets
------------

The block's SDC assumes the following of the array. The array's own sign-off
run and the flat timing of the array (``make flat-timing``) check these
assumptions.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - ports
     - block's SDC
     - what the array must provide
   * - ``fdi_``, ``fdo_`` (feed joins)
     - 552 ps outside delay, minimum delay -25 ps on ``fdi_`` and -50 ps on
       ``fdo_``, 4 fF load
     - Each side of a join keeps within 310 ps, which leaves 242 ps for the
       gap wire, clock offset and OCV between neighbours. The join keeps
       75 ps of hold margin for clock offset and OCV between instances.
   * - ``cand_``, ``dec_``
     - 500 ps outside delay, where the specification's budget is 400 ps,
       0 ps minimum delay
     - The array's port buffer and its wire to the block's pin take at most
       40 ps, the instances' clock pins lie within 20 ps, and the array's
       repair buffers add at most 40 ps.
   * - ``reg_``
     - 2.1 ns outside delay on ``rclk``, where the budget is 2.0 ns
     - the same allowance as for ``cand_`` and ``dec_``
   * - all ports in scan shift
     - 40% of the 10 ns period
     - the same at the array's ports
   * - drivers and loads
     - BUFx2_ASAP7_75t_R driver, 10 fF load on the west edge
     - buffers at the array's west ports no weaker than that

The values above are those of the block's SDC. The specification's limits for
the array are the same as for the block, counted at the array's ports.

At both levels a budget counts from the mean clock arrival at the registers
(specification, section Clocks). In the block that mean is measured over its
own registers. In the array every register is inside a stripe, so the array's
SDC (``constraints/bothwell_array_arrival.sdc``) counts from the north stripe's
clock pin plus the stripe's own mean arrival from that pin at the corner, which
``make views`` measures in the same session as each Liberty view and writes as
``bothwell_md_CORNER_arrival.tcl``. Timed flat, the same file lets
``at_mean_arrival`` pick a register of the stripes as the reference. A chip
that clocks the array's neighbours at the stripes' mean arrival sees the
budgets as written; one that clocks them at the array's clock port must take
off the whole insertion delay (trunk and stripe) from each input's hold and
each output's setup budget.

Clocks
------

``clk`` (1.125 GHz) and ``rclk`` (250 MHz) are asynchronous to each other. The
array's clock trunk feeds the four instances' clock pins, which enter on the
block's west edge, and balances them using the latency in the block's timing
views. The budget is:

.. list-table::
   :header-rows: 1

   * - level
     - insertion delay
     - skew
   * - block, from its clock pin
     - 280 ps
     - 60 ps
   * - array trunk, to the four clock pins
     - 70 ps
     - 20 ps between pins
   * - total, from the array's clock port (the specification's limit)
     - 350 ps
     - 80 ps

The block's views are written with one corner per session, so that each view
has its corner's clock-to-output.

Timing views
------------

Each Liberty view starts from OpenSTA's ``write_timing_model``, which leaves
out the derates and gives each output one clock-to-output, the late one. The
same session therefore measures the setup and hold values with the block's 5%
on-chip variation and the early clock-to-output without it, and
``flow/views/boundary_liberty.py`` puts both into the view:

- Setup and hold values already hold the block's own variation, so the chip
  must not derate the block's checks again (``set_timing_derate
  -cell_check``).
- Clock-to-output arcs are nominal, and the chip derates them as those of any
  cell. Each output has a late and an early arc, under ``mode(clock_to_output,
  late)`` and ``mode(clock_to_output, early)``. OpenSTA keeps only the first
  of two identical arcs between the same pins, which is why they sit in modes;
  both are active while no mode is set.
- The checks assume ideal input slews. At the array's port buffers the pins
  see 8 to 15 ps, which moves the checks by up to about 6 ps at SS.

A chip that uses another derate needs new views. ``make compare-arcs`` times
every boundary arc through the view and on the routed netlist with its SPEF
and compares them (within 10 ps).

Resets
------

``rst_n`` resets the ``clk`` domain and ``rrst_n`` the ``rclk`` domain. Both
are asynchronous at the pins, active low, and bounded by one ``clk`` period
from the array's port to each instance. Each instance synchronizes the release
of each reset in its clock domain, and instances can leave reset a cycle apart.
The effect of each reset and its minimum length are in the interface (section
Resets). Leaving scan shift needs both resets.

STRIPE programming
------------------

Each instance comes out of reset with STRIPE = 0 and CTRL.ENABLE = 0, and it
captures nothing while ENABLE is 0. Software writes each instance's stripe
number through its register port before it sets ENABLE, so that the instance
behind the ``sN_`` ports holds STRIPE = N. It also sets THRESH, WEIGHT and
LAMBDA. A STRIPE write applies to beats presented after it, and the stripe is
best changed only while ENABLE is 0.

Scan
----

Each instance has ``scan_en``, ``scan_in[31:0]`` and ``scan_out[31:0]``, with
chains 0 to 30 on ``clk`` and chain 31 on ``rclk``. The array shares
``scan_en`` and brings each instance's chains out under its prefix, so the
array has 128 chains. In shift both clocks run at 100 MHz, and the tester
holds ``rst_n`` and ``rrst_n`` inactive, since each instance passes its reset
pins straight to the flops in shift. Chains 0 to 30 hold 267 or 268 flops and
chain 31 holds 60; ``tb/netlist/scan_chains.py`` lists each chain's order from
the final netlist, and ``make netsim-scan`` shifts through every chain.

Reserved M7 tracks
------------------

One vertical M7 track in three is kept free of any shape of the block, for the
chip's reference-fetch buses crossing the array from north to south. The
reserved tracks are 0.192 um apart, on the block's M7 track grid, at x =
0.016 + 0.192 k um from the block's origin (1,197 tracks), at the same
positions in all instances. The abstract LEF leaves them open, and ``make
check-m7`` and ``make check-m7-lef`` check the routed block and the abstract.
The chip may route minimum-width M7 wires on these tracks over all four
instances.

Power
-----

The block's supply pins are M8 straps across the whole block. The array
connects them with M9 straps and brings power from 16 um bumps every 50 um in x
and y for each rail. The block has no other supply pins. For IR analysis the
block's macros draw 3.0 mW per 256x128 and 0.8 mW per 256x32, 19 mW per
instance, on top of the logic's power.

Static IR drop may be 3% per rail from the bumps to the cells. The block takes
1.0% from its M8 pins down, and the array 2.0% from the bumps to the blocks' M8
pins. The array's analysis uses each bump's M9 strap points under the bump as
its sources. Neither figure is measured yet.
