Array ports, grid and clock on the views of run tree
====================================================

The second pass left the array with four misses of its own: 668 feed ports
without a buffer, IR drop of 2.30% (VDD) and 2.61% (VSS) against its 2.0%
share, 210 V8 spacing markers, and flat hold at FF of -8.9 ps (func) and
-10.4 ps (shift) at ``fdi_stripe[0]``.

Causes and fixes
----------------

- Feed ports. The plan buffers the array's own ports, and only the joins
  between instances run straight. The die grows 1.92 um at each end, and
  eight rows at the north and south edges carry an HB2xp67 hold buffer at
  each ``fdi_`` input (and at each stripe's ``scan_in[31]``) and a BUFx2 at
  each ``fdo_`` output, at the pin's x on M5. A plain buffer adds only about
  9 ps at FF, and with the views of run ``tree`` an HB1xp67 still left
  ``fdi_addr[6]`` at -5.1 ps, so the HB2 class was taken.
- V8 spacing. The gap straps' M8 to M9 vias were placed by hand beside the
  west strip's own via arrays. The gap and strip straps now come from pdngen,
  0.62 um from the stripes and clear of the west strip's straps.
- IR. The drop is taken at the middle of each stripe's M8 pins, so four
  3.6 um M9 straps of each rail now run beside the stripes' centre line, with
  one bump column of each rail over its group, and 2.4 um straps every 6.8 um
  elsewhere. On the earlier routed array with the stripes at full power this
  gave 1.19% (VDD) and 0.92% (VSS).
- Clock. The limits now follow the plan: the trunk keeps the four clock pins
  within 5 ps and the skew over all four instances' registers stays within
  80 ps; the array's insertion from its port is reported only.
- Crossings. ``rst_n`` and ``rrst_n`` are listed as an ``other`` crossing,
  taken by each stripe's own reset synchronizers, which the block's crossings
  check judges.

Results
-------

``make array`` on the views of run ``tree``, judged by ``signoff run
signoff/bothwell_array.toml --record``, ``make flat-timing`` and ``make
check-clock-array`` (with the block figures of run ``eco``).

.. list-table::
   :header-rows: 1

   * - figure
     - array on ``base``
     - array on ``tree``
   * - feed ports without a buffer
     - 668
     - 0
   * - DRC (judged markers)
     - 210 V8.S.1-2
     - 0
   * - flat hold at FF, func / shift
     - -8.9 / -10.4 ps
     - +2.4 / +6.5 ps (all paths pass, every mode and corner)
   * - flat setup at SS
     - +6.5 ps
     - +25.1 ps
   * - clock pin spread, skew over all registers
     - 0.2 ps, 88.2 ps
     - 0.2 ps, 44.9 ps
   * - IR drop, VDD / VSS
     - 2.30% / 2.61% (stripes at full power)
     - not judged (see below)
   * - signoff verdict
     - FAIL: ir, drc; open: crossings, electrical, sdc, levels
     - FAIL: levels; open: sdc

Signoff's own line: ``SIGNOFF FAIL bothwell_array (not signed off): 24
passed; failed: ir, drc, electrical, levels; open: sdc``. The ir, drc and
electrical failures are only the pending rows that no longer fail, which this
commit removes. The levels check fails because no passing run of the block
has judged its GDS, and for the same reason the stripes drew no power in the
array's power and IR checks (0.73 mW in all). The IR figure of this run,
1.02% (VDD) and 1.36% (VSS), is the array's own cells only and is not a
result. The grid has not been judged with the stripes' power on this build.

The two ``sdc`` rows stay as the tool's: signoff reads the array's minimum
port delays against the stripes' clock pins, 306 ps ahead of the stripes'
mean register arrival at SS with the views of run ``tree``. Flat timing
stands in and passes.

The array on the views of run ``eco``
=====================================

``make views`` on run ``eco`` of 93d8a1a (one corner a session), ``make
array`` on those views (97d285a), then ``signoff run
signoff/bothwell_array.toml -j 4`` without ``--record``::

    SIGNOFF FAIL bothwell_array (not signed off): 27 passed; failed: record; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults
        fail power_mw: 322.13, recorded as 0.73162 (within 0.0146)

With the block's GDS and views in place, the stripes now draw their power
(322.1 mW over the array at TT), and the grid's drop is judged for the first
time on this build: 1.34% on VDD and 1.36% on VSS, against the array's 2.0%
share. Slack, clocks, electrical, DRC and LVS pass. ``record`` fails only
because the recorded power is that of the array on the views of run
``tree``, where the stripes drew none; this run did not record.

The ``sdc`` rows were tried again with signoff 1.6d, the pending rows taken
out for the run (``--only sdc --out build/signoff/array_sdc_retry``). The
tool reads the array's minimum delays against the stripes' clock pins as
before::

    fail input_delay/func: fdi_addr[0], fdi_addr[1], fdi_addr[2] and 331 more: [0.3064, 0.6164] ns against the mean clock arrival at SS (min at most 0, max at least 0.31)
    fail output_delay/func: fdo_addr[0], fdo_addr[1], fdo_addr[2] and 331 more: [-0.3064, 0.00362] ns against the mean clock arrival at SS (min at most 0, max at least 0.31)

so the two rows stay as the tool's. The own checks on this array: ``make
check-clock-array`` PASS (pin spread 0.2 ps, skew 47.0 ps), ``make
compare-arcs`` PASS (0 of 4,227 arcs over 10 ps, worst 2.1 ps), and ``make
flat-timing`` FAIL on hold at FF, -5.0 ps in func and shift, 31.8 ps in all,
at 12 scan inputs, three inside each stripe (``in_data[66]``,
``in_data[301]``, ``fdo_data[297]``), the paths that the block missed in its
own sign-off of run ``eco`` (the scan input's hold check holds in func too).
No path through the array's ports, buffers or feed joins misses. Run
``eco3`` meets that path in the block; the array was not rebuilt on its
views in this session.

Flat timing with the views of run ``eco3`` (``make views`` on run ``eco3``,
then ``make flat-timing check-clock-array``; the array's own netlist and
SPEF are those built on the views of run ``eco``) passes in every mode and
corner::

    func  FF  setup WNS    233.9 TNS        0.0  hold WNS      0.4 TNS        0.0  PASS
    shift FF  setup WNS    818.1 TNS        0.0  hold WNS      1.5 TNS        0.0  PASS

and ``check-clock-array`` gives a pin spread of 0.2 ps and a skew of 45.4 ps.
The array was not routed or signed again on these views.

The array on the views of run ``eco4``
======================================

Run ``eco4`` of the block signs off (runs record *ECO on the routed
block*), so the array was built again on its views: ``make views`` on run
``eco4`` (mean arrival of ``clk`` 306.33, 239.60 and 204.77 ps at SS, TT and
FF), then ``make array``, which ran the whole array flow, since the
stripe's views are inputs of its synthesis step (2,708 s of steps on 4 threads,
beside the block's sign-off run). The array's pending ``levels`` row was
taken out before its sign-off run, and the text of the ``sdc`` rows names
these views.

``signoff run signoff/bothwell_array.toml -j 8 --record``::

    OPEN  sdc          19 of 23 items passed, 148 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  lvs          7 of 7 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 3804 s
            note: the deck ran on 312 of the die's 1560 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=322.26 period_ns=0.8888 setup_slack_ns=0.090996 hold_slack_ns=0.025441 timed_endpoints=6436 ...
    SIGNOFF OPEN bothwell_array (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

IR drop 1.34% VDD and 1.36% VSS against the array's 2.0% share, with the
stripes drawing 80.38 mW each (their run ``eco4``). ``levels`` passes now
that the block's own run says PASS on the same GDS.

The ``sdc`` rows were tried again in this run, on these views, and read
as before::

    fail input_delay/func: fdi_addr[0], fdi_addr[1], fdi_addr[2] and 331 more: [0.3063, 0.6163] ns against the mean clock arrival at SS (min at most 0, max at least 0.31)

so they stay as the tool's. Our own checks on this array: ``make
check-clock-array`` PASS (pin spread 0.2 ps, skew 45.4 ps, 416.0 to
461.4 ps from the array's port), and ``make flat-timing`` PASS in every mode
and corner::

    func  SS  setup WNS     25.1 TNS        0.0  hold WNS     10.3 TNS        0.0  PASS
    func  FF  setup WNS    234.9 TNS        0.0  hold WNS      1.2 TNS        0.0  PASS
    shift FF  setup WNS    818.1 TNS        0.0  hold WNS      1.2 TNS        0.0  PASS

The worst hold path in both modes is a scan path inside a stripe
(``u_stripe0/u_fill/in_data[89]`` to ``in_data[94]``'s scan input); no path
through the array's ports, buffers or feed joins is closer.

Once more, after the sign-off tool's notes on partitions were corrected (the
help text now asks for each timing view to be written in a session of its
own, which ``make views`` already does), the ``sdc`` rows were run alone on
the same views with signoff 1.6d and the pending rows taken out (``--only
sdc --out build/signoff/array_sdc_retry3``)::

    OPEN  sdc          19 of 23 items passed, 224 s
        fail input_delay/func: fdi_addr[0], fdi_addr[1], fdi_addr[2] and 331 more: [0.3063, 0.6163] ns against the mean clock arrival at SS (min at most 0, max at least 0.31)
        fail output_delay/func: fdo_addr[0], fdo_addr[1], fdo_addr[2] and 331 more: [-0.3063, 0.00367] ns against the mean clock arrival at SS (min at most 0, max at least 0.31)

The tool still takes the stripes' clock pins as the array's registers, since
a Liberty view carries its own tree only inside its arcs. Read that way, the
encoder would have to launch into the array at the stripes' pins, and every
feed and west input would then need about 275 ps (SS) and 175 ps (FF) of
hold delay at the array edge against the views' hold arcs. The rows therefore stay as the tool's.
