bothwell-md integration notes
=============================

The encoder uses bothwell-md as four identical instances in ``bothwell_array``,
one per horizontal stripe of the picture, stacked north to south as
``u_stripe0`` to ``u_stripe3``. The feed bus enters the north instance, passes
straight through every instance to the next one and leaves the south instance.
Each instance has its own candidate, decision, register and scan ports on the
array's west edge, and the clocks, resets and ``scan_en`` are shared. These
notes give what the chip needs to place, connect, clock, power, test and
program the array. The ports and registers are specified in *bothwell-md
interface*, and the sizes and budgets are derived in *bothwell-md
specification*.

Every measured figure below names its run. Run ``eco4`` is the block after
the four ECO rounds on the routed flow result, the last of 07208fa (runs
record *ECO on the routed block*); its views are the ones described here, and its sign-off
run (``signoff run signoff/bothwell_md.toml -D run=eco4 --record``) says
SIGNOFF PASS. The array was built on these views (``make array``), and its
sign-off run (``signoff run signoff/bothwell_array.toml --record``) says
SIGNOFF OPEN: every check passes but ``sdc``, whose two rows are listed as
the tool's (see Open items, at the end). Run ``release``, ``make signoff``
from a clean checkout (runs record *Clean make signoff*), rebuilt all of
this: its routed block, its views (Liberty, LEF, netlist, SDC and pin table
byte for byte), both sign-off reports and every figure of our own checks are
the same as those given here, and release 1.0 hands off its views.

Hand-off views
--------------

``make views`` writes every view of the block into ``build/views/bothwell_md``
from the routed database, and ``sources.txt`` there names the database and the
parasitics that each view came from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``bothwell_md.gds``
     - layout
   * - ``bothwell_md.lef``
     - abstract, with every reserved M7 track open
   * - ``bothwell_md_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one corner a session (section Timing views)
   * - ``bothwell_md_SS_arrival.tcl`` and the other corners
     - mean clock arrival at the registers from each clock pin (section
       Clocks)
   * - ``bothwell_md.v``, ``bothwell_md_pg.v``
     - netlist, without and with supply connections
   * - ``bothwell_md_SS.spef`` and the other corners
     - parasitics
   * - ``bothwell_md_func.sdc``, ``bothwell_md_shift.sdc``
     - constraints by mode
   * - ``bothwell_md_pins.csv``, ``bothwell_md_pins.txt``
     - pin order table and its summary (section Pin order)

Placement in the array
----------------------

The four instances are placed unmirrored (R0) at the same x, one above the
other, with a narrow gap between them. Because the block's feed pins leave the
south edge at exactly the x where they enter the north edge, every feed join
is a straight M5 wire across the gap, with no cell. The reserved M7 tracks and
the M8 supply straps line up in the same way, which is why an instance must
never be mirrored or shifted in x against the others. Every offset in the
array is a multiple of 0.192 um, so the block's M4, M5, M6 and reserved M7
tracks fall on the array's own tracks.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - item
     - value
     - source
   * - block outline
     - 229.824 x 143.640 um
     - block, fixed at RTL freeze
   * - x of every instance (west strip for port buffers and clock trunks)
     - 19.200 um
     - array flow configuration
   * - instance pitch, gap between instances
     - 146.880 um, 3.240 um
     - array flow configuration
   * - east margin
     - 1.920 um
     - array flow configuration
   * - north and south strips for the feed port buffers
     - 5.184 um each
     - array flow configuration
   * - array die
     - 250.944 x 594.648 um
     - array flow configuration
   * - array die before the feed port strips
     - 250.944 x 590.808 um
     - run ``base``

Array ports and their buffers
-----------------------------

Every port of the array has a buffer of its own, and only the feed joins
between instances carry no cell. The buffers sit in the array's row strips
outside the instances, each placed by the array's flow scripts next to the pin
that it serves.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - array ports
     - connect to
     - buffer
   * - ``fdi_`` (334)
     - ``u_stripe0`` north pins
     - an HB2xp67_ASAP7_75t_L hold buffer at each input, in the north strip
   * - ``fdo_`` (334)
     - ``u_stripe3`` south pins
     - a BUFx2_ASAP7_75t_L at each output, in the south strip
   * - feed joins
     - ``u_stripeN`` south pins to ``u_stripeN+1`` north pins
     - none, a straight M5 wire
   * - ``s0_cand_``, ``s0_dec_``, ``s0_reg_``, ``s0_scan_in``,
       ``s0_scan_out`` (and ``s1_`` to ``s3_``), 402 for each stripe
     - the west pins of ``u_stripe0`` (to ``u_stripe3``)
     - one buffer at each port, in the west strip level with the stripe's
       pin (1,608): an HB4xp67_ASAP7_75t_L hold buffer at each
       ``scan_in`` (128), a BUFx6f_ASAP7_75t_L at the others. A scan
       input reaches its chain's first register through only the block's
       own hold buffer, and its hold budget counts from a reference register
       that may lie in another stripe, so the array gives those inputs the
       hold delay
   * - ``clk``, ``rclk``, ``rst_n``, ``rrst_n``, ``scan_en``
     - all four instances
     - a matched trunk for each: a root buffer and one branch buffer for each
       pair of instances, BUFx12f_ASAP7_75t_SL

Without a cell the array's feed inputs reach the capture registers of
``u_stripe0`` with almost no delay, and flat timing of run ``base`` missed hold
there at FF (section Open items). A plain buffer adds only about 9 ps at FF,
so each feed input gets a hold buffer that adds at least about 27 ps at FF and
less than 90 ps at SS. On the views of run ``tree`` an HB1xp67 left
``fdi_addr[6]`` 5.1 ps short at FF, so the HB2 class is used (about 38 ps at
FF). Flat timing of the array then passes hold at FF in both modes (+2.4 ps
func, +6.5 ps shift) and keeps +25.1 ps of setup at SS.

Feed chaining
-------------

An instance passes a feed beat on two cycles later, whatever its stripe, so a
beat leaves the array eight cycles after it enters. The port buffers add no
cycle. The chip's frame store drives the array's ``fdi_`` and may interleave
the four stripes' beats in any way that keeps each stripe's own order
(interface, section Feed order and spacing). At full rate the four stripes
use about 56% of the bus.

An instance whose core is in reset neither captures nor passes on beats. All
instances in ``bothwell_array`` share ``rst_n``. A chip that reset instances
separately would cut the feed to every instance south of the one in reset.

Port budgets
------------

The specification's port budgets hold at the array's ports, counted from the
mean clock arrival at the registers. The block's SDC takes the following of
the array, and the array's sign-off run and the flat timing of the array
(``make flat-timing``) check it.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - ports
     - block's SDC
     - what the array provides
   * - ``fdi_``, ``fdo_`` (feed joins)
     - 552 ps outside delay (888.8 - 27 - 310), minimum delay -30 ps on
       ``fdi_`` and -50 ps on ``fdo_``, 4 fF load
     - Each side of a join keeps within 310 ps. The join keeps 75 ps of hold
       margin for clock offset and OCV between instances, and the inputs'
       further 5 ps cover the spread of the instances' clock pins.
   * - ``cand_``, ``dec_``
     - 500 ps outside delay against the 400 ps budget, minimum delay -5 ps
       on the inputs and 0 ps on the outputs
     - The 100 ps allowance covers the array's port buffer and its wire
       (40 ps), clock offset (20 ps) and repair buffers (40 ps). The -5 ps
       is the spread of the clock pins.
   * - ``reg_``
     - 2.1 ns outside delay on ``rclk`` against the 2.0 ns budget
     - the same 100 ps allowance
   * - ``scan_in``, ``scan_out`` in functional mode
     - 40% of the period of the chain's clock
     - the same at the array's ports
   * - every port in scan shift
     - 40% of the 10 ns period
     - the same at the array's ports
   * - drivers and loads
     - BUFx2_ASAP7_75t_R driver, 10 fF load on the west edge
     - port buffers no weaker than that

Inside the array every register is inside a stripe. The array's SDC
(``constraints/bothwell_array_arrival.sdc``) therefore counts each budget
from the north stripe's clock pin plus the stripe's mean arrival from that pin
at the corner, read from ``bothwell_md_CORNER_arrival.tcl``. Timed flat, the
same file lets ``at_mean_arrival`` pick a register of the stripes as the
reference. A chip that clocks the array's neighbours at the stripes' mean
arrival sees the budgets as written. One that clocks them at the array's clock
port must take the whole insertion delay (trunk and stripe) off each input's
hold budget and each output's setup budget.

Clocks
------

``clk`` (1.125 GHz) and ``rclk`` (250 MHz) are asynchronous to each other. The
block's clock pins are on its west edge. Each block's own tree reaches every
register, clock gate and SRAM clock pin from its clock pin. The encoder's
clock tree drives the array's clock port, and the array's trunk keeps the four
instances' clock pins together by matched branches, using the latency in the
block's timing views.

The figure that the encoder's tree balances against is the mean arrival at the
block's registers from its clock pin. ``make views`` measures it in the same
session as each Liberty view, with that corner's parasitics.

.. list-table::
   :header-rows: 1

   * - mean arrival from the clock pin (ps)
     - SS
     - TT
     - FF
   * - ``clk``
     - 306.33
     - 239.60
     - 204.77
   * - ``rclk``
     - 86.52
     - 66.17
     - 55.51

These are the views of run ``eco4``. Sign-off's own measure of the mean,
which includes the port's driver, reads 322.3 ps at SS, 249.8 ps at TT and
211.8 ps at FF on the same run.

The insertion limit of 350 ps holds for the block, from its own clock pin.
The skew over the registers of four identical instances is the block's skew
plus the spread of their clock pins. The array therefore holds its pins within
5 ps, and the block's own skew is held at 75 ps, so that the skew over all
four instances stays within 80 ps.
The insertion from the array's clock port includes the trunk and is reported,
not limited. ``make check-clock`` and ``make check-clock-array`` measure these
at SS over every ``clk`` sink, and the port registers' offset is sign-off's
``clocks`` check.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - item
     - limit
     - run ``eco4`` and the array on its views
   * - block insertion delay, clock pin to every register and SRAM clock pin,
       SS
     - 350 ps
     - 304.7 to 349.9 ps, mean 330.2 ps (the latest is the clock pin of SRAM
       ``u_store/u_pse_hi``)
   * - block skew, SS
     - 75 ps
     - 45.2 ps
   * - port registers from the mean arrival, worst corner
     - 44.4 ps (5% of the period)
     - 24.2 ps (FF)
   * - spread of the four instances' clock pins
     - 5 ps
     - 0.2 ps
   * - skew over the registers of all four instances, SS
     - 80 ps
     - 45.4 ps
   * - insertion from the array's clock port, SS
     - reported
     - 416.0 to 461.4 ps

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
  of two identical arcs between the same pins, which is why they sit in modes.
  Both are active while no mode is set.
- The checks assume ideal input slews. At the array's port buffers the pins
  see 8 to 15 ps, which moves the checks by up to about 6 ps at SS.

A chip that uses another derate needs new views. ``make compare-arcs`` times
every boundary arc through the view and on the routed netlist with its SPEF and
compares them. On the views of run ``eco4`` none of the 4,227 arcs differed
by more than 10 ps at SS, TT or FF (worst 2.1 ps).

Resets
------

``rst_n`` resets the ``clk`` domain and ``rrst_n`` the ``rclk`` domain. Both
are active low and asynchronous at the pins. Each instance asserts a reset at
once and releases it through a two-flop synchronizer in its own clock domain,
so instances can leave reset a cycle apart. The array's trunks bring both
resets to all four instances within one ``clk`` period of the array's port.
The effect of each reset is given in the interface (section Resets), and these
are the minimum lengths at the pins:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
   * - ``rrst_n`` alone
     - 4 ``rclk`` cycles
   * - both together
     - 4 ``rclk`` cycles

After either reset ends the host may start a register transfer in the next
``rclk`` cycle. Leaving scan shift needs both resets, because scan state is
not functional state.

``cand_ready`` falls at once when ``rst_n`` asserts, at any point of the
``clk`` cycle, since it is decoded from the core's reset synchronizer as well
as from registers. Logic that samples it in several registers and is not
reset with the core can take the first ``clk`` edge after the assertion
differently in each, so the RDO pipeline's side of the candidate handshake
should be reset together with the instance's ``rst_n``.

Register programming
--------------------

Each instance comes out of reset with STRIPE = 0 and CTRL.ENABLE = 0, and it
captures nothing while ENABLE is 0. Software writes each instance's stripe
number through its register port before it sets ENABLE, so that the instance
behind the ``sN_`` ports holds STRIPE = N. It also sets THRESH, WEIGHT and
LAMBDA. A STRIPE write applies to beats presented after it, and the stripe is
best changed only while ENABLE is 0. After a core reset, software first writes
CTRL = 0, since a CTRL write held over the reset can set ENABLE again while
STRIPE is 0.

From release 1.2 each instance counts its delivered decisions in DECISIONS
(0x18). Firmware reads it once a frame and compares the difference with the
stripe's 32,640 blocks, since a clear between reads loses any decision that
leaves between the read and the clear. Release 1.1 reads 0 at 0x18 and
ignores writes there, so firmware that must run on both tells them apart by
a read after the first decision since the last reset or clear: only releases
1.2 and 1.3 then read a count that is not 0.

Scan
----

Each instance has full scan, with every flop in one of 32 chains and every
clock gate enabled while ``scan_en`` is 1. The array shares ``scan_en``
through its trunk and brings each instance's chains out under its prefix
(``s2_scan_in[5]``), so the array has 128 chains. In shift the tester holds
``rst_n`` and ``rrst_n`` inactive, since each instance passes its reset pins
straight to the flops in shift.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains for each instance
     - 32: ``scan_in[30:0]`` to ``scan_out[30:0]`` on ``clk``,
       ``scan_in[31]`` to ``scan_out[31]`` on ``rclk``
   * - chain length, run ``base``
     - 267 or 268 flops on each ``clk`` chain, 60 on the ``rclk`` chain
       (the limit is 640). Release 1.2 adds the 16 flops of DECISIONS to
       one ``clk`` chain, chain 23, which then holds 284 flops (see
       *Release 1.2: the DECISIONS ECO* in the runs folder)
   * - shift clock
     - 100 MHz on both ``clk`` and ``rclk``, shifting on the rising edge
   * - port timing in shift
     - 40% of the 10 ns period on every port

The kit's scan flop has only an inverted output, so a chain with an odd number
of flops inverts the data. ``make netsim-trace`` writes the order, length and
inversion of every chain from the final netlist, and ``make netsim-scan``
shifts a pattern through every chain.

Reserved M7 tracks
------------------

One vertical M7 track in three is kept free of any shape of the block, for the
chip's reference-fetch buses crossing the array from north to south. The
reserved tracks are 0.192 um apart on the block's M7 track grid, at x = 0.016
+ 0.192 k um from the block's origin (1,197 tracks), at the same positions in
every instance. The chip may route minimum-width M7 wires on them over all four
instances. ``make check-m7`` and ``make check-m7-lef`` check the routed block
and the abstract, and both found every reserved track open in run ``eco4``.

Power
-----

The block's supply pins are horizontal M8 straps 0.96 um wide across the whole
block, from x = 1.08 to 228.744 um and every 10.8 um in y. There are 13 VDD
straps, the lowest with its lower edge at y = 3.464 um, and 14 VSS straps, the
lowest at y = 0.764 um. The block has no other supply pins. The array
joins the straps with M9 and brings power from 16 um bumps every 50 um in x
and y for each rail, with each bump's source spread over the M9 strap points
under it.

Static IR drop may be 3% per rail from the bumps to the cells, and the drops
of the two levels add. For IR analysis the macros draw 3.0 mW per 256x128 and
0.8 mW per 256x32, 19 mW per instance, on top of the logic's own power.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - item
     - limit
     - run ``eco4`` and the array on its views
   * - block IR drop, from its M8 pins down
     - 1.0%
     - 0.57%
   * - array IR drop, from the bumps to the blocks' M8 pins
     - 2.0%
     - 1.34% VDD, 1.36% VSS
   * - block power at the workload, TT
     - none
     - 80.4 mW
   * - array power at the workload, TT
     - none
     - 322.3 mW

The power is that of the testbench's workload run (two block rows of 12
blocks with 17 candidates each), as sign-off's ``power`` check reads it.

Pin order
---------

``make pin-order`` writes the pin order table ``bothwell_md_pins.csv`` beside
the other views (``make views`` runs it too). It is read from the routed
database by ``flow/views/pin_order.py`` and gives, for every pin, its
interface, direction, side, place in order along that side (north and south
from west to east, west from north to south), layer, the centre of its shape
in um from the block's lower-left corner, the shape's size, and for a feed pin
its partner and the difference of their x. The same run checks the table
against ``bothwell_md.lef``. Every pin must be in both, with the same
direction, layer and shapes within 0.001 um, and every ``fdi_`` pin must have
its ``fdo_`` partner at the same x, in the database and in the abstract. A
mismatch, a missing pin or a line of the LEF that the script does not read
fails the run with a FAIL line, and the table is then removed. ``make
pin-order-bad`` shows it failing on abstracts with one pin moved, one missing,
one on another layer and one drawn as a polygon. The supply pins are listed by
their lowest strap and the number of straps.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins (``make pin-order`` on run ``eco4``)
   * - north
     - M5
     - 334 ``fdi_``
   * - south
     - M5
     - 334 ``fdo_``, each at the x of its ``fdi_`` partner
   * - west
     - M4 (245), M6 (162)
     - 407: ``cand_`` 196, ``dec_`` 67, ``reg_`` 75, ``scan_`` 65, clocks 2,
       resets 2
   * - over the block
     - M8
     - ``VDD``, ``VSS``

Open items
----------

These are the open items of run ``eco4`` and of the array built on its
views. Figures that a table above already gives are not repeated here.

- Block timing in run ``eco4`` meets every check, with 1.6 ps of setup at
  SS and 0.09 ps of hold at FF, both at feed input registers. The feed
  budgets count from one reference register, and the ECO met them by
  threshold-voltage swaps (runs record *ECO on the routed block*); any later
  change to the block reopens them. Flat timing of the array passes with at
  least 1.2 ps of hold at FF on every path, the worst inside a stripe, and
  at least 25.1 ps of setup at SS.
- Sign-off at the array counts port budgets from the stripes' clock pins,
  while the array's SDC counts them from the stripes' mean register arrival,
  so its ``sdc`` check reads every minimum port delay as off by the stripe's
  mean arrival (section Clocks). These rows are listed as the tool's, and
  flat timing of the array stands in for them and passes.
