First routed block and its sign-off run
=======================================

The flow of c288e06 took ``bothwell_md`` from RTL to GDS in one pass: 65
minutes from the start of detailed routing to the GDS on 8 threads, with 64
router iterations, the last 40 of them on the same two markers. Global
routing had no overflow (M2 at 36% of its capacity, M7 at 0.03%). That
database was run through ``signoff run signoff/bothwell_md.toml`` in 23
minutes on 4 cores::

    SIGNOFF FAIL bothwell_md (not signed off): 22 passed; failed: structure,
    routing, ir, slack, clocks, electrical, record

DRC, LVS, equivalence, crossings, gate-level simulation of all eleven bench
runs on both netlists, coverage and mutants passed. The failures, with the
cause that each report gave:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause and fix
   * - routing
     - 2 M4 spacing markers at the lowest read pin (``rd_out[0]``) of
       ``u_pse_lo`` and ``u_cur_lo``
     - The 256x32 SRAMs were stacked abutted, and the pin at the bottom edge
       of the upper one has no legal access beside the lower one's
       obstruction. Stacked SRAMs now stand 0.96 um apart (403e6b8).
   * - ir
     - VDD 2.0% (14.1 mV at ``u_cur_lo``), VSS 1.9%, against 1.0%
     - The M8 supply straps crossed the M6 straps 2 to 5 um from where
       minimum-width M7 straps (about 12 ohm/um) joined them, every 10.75
       um. The M8 straps now lie over M6 straps of their own net, the M7
       straps stand every 2.688 um, and the M5 straps twice as dense
       (403e6b8).
   * - structure
     - 16 unread inputs, ``reg_wdata[31:16]``
     - No register field lies above bit 15; listed under ``[[allow]]``.
   * - slack
     - func SS setup -53.4 ps (66 endpoints, ``cand_row`` into
       ``u_seq/a_rec`` and ``fdi_data`` into ``u_fill/in_data``); func FF
       hold -3.3 ps (3 endpoints on ``fdi_kind``); shift FF hold -0.7 ps;
       shift output setup -3.4 ns from ``rst_n`` to ``cand_ready``
     - The west and feed input registers sit up to 40 ps from the mean clock
       arrival, and their hold buffers use the setup budget; not mended (the
       ECO below failed LVS). The shift-mode miss is the reset bound applied
       through the scan bypass to an output; not mended.
   * - clocks
     - clock-pin slew 60.09 ps at TT on one flop (limit 60 ps)
     - one leaf of ``u_fill/g_prior[4].g_entry[0]``; not mended
   * - electrical
     - 5 pins over the 320 ps slew limit, worst ``scan_out_buffer_6/A``
       400.7 ps
     - the scan-out port buffers placed by the stitch script at the core's
       west edge, far from the chains' last flops; not mended
   * - record
     - no row in runs/signoff.csv
     - the run was not recorded

Figures of this run: power 78.3 mW (workload, TT), clk insertion 275.5 to
343.8 ps over 8,294 flops and 10 SRAMs at SS (``make check-clock`` with the
run's SS parasitics), skew 68.3 ps, throughput 33.05 M candidates/s, decision
latency 13 cycles, feed latency 2 cycles.

The second pass with the SRAM gap and the new grid was started from the
floorplan. A first ECO script that rerouted the nets of repaired cells made
the router diverge (740,853 markers after 40% of its first pass, against 2
before) and, run beside the second pass's detailed routing, exhausted the
48 GB of memory, which stopped both. The second pass was started again from
global routing, reached 2 markers (M3 and M4 spacing between supply and
signal wires, not the SRAM pins) after 40 iterations, and was stopped by the
memory limit a second time while sign-off ran beside it. It has no database.

The ECO stage was then cut down to threshold-voltage swaps alone, with the
parasitics extracted in a session of its own (extraction drops the router's
patches, which gave 20,259 M2 minimum-area markers on an earlier try). On run
``first`` it swapped 43 cells and the flow's own timing read +5.1 ps of setup
slack, but sign-off's LVS found 79 nets open at the swapped hold buffers on
``fdi_data`` (``hold20715/A on M1 ... does not reach port fdi_data[98]``),
and its setup still missed by 4.0 ps on 21 endpoints. The swaps change the
cells' pin shapes or the incremental router drops their wires; which of the
two was not found. The ECO is not used, and ``make signoff`` signs off the
base run.

The run was repeated with the ``[[allow]]`` entry for ``reg_wdata[31:16]``
(table below in the README). A change that ended the reset bound at the
registers, to lift the shift-mode miss from ``rst_n`` to ``cand_ready``,
broke two other checks (``constrained: port_hold`` and ``sdc: input_delay``
on ``rst_n`` in shift) and was taken back, so that miss stays open.
