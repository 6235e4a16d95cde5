bothwell-md design review
=========================

The plan of bothwell-md was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
hazards. Each fault below was shown with a failing case and has been fixed in
the specification and in *bothwell-md interface*. Findings R1 to R8 were found
in the plan. C1 to C6 were found on a second reading, once the interface had
been written, and C1 replaces the MARK rule of R1. R9 to R12 were found in a
third reading of the plan against the routed array of run ``base``.

Bench runs are named by their plusargs (``+test=order``). Flow runs are named
by what they check. The status gives the commit of the run. Items whose run
has not been made stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 21 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A block's 64 WINDOW beats arrive before its 16 CURRENT beats. With one
       staging word per bank the prior banks and CUR do not share a write
       cycle, so the block costs 64 write cycles, 608 cycles in all, which is
       31.5 M candidates/s. Two CURRENT beats in consecutive cycles lose a word
       without notice, and a MARK can queue a block whose last rows are still
       staged.
     - high
     - A four-word staging FIFO per bank, write cycles that fill all five
       banks, a fixed feed order and CURRENT spacing for each stripe, and
       STATUS.OVERRUN on a full FIFO. The MARK waits for the words staged
       before it (C1).
     - ``+test=workload`` (throughput with the specified order),
       ``+test=order`` (a legal unfavourable order, a MARK right after the
       last beat), ``+test=errors`` (back-to-back CURRENT beats set OVERRUN
       as the model predicts)
     - passed at c3c6795: workload 34,039 cycles per 1000 candidates (33.05 M/s), order and errors
   * - R2
     - The host changes w during block n. The next block's row 0 follows
       block n's last row at once and reloads the only copy of T, w and
       lambda, while block n's last candidate is still on its way to D and
       C1. That candidate is scored with the new w and the decision differs
       from the model. The mode, vector, rate and index had the same fault,
       since a candidate lives about 45 cycles and a new one starts every 32.
     - high
     - T, w and lambda are copied per block and travel with the candidate.
       T goes with every row to stage D. The rest of the candidate's sideband
       is loaded into one register with its row 31, and the next candidate
       can only load it with its own row 31, at least 32 cycles later, after
       this candidate has left stage O 11 cycles after its row 31.
     - ``+test=regs`` (writes during each block, blocks back to back,
       checked bit-exact)
     - passed at c3c6795
   * - R3
     - Row 0's vector arrives 400 ps into the cycle. Forming the bank
       addresses from it and reaching the farthest address pins takes about
       410 ps against 407 ps left after uncertainty and SRAM setup.
     - high
     - Stage I registers the row and its sideband at the west edge, and the
       addresses are formed from the registered values. The decision latency
       becomes 13 cycles.
     - placed timing at SS, and the decision latency figure of each bench
       run
     - placed at c3c6795: WNS -8.7 ps at SS, latency 13; not yet routed
   * - R4
     - With 310 ps budgets each block can use about 450 ps inside on each feed
       side, and two stacked blocks then need about 910 ps across the join
       against 862 ps. For hold the join has about 35 ps against up to 118 ps
       of clock offset and OCV. The array's trunk in front of a 300 ps block
       tree breaks the 350 ps insertion limit.
     - high
     - The block's SDC times both feed sides with 552 ps of outside delay and
       minimum delays of -25 ps in and -50 ps out (75 ps of hold margin at the
       join), with a single register stage at the pins. The input side was
       -50 ps until the clock tree showed that its hold buffers would not fit
       in the 310 ps setup budget (runs/clock-tree.rst). The block aims at
       280 ps of insertion and 60 ps of skew, the array's trunk at 70 ps with
       the instances' clock pins within 20 ps.
     - array timing with the block's views and flat timing, in both modes at
       SS and FF, and the insertion and skew script at both levels
     - passed for timing: flat timing of the array on the views of run
       ``tree`` meets setup (+25.1 ps at SS) and hold (+2.4 ps at FF) in both
       modes, joins included. The block's tree is 303.9 to 348.6 ps at SS with
       44.7 ps of skew (run ``eco``); the limits now hold the block to 350 ps
       and the array's pins to 5 ps, and the 300 ps aim is missed (this
       commit)
   * - R5
     - The host writes LAMBDA. The core has seen the request when ``rrst_n``
       clears the front end with its payload, one ``clk`` edge before the
       core performs the write, and the core writes 0 to register 0.
     - medium
     - The payload registers have no reset, so an abandoned write is
       performed exactly as issued or not at all. The interface gives the
       outcome for each cycle of the transfer.
     - ``+test=rst_reg`` (``rrst_n`` in each cycle of a write and of a read,
       over the phases of the two clocks, and an access in the first cycle
       after), ``+test=rst_both``
     - passed at c3c6795, and on the routed netlist of run ``base``
       (signoff ``gatesim``)
   * - R6
     - A block has 65 candidates. The 65th becomes a separate block against
       the next block's descriptor, each later block is scored against the
       wrong data, and ``cand_ready`` stays low at the end of the stripe.
     - medium
     - After a forced last candidate, candidates are accepted and discarded up
       to and including the next ``cand_last``.
     - ``+test=limits`` (65 and 70 candidates in a block followed by normal
       blocks, bit-exact and STATUS.COUNT)
     - passed at c3c6795
   * - R7
     - An array share of 1.5% assumes bumps with one source point each, which
       reads about 2.7% at 1.6 W/mm2, and the block is near that density. An
       M7 strap wider than minimum does not fit between reserved tracks
       0.192 um apart.
     - medium
     - The block gets 1.0% and the array 2.0%, with 16 um bumps whose sources
       are the strap points under each bump. M7 carries only minimum-width
       straps and via stubs.
     - the IR check at both levels with those sources, and the M7 reservation
       script on the routed block
     - block passes: 0.57% on run ``eco``; the array's grid was rebuilt
       around the stripes' supply pins (1.19% and 0.92% on the earlier array
       database), but the array's last IR run counted no stripe power and is
       not a result; the reserved tracks are open in the routed block and its
       abstract
   * - R8
     - At 52% the core is about 206 x 129 um. Five bank units with separate
       14 to 18 um channels need 195 to 215 um of width, and the lanes (about
       3,100 um2) do not fit in the 1,750 um2 of band under CUR.
     - medium
     - The 256x32 macros are stacked in pairs into three columns, eight pin
       edges face four shared channels of about 24 um, and the lanes form a
       strip across the band with the shifters beside it.
     - the floorplan check script ``tests/check_floorplan.py``, and placement
       with its congestion map and layout picture
     - placed at c3c6795, floorplan check passes; the lanes form a strip without guidance
   * - C1
     - The next block of the same stripe follows without a gap. Its beats
       refill the FIFOs before they drain, so a MARK that waits for empty
       FIFOs does not queue its block and scoring stops.
     - high
     - The MARK records the words staged at its capture for each bank and
       queues its block once those are written, whatever follows. A second
       MARK while one waits is dropped with STATUS.QUEUE. The feed's MARK
       spacing is longer than the longest wait.
     - ``+test=order`` (two blocks of one stripe back to back)
     - passed at c3c6795
   * - C2
     - Clearing ENABLE held the candidate stream but discarded the feed, so
       after ENABLE was set again blocks and candidates no longer matched.
     - high
     - Clearing ENABLE empties the staging FIFOs, the waiting MARK and the
       block queue and abandons the active block. Feed and candidates restart
       at the same block with all four slices reloaded.
     - ``+test=enable``
     - passed at c3c6795
   * - C3
     - The west-edge budget is spent twice. The block uses all that 400 ps
       leaves inside, and the array's port buffer, wire and clock offset come
       on top at the array's edge.
     - high
     - The block's SDC times the west ports with the array's allowance added,
       about 500 ps in place of 400 ps, and the register port likewise above
       2.0 ns. The specification's limits are unchanged.
     - array timing with the block's views and flat timing, after placement
     - open: the first array run misses output setup by 29.7 ps on
       ``s*_cand_ready``, timed against the views of the placed block
   * - C4
     - CURRENT beats at the permitted spacing overflow the four-word CUR FIFO,
       because the write cycle is decided a cycle late.
     - high
     - The write decision uses the counts after the same cycle's push and pop,
       one cycle ahead, and counts a pop in the same cycle as free space.
     - ``+test=order`` (CURRENT beats two cycles apart, no OVERRUN),
       ``+test=errors`` (three back to back, the third dropped)
     - passed at c3c6795
   * - C5
     - ``dec_ready`` stays low while blocks keep finishing. Nothing stops
       scoring when the decision queue is full, so a decision is lost.
     - high
     - A block starts only when it can reserve a decision-queue entry. The
       entry is released when its decision is taken or the block is
       abandoned.
     - ``+test=backpressure`` (``dec_ready`` low through more than four
       one-candidate blocks)
     - passed at c3c6795
   * - C6
     - A register access arrives while the core is in reset. Reads completed
       with the core's reset values, and writes were undefined.
     - medium
     - ``reg_ack`` stays low for reads and writes while the core is in reset,
       and the held access is performed once the core is out of reset.
     - ``+test=rst_core``
     - passed at c3c6795
   * - R9
     - Flat timing of the array misses hold at FF by 8.9 ps (func) and
       10.4 ps (shift) at ``fdi_stripe[0]``. A plain BUFx6f at the array's
       feed input adds only about 9 to 10 ps at FF after the early derate,
       which leaves shift about 1 ps short.
     - medium
     - Each array feed input gets a hold buffer of at least about 27 ps at FF
       and under 90 ps at SS, so that setup keeps about 150 ps of the 310 ps
       budget.
     - flat timing of the array at FF in both modes (``make flat-timing``),
       and signoff's electrical check at the array
     - passed: flat timing of the array on the views of run ``tree`` meets hold at FF in both modes (worst +2.4 ps func, +6.5 ps shift) with an HB2xp67 at each feed input; signoff's electrical check finds no unbuffered port. Again on the array built on the views of run ``eco4``: flat timing passes at every corner in both modes (hold +1.2 ps at FF, inside a stripe), electrical passes
   * - R10
     - With ``u_stripe0``'s clock pin 20 ps after the other three, the mean
       over four instances lies 15 ps before that stripe's own mean, and its
       feed input hold at FF becomes about -24 ps (func) and -25 ps (shift).
       The west inputs of a late stripe lose up to 20 ps of hold.
     - medium
     - The array's trunk keeps the four clock pins within 5 ps by matched
       branches, and the block's minimum input delays on the feed and west
       inputs include those 5 ps (-30 ps on the feed, -5 ps on the west
       inputs and the clk chains' scan inputs).
     - the array clock script (``make check-clock-array``, pin spread) and
       flat timing of the array at FF in both modes
     - passed: pin spread 0.2 ps (``make check-clock-array``), flat timing passes at every corner in both modes; the same on the array built on the views of run ``eco4``
   * - R11
     - The skew over four identical instances is the block's own skew plus
       the spread of their clock pins (88.0 + 0.2 = 88.2 ps in run
       ``base``). A block at 80 ps with pins 20 ps apart gives 100 ps over
       the array.
     - medium
     - The block's own skew is held at or below 75 ps, with the pins within
       5 ps, so the array stays within 80 ps.
     - the block's and the array's clock scripts (``make check-clock``,
       ``make check-clock-array``)
     - passed: block skew 44.7 ps at SS (run ``eco``), 44.9 ps over the array's four instances; run ``eco4``: 45.2 ps, and 45.4 ps over the array built on its views
   * - R12
     - The plan gave -50 ps minimum delays on both feed sides (100 ps of hold
       margin at the join), while the block's SDC uses -25 ps in and -50 ps
       out (75 ps).
     - low
     - The plan states the SDC's values and why the inputs take the smaller
       share. The inputs now carry -30 ps with the pin spread of R10.
     - flat timing of the array at the joins between instances
     - passed: the joins hold in flat timing of the array at FF; again on the array built on the views of run ``eco4``

Clock tree of release 1.1
-------------------------

The clock plan of release 1.1 (specification, section Clock tree) was read
against the requirements alone, and each case below was worked through from
the plan's figures. K1 to K12 are the faults found. The trials at the tree
step are recorded in *Release 1.1: clock tree rebuilt*. They use global-route
parasitics on the placed block of run ``release``, so they rank the trees but
do not give routed figures. Runs ``r1`` and ``r1eco`` are the flow of
b526a2f from the tree step on, on the same placement, routed and signed by
``signoff run`` without ``--record``. Run ``release-1.1`` is ``make -j5
signoff`` from a clean checkout, which repeated them and went on to the
views, the array and our own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 21 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - K1
     - The plan's budget (15 ps root, 35 ps trunk, 20 to 40 ps for each of
       seven H-tree buffers, 30 ps stage, 20 ps leaf) adds up to 240 to 380
       ps at SS. Resizing only slows early branches, so it cannot bring the
       latest path under the 300 ps aim.
     - high
     - The latest path is kept at the tree step before any resizing, taps
       are formed by load (K2), the depth of the H-tree is chosen by trial,
       and the balancing target is the median of the leaves, so that late
       leaves are made faster as well as early ones slower.
     - tree-step trials, then ``make check-clock`` on the routed block
     - not met at b526a2f: the latest sink is 320.3 ps at SS in run ``r1eco`` (349.9 ps in release 1.0), skew 35.0 ps; the aim of 300 ps is missed
   * - K2
     - SRAMs cover about a third of the tap boxes. A tap by an SRAM channel
       drives one or two stage cells and a tap over the lanes ten to twenty,
       and an H-tree node that falls on an SRAM is moved by legalization.
       The light branches cannot be slowed enough and the heavy ones are
       late.
     - medium
     - The stage inputs of each last-level box are split by location into
       groups of at most eight, and each group gets its own tap buffer at
       the centre of its loads, so that no tap drives a crowd and every tap
       sits by its loads.
     - tree-step trials (leaf means before and after resizing)
     - passed in trials: taps of at most eight took the skew at FF from 59.7 ps (t14) to 27.4 ps (t15) at global route
   * - K3
     - Resizing a tap or a leaf changes the load of its parent and of its
       stage cell, which moves the branches that were set before it.
     - low
     - Taps and leaves are resized in two passes each, and the second
       pass's changes are logged.
     - tree-step trials
     - passed in run ``r1``: the second pass resized 18 of 100 taps and 117 of 547 leaves, and the leaves' means at SS then spread over 24.1 ps
   * - K4
     - The resizing keeps slew within 70 ps at SS, while the limit is 60 ps
       at a corner that the plan does not name.
     - medium
     - signoff's rule applies the 60 ps clock-pin slew limit at TT. The plan
       says so, and 70 ps at SS was chosen to stay under it.
     - signoff ``clocks`` (clock pin slew at TT)
     - passed in run ``r1eco``: clock pin slew at TT 49.0 ps (limit 60)
   * - K5
     - Gate copies check their enables one leaf (about 20 ps) before the
       registers that launch them, and each enable drives many copies.
     - medium
     - Every copy is the wrapper's ICGx1 (LVT), so every gated stage is the
       same cell. The enable nets are buffered by the flow's repair, and the
       gating checks are timed by signoff in every mode and corner.
     - signoff ``slack`` (gating checks) at SS
     - passed in run ``r1eco``: signoff ``slack`` passes in both modes at every corner
   * - K6
     - The balance is made at SS from wire, SLVT, LVT and clock-gate delays,
       which scale differently to FF, so branches that agree at SS can end
       up 10 to 15 ps apart at FF.
     - medium
     - The trials report arrivals at SS, TT and FF, and the port registers'
       offsets at each corner.
     - tree-step trials at SS, TT and FF, then signoff ``clocks`` at every
       corner
     - passed in run ``r1eco``: skew 35.0 ps at SS; signoff's port registers within 20.3, 18.4 and 17.5 ps of the mean at SS, TT and FF
   * - K7
     - The tree step estimates clock wires on M5, while horizontal segments
       are routed on M4 or M6.
     - low
     - The trials are judged with global-route parasitics, which follow the
       layers that the router chose.
     - tree-step trials, then ``make check-clock`` on the routed block
     - measured: run ``r1`` read 336.6 ps at global route and 320.3 ps once routed and extracted (5% less, against 15% for release 1.0's tree)
   * - K8
     - With the target at the 90th percentile, the latest tenth of the
       groups is never corrected, and a port group there keeps its lateness
       (up to about 58 ps from the mean at 60 ps of skew).
     - high
     - The target is the median, so late groups are made faster too, and
       the port registers' leaves are brought to the mean arrival of all
       ``clk`` sinks in a last pass.
     - tree-step trials (port registers from the mean at SS, TT and FF),
       then signoff ``clocks``
     - partly met in run ``r1eco``: port registers within 20.3 ps of the mean at every corner (limit 44.4 ps), against the aim of 10 ps; the feed output registers arrive early once routed
   * - K9
     - The plan does not say at which corner the reference register of the
       port budgets is taken. One figure from SS used at FF would put every
       port hold check about 150 ps off.
     - medium
     - Not a fault of the design: ``at_mean_arrival`` gives the reference
       register at each corner from that corner's arrivals, and the views
       carry each corner's mean arrival. The plan now says so.
     - signoff ``clocks`` at every corner, ``make compare-arcs``
     - passed in run ``release-1.1``: signoff ``clocks`` at SS, TT and FF; the views' mean arrival of ``clk`` is 286.2, 226.8 and 195.2 ps; ``make compare-arcs`` 0 of 4,227 arcs over 10 ps at each corner (worst 1.4 ps)
   * - K10
     - A scan chain that passes from ``rclk`` registers to ``clk`` registers
       needs about 180 ps of hold delay at SS.
     - high
     - Not a fault of the design: every chain holds registers of one clock
       only (section Scan and clock gating), so no chain crosses clocks.
     - signoff ``slack`` in shift mode, ``make netsim-scan``
     - passed in run ``release-1.1``: shift hold +2.72 ps at FF; ``make netsim-scan`` shifts all 32 chains (8,350 flops) with 0 mismatches
   * - K11
     - Shift paths from one tap's registers to another's see up to the
       block's skew in hold.
     - medium
     - The flow's constraints leave ``scan_en`` free, so the repair after
       the tree and after global routing mends shift hold, and signoff
       times the shift mode at every corner.
     - signoff ``slack`` in shift mode at FF, ``make netsim-scan``
     - passed in run ``release-1.1``: shift hold +2.72 ps at FF, +22.8 ps at SS; ``make netsim-scan`` passes; at the array's scan inputs see K13
   * - K12
     - With the block at its 75 ps skew limit and the pins 5 ps apart, the
       array has no margin under 80 ps, and a slower edge at one pin adds
       about 5 ps.
     - medium
     - The block aims at 60 ps of skew, which leaves 15 ps for the pin
       spread and the edge.
     - ``make check-clock``, ``make check-clock-array``
     - passed in run ``release-1.1``: block skew 35.0 ps; over the four instances 35.1 ps, clock pins within 0.2 ps
   * - K13
     - Found by run ``release-1.1``, not by the review. The scan inputs'
       hold budget of 0 counts from the mean clock arrival at the
       registers. Flat timing of the array takes that reference at one
       register of one stripe, so for the other stripes the reference and
       the capturing register share only the array's root buffer and both
       clock paths carry the 5% derates in full, about 25 ps at FF. Between
       a scan input and its chain's first register there is only the
       block's own hold buffer. Hold at FF missed by up to 11.9 ps at the
       clk chains' inputs (chains 0 to 7 of every stripe, 32 endpoints)
       with the array's plain BUFx6f port buffer, while the array's
       sign-off through the views read +18.5 ps.
     - high
     - The array gives every scan input an HB4xp67 hold buffer in place of
       the BUFx6f (``flow/bothwell_array/buffers.tcl``). Setup at the scan
       inputs keeps over 165 ps at SS. The block's scan inputs still carry
       no margin for a reference outside the stripe.
     - ``make flat-timing``
     - passed in run ``release-1.1`` with the hold buffers: scan inputs at +13.2 ps (func) and +38.7 ps (shift) at FF, the array's worst hold +2.7 ps at FF inside a stripe; the block's tree is unchanged

DECISIONS register of release 1.2
---------------------------------

The plan of the DECISIONS ECO (specification, section Release 1.2: the
DECISIONS register, and the register, reset and collision parts of
*bothwell-md interface*) was read against the requirements alone. Both
collisions, each reset alone in mid-count with an access after it, the wrap,
the chain length and the planned cell counts were worked through and held.
D1 to D8 are the faults found. The text above has been corrected where the
table says so.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 21 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - Hold at FF from ``dec_ready`` to bit 0 of the counter. The path starts
       at a port, so it has no clock-to-output delay, only the input wire and
       two gates (about 15 ps at FF), against the 10 ps of hold uncertainty,
       the late derate on the capturing clock and the flop's hold time. The
       plan said it rested on clock-to-output like register-to-register paths.
     - medium
     - The specification works the path out. A delay cell on the new branch
       of ``dec_taken`` was planned for a miss and was not needed.
     - signoff ``slack`` at FF on the ECO's database
     - passed in run ``decisions``: hold at FF +1.96 ps at worst, on a feed
       output elsewhere
   * - D2
     - The gate's clock pin is at the tap's output, a stage cell and a leaf
       ahead of the registers, not one leaf, and the plan left out the 5%
       derate. The setup margin of the gate's enable is about 300 ps, not 350.
       Both the plan and this finding took ``dec_ready`` at the array's 400
       ps; the block's own constraints put it at 500 ps, and the ICG's setup
       is 56 ps, so the first routed trial read +3.7 ps there.
     - medium
     - The figures in the specification are corrected from the routed
       trial, and the ECO makes the new cells on the enable's path SLVT.
     - signoff ``slack`` at SS on the ECO's database
     - passed in run ``decisions``: the path is no longer the block's worst
       (setup +6.6 ps at SS, ``fdi_data[248]``)
   * - D3
     - The ``[frozen]`` exceptions named only the new and removed cells. The
       tap that gains the gate as a sink, the fillers removed under the new
       cells and the fillers that fill the gaps again, and any hold cells of
       the second step are flagged too, and the gates removed are the
       database's, not the estimate from synthesis.
     - medium
     - The ECO writes every cell that it places and removes, the fillers and
       the tap included (``build/decisions/eco_cells.txt``), and the
       exceptions are taken from that list.
     - signoff ``frozen`` on the ECO's database
     - passed in run ``decisions``: 7 of 7 items, 35 removed cells and 18
       clock-tree changes listed; fillers are not compared
   * - D4
     - The comparison of the two syntheses on 65,536 random patterns misses a
       difference that shows only under a rare condition, and so can leave a
       changed register out of the ECO. The reuse of frozen nets rests on the
       same patterns.
     - medium
     - The patterns only choose what to copy. Sign-off's equivalence check
       proves the ECO's database against the patched synthesis register by
       register, so a missed change fails it. A SAT proof for each cone pair
       is not made.
     - signoff ``equiv`` on the ECO's database
     - passed in run ``decisions``: 6 of 6 items
   * - D5
     - "0x18 reads 0 in release 1.1, which lets firmware tell the releases
       apart" does not hold: release 1.2 reads 0 too after a reset or a
       clear, and a write can only clear.
     - medium
     - *bothwell-md interface* now says that the releases differ once a
       decision has left since the last reset or clear.
     - the patched bench's DECISIONS checks
     - fixed in the text; the patched bench passes (16 of 16 runs)
   * - D6
     - A mutant such as a carry lost into bit 15 survives any bench run of
       fewer than 32,768 decisions, and the wrap needs 65,536. A test of
       release 1.1 that expects 0x18 to read 0 fails on release 1.2.
     - medium
     - ``make prove-decisions`` proves the increment, the wrap, the clear,
       the read and the reset of ``md_regs`` from every start state by
       k-induction, and ``make prove-decisions-bad`` sees it fail on a count
       that stops at 0xFFFF. The patched bench changes the expectation of
       0x18 and adds the collisions and both resets in mid-count.
     - ``make prove-decisions``, the patched bench, signoff ``mutants``
     - passed in run ``decisions``: the proof holds and its bad task fails;
       mutants 29 of 30 caught, the survivor in ``md_seq``
   * - D7
     - One chain grows from 268 to 284 flops, and the scan shift simulation
       must use the new lengths.
     - low
     - ``make netsim-scan`` traces every chain's length from the netlist that
       it simulates, so it takes the ECO's netlist as it is.
     - ``make netsim-scan`` on the ECO's netlist
     - passed in run ``decisions``: chain 23 holds 284 flops, 39,328
       samples, 0 mismatches; ``make netsim-scan-bad`` fails as it must
   * - D8
     - An existing wire over a former filler site can block a new cell's pin.
     - low
     - The detailed router may move other nets' wires where it needs to, and
       the ECO names every rerouted net that it chose. Sign-off's
       ``routing`` and ``drc`` judge the result.
     - signoff ``routing`` and ``drc`` on the ECO's database
     - passed in run ``decisions``: 0 router markers, ``routing`` 6 of 6,
       ``drc`` 3 of 3
