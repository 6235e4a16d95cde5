Placement timing and the west-edge paths
========================================

The first placement (RTL of 39ba41f) missed setup at SS by 144.9 ps on 97
endpoints, all of them on the west edge::

    slack      start -> end  (cell stages, data delay ps)
    -144.9  cand_valid -> u_seq/slice_busy[5]$_SDFF_PN0_/D  (14, 482.9)
    -140.9  cand_valid -> u_seq/slot_busy[6]$_SDFF_PN0_/D  (16, 478.9)
    -125.6  cand_valid -> u_seq/ready$_SDFF_PN0_/D  (13, 464.7)
     -80.0  u_regs/enable$_SDFFE_PN0P_/QN -> cand_ready  (7, 372.6)

The west ports are timed with 500 ps outside a 888.8 ps period, so about
360 ps remain inside for the wire from the pin and the logic. Three causes
were found in the RTL.

- The sequencer's busy masks and its queue and ready state were next-state
  functions of the accepted row, so ``cand_valid`` entered at the top of 13 to
  16 gate levels.
- ``cand_ready`` waited for the busy lookup of the beat being captured
  (``busy_conflict``) through the fill port's write decision.
- Even the short ``cand_ready`` path started at the fill port's counters near
  the north edge and crossed the block.

The fixes, each in its own commit: the write decision counts a beat dropped
for a busy block as accepted (62ece13); the fill port captures a beat two
cycles after the pins and registers its write decision a cycle ahead, so
``cand_ready`` is one gate from registers; the sequencer computes each next
state for both outcomes of a row and selects with the accept at the end, and
its busy masks are decoded from registered state (c3c6795). The bench
figures did not move (34,039 cycles per 1000 candidates, latency 13).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - TNS
     - endpoints below zero
   * - RTL of 39ba41f
     - -144.9 ps
     - -5,877.8 ps
     - 97
   * - RTL of c3c6795
     - -8.7 ps
     - -8.7 ps
     - 1

The one endpoint left is the QUEUE bit of STATUS, reached from ``cand_valid``
through the block queue's free-place test, five stages and 335 ps. It is
within the 5% of the period (44 ps) allowed at placement, and timing repair
after the clock tree is expected to close it. Hold at placement is -40.6 ps
at SS and -52.2 ps at FF, from the -50 ps minimum delays on the feed inputs
and the SRAMs' own hold. It has not been repaired, because the flow has not
yet run the clock tree.
