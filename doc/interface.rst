bothwell-md interface
=====================

This is what a user of ``bothwell_md`` sees at its ports and registers. A
testbench can be written from it alone. The plan behind it, with the floorplan
and clocking, is in the specification. Cycle numbers count rising edges of
``clk`` unless ``rclk`` is named. A signal is "sampled in cycle u" at the rising
edge that ends cycle u.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (888.8 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rclk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk``
   * - ``rrst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``fdi_valid``
     - in
     - 1
     - ``clk``
     - feed beat present (north edge)
   * - ``fdi_stripe``
     - in
     - 2
     - ``clk``
     - stripe that the beat belongs to
   * - ``fdi_kind``
     - in
     - 2
     - ``clk``
     - beat kind, see Feed bus
   * - ``fdi_addr``
     - in
     - 9
     - ``clk``
     - beat address
   * - ``fdi_data``
     - in
     - 320
     - ``clk``
     - two rows: data0 in bits 159:0, data1 in bits 319:160
   * - ``fdo_valid``, ``fdo_stripe``, ``fdo_kind``, ``fdo_addr``, ``fdo_data``
     - out
     - as ``fdi_``
     - ``clk``
     - the feed passed on (south edge, same x as ``fdi_``)
   * - ``cand_valid``
     - in
     - 1
     - ``clk``
     - candidate row present (west edge)
   * - ``cand_ready``
     - out
     - 1
     - ``clk``
     - row accepted when high together with ``cand_valid``
   * - ``cand_row``
     - in
     - 160
     - ``clk``
     - 16 samples of 10 bits, sample i in bits 10i+9:10i
   * - ``cand_mode``
     - in
     - 6
     - ``clk``
     - mode number, returned in the decision
   * - ``cand_mvx``, ``cand_mvy``
     - in
     - 6, 5
     - ``clk``
     - motion vector, two's complement, in samples
   * - ``cand_rate``
     - in
     - 16
     - ``clk``
     - rate R of the candidate
   * - ``cand_last``
     - in
     - 1
     - ``clk``
     - this candidate is the last of its block
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - decision present
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - decision taken when high together with ``dec_valid``
   * - ``dec_index``
     - out
     - 6
     - ``clk``
     - index of the chosen candidate within its block
   * - ``dec_mode``, ``dec_mvx``, ``dec_mvy``
     - out
     - 6, 6, 5
     - ``clk``
     - the chosen candidate's mode and vector, as received
   * - ``dec_cost``
     - out
     - 42
     - ``clk``
     - the chosen candidate's cost J
   * - ``reg_req``
     - in
     - 1
     - ``rclk``
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``rclk``
     - register acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``rclk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``rclk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``rclk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``rclk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     -
     - scan chains, 31 on ``clk`` and one (bit 31) on ``rclk``

Outputs are driven from registers except ``cand_ready``, which is decoded
from registers in the same cycle. Outside a core reset, while ``dec_valid`` is
low the other ``dec_`` outputs hold their last values. While ``reg_ack`` is
low, ``reg_rdata`` holds its last value, except at the first ``rclk`` edge of
an ``rrst_n`` assertion.

Feed bus
--------

Normal operation
~~~~~~~~~~~~~~~~

The feed is a broadcast bus that passes through all four instances of the
array from north to south. Every beat presented on ``fdi_`` in cycle u appears
unchanged on ``fdo_`` in cycle u+2, whatever its stripe, kind or validity.
The pass-through never stalls and does not depend on CTRL.ENABLE, so the feed
latency is exactly 2 cycles in every instance.

A beat presented in cycle u is captured when ``fdi_valid`` is 1,
``fdi_stripe`` equals STRIPE, CTRL.ENABLE is 1 in cycle u, and ``fdi_kind``
is one of the three kinds below. The fill port acts on a captured beat in
cycle u+2, when it is in the second pass-through register, and this document
calls u+2 its capture cycle. The extra cycle lets the fill port decide each
write cycle from registers alone, so that ``cand_ready`` leaves the block
straight from a register and one gate. Clearing CTRL.ENABLE drops the beats
in both pass-through stages from capture.

.. list-table::
   :header-rows: 1

   * - ``fdi_kind``
     - beat
     - ``fdi_addr``
     - effect
   * - 0
     - WINDOW
     - {slice[2:0], part, row[4:0]}
     - data0 is written to the prior source and data1 to the prior
       reconstruction, both at word (slice, part, row)
   * - 1
     - CURRENT
     - {slot[2:0], x, row[4:1], x}
     - data0 is written to current-source row 2k and data1 to row 2k+1 of the
       slot, where k = row[4:1]
   * - 2
     - MARK
     - {base[2:0], slot[2:0], x, x, x}
     - queues the block descriptor {base slice, slot}
   * - 3
     - none
     - x
     - passed on, never captured

Bits marked x are ignored. A prior plane holds eight slices, each a 16-wide
column of the picture with 32 luma rows (part 0) and 32 chroma rows (part 1).
A block's window is the four slices base, base+1, base+2 and base+3 (modulo
8), 64 samples wide. The current-source store holds eight slots of 32 rows:
rows 0 to 15 are luma, rows 16 to 31 chroma with Cb at even and Cr at odd
sample positions.

Feed order and spacing
~~~~~~~~~~~~~~~~~~~~~~

Each stripe's beats must follow this order for full throughput. A block
arrives as 16 groups, each of four WINDOW beats for consecutive rows of the new
slice followed by one CURRENT beat, and then the block's MARK. A block that
starts a block row is preceded by three more slices of WINDOW beats (the
first block of a row needs all four slices of its window). Two CURRENT beats of
one stripe must be at least two cycles apart, and two MARK beats of one stripe
at least eight cycles apart. Beats of the other stripes may be interleaved in
any way. The feed must also respect the busy rule under Blocks, so the slices
of a new block row can only be loaded once the blocks of the old row that use
them have finished. Any other order is still scored correctly, as long as no beat is
dropped by the rules under Staging and errors, but can cost write cycles.

Staging and write cycles
~~~~~~~~~~~~~~~~~~~~~~~~

The five banks (CUR, PSE, PSO, PRE, PRO) are single-port, so captured words
wait in a four-word staging FIFO for each bank. A WINDOW beat gives one word to
the prior-source bank and one to the prior-reconstruction bank of parity
(slice + row) mod 2 (0 selects PSE and PRE, 1 selects PSO and PRO). A CURRENT
beat gives two words to CUR, row 2k first. The following rule is exact, and
the reference model follows it cycle by cycle. For each bank b and cycle u,
with n_b(u) the words staged at the start of cycle u:

#. If u is a write cycle, every bank with n_b(u) > 0 writes its oldest word
   (pop_b(u) = 1).
#. The beat in its capture cycle u offers push_b(u) words to each bank. If
   n_b(u) - pop_b(u) + push_b(u) > 4 for any bank, the whole beat is dropped and
   STATUS.OVERRUN is set. The beat is also dropped, with STATUS.OVERRUN, if it
   writes a slice in the window of a busy block or a slot of a busy block (see
   Blocks).
#. n_b(u+1) = n_b(u) - pop_b(u) + push_b(u) for an accepted beat.
#. Cycle u+1 is a write cycle when every n_b(u+1) >= 1, when any
   n_b(u+1) >= 3, or when a MARK waits in cycle u+1. For this decision alone,
   a beat dropped for a busy block counts as if it had been accepted, which
   can cost one spare write cycle after an OVERRUN.
#. ``cand_ready`` is low in every cycle u for which u+1 is a write cycle.

With the specified order, and this stripe's beats interleaved with other
stripes' beats, every write cycle carries five words, so a block costs 32
write cycles. The same holds when one stripe's beats come back to back with
no gaps. CURRENT beats two cycles apart never overflow CUR,
because each write cycle frees a word in the cycle that the next beat arrives.
Three CURRENT beats in consecutive capture cycles, into an empty CUR FIFO,
show the limit: the first two leave four words staged, which makes the next
cycle a write cycle, and the third finds 4 - 1 + 2 = 5 words and is dropped.

MARK and the block queue
~~~~~~~~~~~~~~~~~~~~~~~~

A captured MARK waits until every word that was staged when it was captured
has been written. In its capture cycle u it records owed_b = n_b(u) - pop_b(u)
for each bank, and every later pop of that bank lowers owed_b by one. Words of
later beats never delay it. In the first cycle v >= u at whose end every
owed_b is 0 (cycle u itself when the FIFOs are empty), the descriptor enters
the block queue, and it is visible there from cycle v+1. The block queue holds
four descriptors, and a descriptor that leaves the queue in cycle v frees its
place for an entry in the same cycle.

A MARK captured while an earlier MARK waits, up to and including the cycle in
which that MARK's descriptor enters, is dropped, and so is one whose
descriptor finds the block queue full in the cycle in which it would enter.
Both set STATUS.QUEUE.

Blocks
~~~~~~

A block is busy from the capture of its MARK until the end of the cycle in
which the last row of its last candidate is accepted, or until it is
abandoned. A WINDOW beat to a slice in the window of a busy block, or a
CURRENT beat to the slot of a busy block, is dropped in its capture cycle and
sets STATUS.OVERRUN. A block is active once the first row of its first
candidate has been accepted.

Candidate stream
----------------

A candidate is 32 rows in 32 accepted transfers, row 0 first. Rows 0 to 15
are luma and rows 16 to 31 chroma, in the current-source format.
``cand_mode``, ``cand_mvx``, ``cand_mvy``, ``cand_rate`` and ``cand_last`` are
sampled with row 0 and ignored on the other rows. The rows of one candidate
and the candidates of one block may have gaps between them. Candidates are
numbered from 0 in each block, and their number is ``dec_index``.

``cand_ready`` is high in cycle u exactly when all of the following hold:

- the core is out of reset and CTRL.ENABLE is 1,
- cycle u+1 is not a write cycle,
- the next row belongs to the active block, or is discarded (see Errors), or
  starts a block, in which case the block queue holds a descriptor and fewer
  than four blocks hold decision-queue entries.

A block holds a decision-queue entry from the acceptance of its first row
until its decision has been taken on ``dec_valid`` and ``dec_ready``, or until
it is abandoned. So a decision is never lost, whatever ``dec_ready`` does.

Scoring
-------

The block sits at column 24 and row 8 of its window. Candidate row r, with
vector (mvx, mvy), meets window row 8 + mvy + (r mod 16) of part r / 16,
starting at window column c = 24 + mvx for luma (r < 16) and
c = 24 + 2 * floor(mvx / 2) for chroma, so chroma moves in whole Cb/Cr pairs.
Its prior samples are columns c to c+15 of that window row, in the source
plane (ps) and the reconstruction plane (pr). src is current-source row r of
the block's slot, and rec is the candidate row.

For each of the 512 samples, with 10-bit unsigned values,

- d = src - rec, and SSE is the sum of d squared,
- f = (rec - pr) - (src - ps), and F is the sum of f squared over the samples
  where abs(src - ps) <= T,
- J = SSE + ((w * F) >> 4) + ((lambda * R) >> 8), with floor shifts on unsigned
  values, saturated at 2^42 - 1.

SSE and F are exact (they stay below 2^31). T, w and lambda are the values of
THRESH, WEIGHT and LAMBDA when row 0 of the block's first candidate is
accepted, and they hold for the whole block, whatever is written later.

A vector with mvx outside -24..24 or mvy outside -8..8 gives J = 2^42 - 1 and
sets STATUS.VECTOR.

The decision of a block is its candidate with the lowest J. Of equal costs the
lower index wins.

Decisions
---------

A decision enters a four-entry decision queue, and ``dec_valid`` is high while
the queue holds one. ``dec_index``, ``dec_mode``, ``dec_mvx``, ``dec_mvy`` and
``dec_cost`` belong to the oldest entry. Decisions leave in block order.

With the queue empty and ``dec_ready`` high, ``dec_valid`` rises 13 cycles
after the cycle in which the last row of the block's last candidate is
accepted. This is the decision latency, and the specification's limit is 15.

Errors and limits
-----------------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
     - STATUS bit
   * - vector outside -24..24 or -8..8
     - J = 2^42 - 1 for that candidate
     - VECTOR
   * - row 0 of candidate 63 without ``cand_last``
     - taken as the last candidate of the block; the following candidates,
       up to and including the next one with ``cand_last``, are accepted and
       discarded
     - COUNT
   * - beat that doesn't fit its staging FIFO, or writes a busy block's slice
       or slot
     - beat dropped
     - OVERRUN
   * - MARK with a MARK still waiting, or whose descriptor finds the block
       queue full
     - MARK dropped
     - QUEUE

A discarded candidate needs no descriptor or decision-queue entry, produces no
decision and sets no VECTOR. Discarding leaves later blocks aligned with their
descriptors.

Registers
---------

The register port is a four-phase handshake on ``rclk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` is high. The block raises ``reg_ack`` once the access is
done, with ``reg_rdata`` valid for a read. The host then drops ``reg_req``, the
block drops ``reg_ack`` at the first ``rclk`` edge that samples ``reg_req``
low, and the host may raise ``reg_req`` again once ``reg_ack`` is low. With
both clocks running and both domains out of reset, ``reg_ack`` rises at most 8
``rclk`` cycles after the edge that samples ``reg_req`` high.

Every register is 32 bits at a byte address. Addresses not in the table, and
addresses whose two low bits are not 0, read as 0 and ignore writes. Unused
bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - CTRL
     - read/write
     - 0 ENABLE
     - 0
   * - 0x04
     - STRIPE
     - read/write
     - 1:0 stripe number
     - 0
   * - 0x08
     - THRESH
     - read/write
     - 9:0 T
     - 0
   * - 0x0C
     - WEIGHT
     - read/write
     - 7:0 w
     - 0
   * - 0x10
     - LAMBDA
     - read/write
     - 15:0 lambda
     - 0
   * - 0x14
     - STATUS
     - read, write 1 to clear
     - 0 VECTOR, 1 COUNT, 2 OVERRUN, 3 QUEUE
     - 0
   * - 0x18
     - DECISIONS
     - read, a write of any value clears
     - 15:0 decisions delivered, modulo 2\ :sup:`16`
     - 0

STATUS bits are sticky. VECTOR and COUNT are set at the end of the cycle after
the one that accepts the row 0 that causes them, and OVERRUN and QUEUE at the
end of the cycle in which the beat or MARK is dropped. A STATUS bit that is
set and cleared in the same cycle stays set.

DECISIONS counts the decisions that have left the block. A decision is
delivered in a ``clk`` cycle in which ``dec_valid`` and ``dec_ready`` are both
high, and the count goes up by one at the end of that cycle. It wraps from
0xFFFF to 0, so firmware that counts by differences must read it at least
once in 65,535 decisions. A stripe of an 8Kp60 picture has 480 x 68 = 32,640
blocks, so one frame's count fits.
CTRL.ENABLE does not stop the count, because decisions of blocks completed
before ENABLE was cleared are still delivered.

Register accesses are performed in one core cycle, the same number of cycles
after the request for every address, and a decision can be delivered in that
same cycle:

- A clearing write in the cycle of a decision leaves that decision counted.
  DECISIONS reads 1 after it.
- A read in the cycle of a decision returns the count before that decision.
  The decision is included from the next read on.

Release 1.1 has no DECISIONS register. There, 0x18 reads as 0 and ignores
writes like any unmapped address. Firmware can tell the releases apart once a
decision has left since the last reset or clear: releases 1.2 and 1.3 then
read a count that is not 0 (until the count has wrapped to 0), release 1.1
always 0 (see the integration notes).

CTRL.ENABLE and STRIPE
~~~~~~~~~~~~~~~~~~~~~~

A write of STRIPE applies to beats presented after the cycle of the write. Clearing
CTRL.ENABLE stops capture, and in that core cycle it empties the staging
FIFOs (their words are not written), drops a waiting MARK, empties the block
queue and abandons the active block. An abandoned block gives no decision, and
its candidates in flight are not scored. A block whose last row is accepted in
the cycle of the clearing write is complete and gives its decision. Events of
that cycle still set their STATUS bits. Decisions of blocks already complete
are still delivered. ``cand_ready`` stays low while ENABLE is 0, and the host
may withdraw ``cand_valid`` then. Clearing ENABLE also ends a discard in progress (see Errors and limits) and
drops a part-counted candidate. An abandoned block releases its
decision-queue entry when its abandon reaches the cost unit, 11 cycles after
ENABLE is cleared in the core. Before setting ENABLE again, the host must
restart the feed and the candidate stream at the same block: the feed
reloads all four slices of that block's window and its current source, then
sends its MARK, and the candidate stream starts with row 0 of that block's
first candidate.

Resets
------

``rst_n`` and ``rrst_n`` are asynchronous at the pins. Each is asserted at
once and released through a two-stage synchronizer in its own clock domain.
The core is in reset from the assertion of ``rst_n`` until the second rising
edge of ``clk`` after its release, and the register front end likewise on
``rclk``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - registers, STATUS and DECISIONS to their reset values, staging FIFOs, waiting MARK,
       block queue, active block, pipeline and decision queue empty,
       ``fdo_valid`` low. ``cand_ready`` is low from the assertion, and
       ``dec_valid`` from the first ``clk`` edge after it. The tile
       store's contents are kept. A register access that is not complete
       when the front end sees the reset is held with ``reg_ack`` low and is
       performed once the core is out of reset, on the reset values.
   * - ``rrst_n`` alone
     - 4 ``rclk`` cycles
     - the front end returns to idle and ``reg_ack`` falls. A transfer in
       progress is abandoned, with the outcome in the table below. The core is
       not reset, and DECISIONS keeps its count.
   * - both
     - 4 ``rclk`` cycles
     - both of the above, except that a write that the core's reset holds when
       ``rrst_n`` asserts may or may not be performed

Beats presented on ``fdi_`` while the core is in reset are neither captured
nor passed on (``fdo_valid`` is low, and the other ``fdo_`` outputs are
free), and beats still in the two pass-through registers when
``rst_n`` asserts are lost too. A register access held during the reset is
performed at the end of the third core cycle out of reset, since the core
samples the request afresh after a reset. The minimum of ``rrst_n`` lets the
core finish and acknowledge any access that it had already taken before the
front end starts another.

The payload registers of the front end have no reset, so an abandoned write is
either performed exactly as issued or not at all. The front end uses its
synchronized reset synchronously, so a request that it has raised stays raised
until the next ``rclk`` edge, which is longer than the core needs to take it.
Counting from the ``rclk`` edge E0 at which the front end samples ``reg_req``
high:

.. list-table::
   :header-rows: 1

   * - ``rrst_n`` asserted
     - write
     - read
   * - before E0
     - not performed (the front end is in reset at E0)
     - no effect
   * - after E0, in any cycle of the transfer
     - performed exactly as issued, once
     - no effect

``reg_ack`` does not rise for an abandoned transfer.

The front end sees an assertion of ``rst_n`` at the first rising edge of
``rclk`` after it, or at the second when the assertion comes within the setup
time of the first. A transfer whose ``reg_ack`` rises at that edge or before
is complete: ``reg_ack`` falls as usual after ``reg_req``, and a read returns
the value from before the reset. A transfer whose ``reg_ack`` has not risen by
then is held: the request is still raised after the core leaves reset, and the
core performs it then. A write can therefore be performed twice, once before
and once after the reset, with the same value, and a read returns the value
after the reset. After either reset ends
the host may start a transfer in the next ``rclk`` cycle, and it completes
normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - feed write and candidate read on one bank
     - never in the same cycle: write cycles hold ``cand_ready`` low one cycle
       ahead
   * - two beats to the same word
     - written in capture order, the later one wins
   * - feed write to a busy block's slice or slot
     - dropped, OVERRUN
   * - register write of THRESH, WEIGHT or LAMBDA during a block
     - used from the next block that starts after the write
   * - STATUS set and write-1-to-clear in one cycle
     - the bit stays set
   * - DECISIONS cleared in the cycle of a decision
     - the decision is counted, DECISIONS reads 1
   * - DECISIONS read in the cycle of a decision
     - the read returns the count before the decision
   * - register access while the core is in reset
     - held, and performed after the reset on the reset values
   * - CTRL.ENABLE cleared with a block active
     - block abandoned, no decision

Scan shift
----------

In the shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The 32
chains shift from ``scan_in`` to ``scan_out`` on the rising edge. Chains 0 to
30 shift on ``clk`` with 267 or 268 flops each, but chain 23 with 284, and
chain 31 on ``rclk`` with 61. The kit's scan flop has only an inverted output, and each flop's output
drives the next one's scan input directly, so a chain with an odd number of
flops inverts the data. ``make netsim-trace`` writes the chain list (order,
length and inversion of each chain) from the final netlist. Scan state is not
functional state, so leaving the shift mode needs ``rst_n`` and ``rrst_n``.
