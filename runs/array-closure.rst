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
