bothwell-md test plan
=====================

bothwell-md is checked at the register transfer level by two self-checking
testbenches. ``tb/bothwell_md_tb.sv`` drives one ``bothwell_md`` and
``tb/bothwell_array_tb.sv`` drives ``bothwell_array``. Both replay vector files
that ``tb/gen/make_vectors.py`` writes into ``tests/cases/vectors/`` with the
reference model, and each run is selected by a plusarg (``+test=rst_core``).
The runs and their content are listed in *bothwell-md specification*, section
Verification. This plan covers the resets, whose outcomes are fixed in
*bothwell-md interface*, section Resets.

How the bench applies resets
----------------------------

Most runs start with both resets low from time 0 and release them after 40
``clk`` cycles. Two runs start with resets at their minimum lengths instead:

- ``+test=rst_both`` releases both resets after 19 ``clk`` cycles (16.4 ns),
  the minimum of 4 ``rclk`` cycles.
- ``+test=rst_reg`` starts with ``rst_n`` high and ``rrst_n`` low, releases
  ``rrst_n`` after 19 ``clk`` cycles, and then pulses ``rst_n`` alone for 4
  ``clk`` cycles once the front end is out of reset. Each domain is thus reset
  alone from the state that the simulation starts in, while the other domain
  runs.

Verilator starts the RTL from zeros, while the sign-off's gate-level
simulation repeats every run from three random states and from all ones, so
these power-up resets are the runs from a random start state.

Inside a run a reset is applied in one of three ways:

- The core process drives ``rst_n``, or both pins, low at the start of a
  ``clk`` cycle named in the vector file, so that the reference model knows the
  cycle. Candidate acceptance, decisions, ``cand_ready`` and the feed
  pass-through stay checked cycle by cycle across the reset. A core reset lasts
  4 ``clk`` cycles. Both resets last 19 ``clk`` cycles (16.9 ns), the minimum
  of 4 ``rclk`` cycles rounded up to whole ``clk`` cycles.
- The register host asserts the reset inside one of its own transfers, at the
  n-th falling ``clk`` edge after ``reg_req`` rises. ``rst_n`` alone is then
  held for exactly 4 ``clk`` cycles and both resets for exactly 16 ns. These
  resets are not known to the reference model. They run while no block is
  queued or active, and each series ends with a reset that the model knows,
  so that both agree again.
- After the vectors of ``+test=rst_core``, the register host asserts ``rst_n``
  alone inside its own transfers a set lead before a rising ``clk`` edge and a
  set offset into an ``rclk`` cycle, and holds it for exactly 4 ``clk``
  cycles. It waits for an ``rclk`` cycle in which the two clocks line up so.
  The simulated ``clk`` period is 0.888 ns at 1 ps resolution, so the clocks
  slip by 8 ps every two ``rclk`` cycles and each phase comes round within
  about 450 ns.

``rrst_n`` alone is pulsed by the register host for exactly 4 ``rclk`` cycles
at a set time after the request rises.

Outcomes of a reset inside a transfer
-------------------------------------

The bench decides the outcome of ``rst_n`` alone from ``reg_ack`` just after
the first rising ``rclk`` edge after the assertion, and reads the register back
in the first ``rclk`` cycle after the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - reset
     - state of the transfer
     - transfer
     - register afterwards
   * - ``rst_n`` alone
     - ``reg_ack`` low just after that edge, and not high before it in this
       transfer
     - held: ``reg_ack`` stays low while the core is in reset, then the access
       completes. A read returns the reset value.
     - a write holds the written value
   * - ``rst_n`` alone
     - ``reg_ack`` high just after that edge, or risen before it
     - complete. A read returns the value from before the reset.
     - reset value
   * - both
     - any
     - abandoned, ``reg_ack`` low within two ``rclk`` edges and not raised for
       this transfer
     - reset value
   * - ``rrst_n`` alone
     - before E0
     - abandoned, write not performed
     - unchanged
   * - ``rrst_n`` alone
     - after E0
     - abandoned, write performed
     - written value

The bench keeps its assertions at least 50 ps away from every ``rclk`` edge,
so the front end sees each of them at the first rising ``rclk`` edge after it.
A ``reg_ack`` that rises at that edge completes the transfer, although the
core is already in reset, so the bench samples ``reg_ack`` 10 ps after the
edge. From then on ``reg_ack`` must stay low for a held transfer until the
core is out of reset.

Reset cases
-----------

The table maps each reset case of the requirements to the run that covers it.
"Covered" means that the run creates exactly that case and checks its outcome
against the interface.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - case
     - run
     - what the run does
   * - ``rst_n`` alone at its minimum length, in mid-traffic
     - ``+test=rst_core``, covered
     - Three resets inside blocks 2, 4 and 6, with candidate rows presented
       during the reset, an own-stripe beat in every reset cycle, and the
       stream and feed restarted afterwards. Later blocks are checked
       bit-exact and at the model's cycles.
   * - ``rst_n`` alone, register access held through it
     - ``+test=rst_core``, covered
     - The first transfer series below, wherever ``reg_ack`` is still low
       after the first rising ``rclk`` edge after the assertion (the first 11
       of the 28 edges). In the first two or three the core cannot yet have taken the
       request, and in the later ones it has answered and its acknowledge is
       crossing back. In the next four or five ``reg_ack`` rises at that edge
       itself, and the transfer is complete. In the second series, every
       request raised two ``rclk`` cycles ahead of that edge is held. The
       three resets above start their accesses only after the release.
   * - ``rst_n`` alone, an access in the first cycle after it
     - ``+test=rst_core``, covered
     - Register port: the three resets above start an access at the first
       falling ``rclk`` edge after the release, and in the transfer series a held
       request is waiting when the core leaves reset. Feed: valid beats in the first
       two core cycles out of reset must be passed on. Candidates: rows
       are presented and ``cand_ready`` must stay low, since ENABLE is reset.
   * - ``rst_n`` alone in each cycle of a transfer
     - ``+test=rst_core``, covered
     - 28 writes and 28 reads, with ``rst_n`` asserted at the 1st to 28th
       falling ``clk`` edge after ``reg_req`` rises. That spans the whole
       handshake, up to and beyond the fall of ``reg_ack``. A second series
       follows the vectors, with 32 writes and 32 reads and ``rst_n`` asserted
       0.15 or 0.3 ns before a rising ``clk`` edge. The assertion lies 0.1 to
       3.6 ns (in steps of 0.5 ns) into the ``rclk`` cycle at whose end the
       front end sees it, and the request rises two or three ``rclk`` cycles
       before that end. Where the ``clk`` edge after the assertion lies less
       than half a ``clk`` period into the ``rclk`` cycle (the cases at
       0.1 ns), a reset of the minimum length ends before the request of a
       transfer completed at that end has fallen through the core's
       synchronizer. The first series cannot place a reset so, because its
       assertion always comes half a period before the next rising ``clk``
       edge. The run prints how many transfers of each series were held and how
       many were complete (22 and 34 in the first with the current vectors, 32
       and 32 in the second).
   * - ``rst_n`` alone from a random start state
     - ``+test=rst_reg``, covered
     - The power-up pulse of ``rst_n`` alone, from random flop values in the
       gate-level simulation. In ``+test=rst_core`` the reset also meets the
       functional state at three points in blocks and at every state of a
       register transfer.
   * - ``rrst_n`` alone at its minimum length, in mid-traffic
     - ``+test=rst_reg``, covered
     - Three pulses while blocks 2 and 3 are scored, each with a read in
       flight. Acceptance and decisions stay exact, so the core is not reset.
       The other 25 pulses hit while block 2 waits in the queue and the feed
       runs.
   * - ``rrst_n`` alone in each cycle of a transfer
     - ``+test=rst_reg``, covered
     - 14 writes and 11 reads. The pulse comes before E0, at several points of
       E0's cycle (0.3 to 3.7 ns after it for writes, 0.5 and 3.2 ns for
       reads), and after each of the next eight ``rclk`` edges. The ``rclk``
       phase drifts against ``clk`` over the run.
   * - ``rrst_n`` alone, an access in the first cycle after it
     - ``+test=rst_reg``, covered
     - After every pulse the register is read from the first falling ``rclk``
       edge after the release, and the front end takes the read at its first
       edge out of reset.
   * - ``rrst_n`` alone from a random start state
     - ``+test=rst_reg``, covered
     - The power-up reset of ``rrst_n`` alone, from random flop values in the
       gate-level simulation, with the core running from its own random
       state. The later pulses meet the front end in every state of a
       transfer.
   * - both resets at the minimum length, in mid-traffic
     - ``+test=rst_both``, covered
     - Both resets inside block 2, with decisions waiting on ``dec_ready`` and
       a write in flight, then the block restarted and blocks 3 to 7 checked.
   * - both resets from a random start state
     - ``+test=rst_both``, covered
     - The power-up reset at the minimum length, from random flop values in
       the gate-level simulation. The mid-traffic reset falls at a candidate
       and row drawn at random.
   * - both resets in each cycle of a transfer
     - ``+test=rst_both``, covered
     - 28 writes and 28 reads, with both resets asserted at the 1st to 28th
       falling ``clk`` edge after ``reg_req`` rises, each followed by a read of
       the register that must return its reset value.
   * - both resets, an access in the first cycle after them
     - ``+test=rst_both``, covered
     - All six registers are read from the first falling ``rclk`` edge after
       the mid-traffic reset, and every register of the transfer series is read
       back in the same way.
   * - both resets on leaving the shift mode
     - ``+test=shift``, partly
     - Both resets follow 96 cycles of scan shift with noise on every input,
       but for 40 ``clk`` cycles, not the minimum.

Array
-----

In ``bothwell_array`` the four instances share ``rst_n`` and ``rrst_n``, while
each has its own register port. Its ``+test=resets`` run applies ``rst_n``
alone at 4 ``clk`` cycles in mid-traffic of all four stripes with a read in
flight, ``rrst_n`` alone inside block 4 with a write and a read in flight,
both resets at 19 ``clk`` cycles with every register read from the first
``rclk`` cycle after, and ``rst_n`` alone again with a read in the first
``rclk`` cycle after. That covers each reset alone and together, at the
minimum length, in mid-traffic and with an access in the first cycle after.
The array run has no sweep over the cycles of a transfer and no random start.
Its resets are not kept away from ``rclk`` edges, so ``reg_ack`` may rise in a
core reset only at the first rising ``rclk`` edge after the assertion, or at
the second when the first comes within 50 ps of it.
The array adds only the shared reset nets to the instances, and each instance's
transfer logic is the one that ``+test=rst_core``, ``+test=rst_reg`` and
``+test=rst_both`` cover. Register transfer level simulation gives those nets
no delay, so a sweep at the array level would repeat the block's.
