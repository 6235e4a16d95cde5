bothwell-md specification
=========================

bothwell-md picks the coding mode of each 16x16 block in one horizontal stripe
of an 8Kp60 4:2:2 10-bit picture. The encoder's RDO pipeline sends it all
candidate modes of a block as the candidate's reconstruction, with its mode,
motion vector and rate. We score each candidate by its squared error against
the current source plus a flicker term, which compares the candidate's change
from the prior reconstruction with the source's change from the prior source.
The rate cost is added, and the cheapest candidate leaves as the block's
decision. The current source and the two prior planes reach the block over a
feed bus from the encoder's frame store.

The block is an ASAP7 hard macro that closes at 1.125 GHz (888.8 ps) at SS
(0.63 V, 100 C). It contains ten SRAM macros and about 65,000 placed cells
before the clock tree, a size taken from the first synthesis of the full
design (section Size). The encoder uses four instances, stacked north to south
in ``bothwell_array`` as ``u_stripe0`` (north) to ``u_stripe3`` (south), one per
stripe of the picture. The feed enters the north instance and passes through
each instance to the next, and each instance has separate candidate, decision
and register ports on the array's west edge.

What a user sees at the ports and registers is specified in *bothwell-md
interface*, and this document does not repeat its rules. Here we explain how
the block is built and derive its sizes and margins.

Workload
--------

An 8K picture has 7680 x 4320 luma samples, which is 480 x 270 blocks. The
tallest stripe has a quarter of the 270 block rows rounded up, 68, and at 60
pictures per second its instance scores 68 * 480 * 60 = 1.958 M blocks/s. The
requirement is at least 32 M candidates/s per instance, which is 16.3
candidates for each block of that stripe. The steady-state figures below use 17
candidates per block, which is the harder case.

In 4:2:2 the chroma planes are half as wide as luma and as tall. A block has
16x16 luma samples and 8x16 samples of each of Cb and Cr. We interleave Cb and
Cr (Cb at even positions), which makes each row 16 samples wide. A candidate is
then 16 luma rows and 16 chroma rows, 32 rows of 160 bits or 512 samples in
all. Because the current source and both prior planes use the same row format,
luma and chroma are the same case everywhere in the datapath.

Data flow and units
-------------------

A block is handled in three steps. The fill port writes the block's current
source and one new 16-wide column of each prior plane into the tile store. The
sequencer then accepts the block's candidates, one row per cycle, while the
fetch reads the motion-aligned prior rows that each row needs. The lanes, the
reduction and the cost unit turn each candidate into a cost J, and the lowest J
of the block is returned as its decision.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 50

   * - unit
     - instance
     - module
     - contents
   * - fill port
     - ``u_fill``
     - ``md_fill``
     - feed input and output registers, stripe match and capture, five
       four-word staging FIFOs, MARK wait, write-cycle decision
   * - tile store
     - ``u_store``
     - ``md_store``
     - ten SRAMs in five banks behind ``md_sram_hi`` and ``md_sram_lo``,
       read and write address muxes
   * - sequencer
     - ``u_seq``
     - ``md_seq``
     - input register (stage I), row counter, block queue, busy slices and
       slots, ``cand_ready``, discard and abandon, decision-queue reservations
   * - fetch
     - ``u_fetch``
     - ``md_fetch``
     - bank addresses (stage A), word order and funnel shift for both prior
       planes (stage S)
   * - lanes
     - ``g_lane[i].u_lane``
     - ``md_lane``
     - 16 copies, each with the differences, flicker mask and two squares of
       one sample position
   * - reduction
     - ``u_reduce``
     - ``md_reduce``
     - two 16-input adder trees, accumulation of SSE and F
   * - cost
     - ``u_cost``
     - ``md_cost``
     - w * F, J, running best, four-entry decision queue, ``dec_`` ports
   * - registers
     - ``u_regs``
     - ``md_regs``
     - CTRL, STRIPE, THRESH, WEIGHT, LAMBDA and STATUS on ``clk``
   * - register front end
     - ``u_regport``
     - ``md_regport``
     - ``rclk`` side of the register port, payload registers, request and
       acknowledge synchronizers
   * - resets
     - ``u_clk_rst``, ``u_rclk_rst``
     - ``md_reset_sync``
     - one reset synchronizer for each clock domain

The number of lanes is the parameter ``LANES`` of ``bothwell_md``. It is 16 and
is not overridden. With 16 lanes a candidate row takes one cycle. Eight lanes
would take 64 cycles per candidate, which gives 1125 / 64 = 17.6 M candidates/s
before any write cycle. The lane count is therefore fixed by throughput and not
by area. When the first synthesis came out well above the estimate, the
planned size was corrected and the lane count stayed (section Size).

Tile store
----------

The store has five banks: current source (CUR), prior source even and odd (PSE,
PSO) and prior reconstruction even and odd (PRE, PRO). Each bank holds 256
words of 160 bits in two single-port macros. A fakeram_256x128 holds the upper
eight bits of the 16 samples (sample i in bits 8i+7:8i), and a fakeram7_256x32
holds the lower two bits (bits 2i+1:2i). The platform has no 256x160 macro, and
16 x 8 and 16 x 2 bits fill these two.

This is the split of pixel data into high-order and low-order bits described in
"Ultra-Low Voltage Split-Data-Aware Embedded SRAM for Mobile Video
Applications". That design keeps the upper bits and the lower bits of each
pixel in different bitcell arrays (Section III-A), because the upper bits carry
most of the frame quality and switch less (Section II-B). We use the same split
of the storage. The low bits are stored in full, however, because the scores
must be bit-exact, and the reference's bit truncation (Section III-C) is not
used.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - bank
     - instances
     - contents
     - word address
   * - CUR
     - ``u_cur_hi``, ``u_cur_lo``
     - eight block slots of 32 rows
     - {slot[2:0], row[4:0]}
   * - PSE, PRE
     - ``u_pse_hi``, ``u_pse_lo``, ``u_pre_hi``, ``u_pre_lo``
     - words with (slice + row) even
     - {slice[2:0], part, row[4:1]}
   * - PSO, PRO
     - ``u_pso_hi``, ``u_pso_lo``, ``u_pro_hi``, ``u_pro_lo``
     - words with (slice + row) odd
     - {slice[2:0], part, row[4:1]}

A prior plane is a circular store of eight slices. A slice is a 16-wide column
of the picture with 32 luma rows (part 0) and 32 chroma rows (part 1), 64 words
in all. Eight slices fill the 512 words of a bank pair. A window is four
consecutive slices (64 x 32 luma with its chroma), and the eight slices hold
the two windows that the requirements ask for.

The parity rule puts any two horizontally neighbouring words of a row into
different banks. For example, row 13 of part 1 in slice 5 has parity 0 and is
word 0xB6 of PSE and PRE, while the same row in slice 6 has parity 1 and is
word 0xD6 of PSO and PRO. An offset row that straddles two slices therefore
costs one read of each bank of the plane, both in the same cycle. Vertically
neighbouring words also alternate. A new slice therefore lands half in each
bank, and the feed loads the two banks evenly.

Consecutive blocks of a block row share three slices of their windows, and a
block needs one new slice per plane. With the active block on slices b to b+3
and the next queued block on b+1 to b+4, the feed can load up to three slices
ahead (b+5 to b+7). The first block of a new block row needs four new slices,
which are free only once the previous row's blocks, except its last one, have
finished.

Fetch geometry
--------------

The interface (section Scoring) gives the window row and start column c that
each candidate row meets. The fetch turns that into reads. Column c lies in
window word k = floor(c / 16) at shift c mod 16, and window word k is slice
base + k. The fetch reads word k from one bank of each plane and word k+1 from
the other, puts them in order by parity, and a 32-to-16 funnel shift takes the
16 samples from the shift. A shift of 0 uses word k alone.

For example, take a block with base slice 4 and a candidate with vector (-5,
3). Luma row 2 meets window row 8 + 3 + 2 = 13 at column c = 19, which is word
1 at shift 3. The fetch reads row 13 of slice 5 (parity 0, PSE word 0xA6) and
row 13 of slice 6 (parity 1, PSO word 0xC6), and takes samples 3 to 15 of the
first and 0 to 2 of the second. Chroma row 18 meets the same window row in part
1 at c = 24 + 2 * floor(-5 / 2) = 18, which is word 1 at shift 2.

With vectors in range c runs from 0 to 48. Then k is at most 3, and a non-zero
shift only occurs for k up to 2. Window rows run from 0 to 31. A read stays
within the block's four slices.

Lane arithmetic
---------------

The interface (section Scoring) defines d, f, the mask, SSE, F and J. The
squared error is the sum of squared differences that the reference uses for its
MSE, without the division by the sample count ("Ultra-Low Voltage
Split-Data-Aware Embedded SRAM for Mobile Video Applications", Section II-B,
equation 2).

Each lane forms d = src - rec, the two differences rec - pr and src - ps, and f
from those. With 10-bit samples, d and both differences fit 11 bits signed and
f fits 12 bits. The mask compares abs(src - ps) with T. The squares are taken
of magnitudes of at most 1023 and 2046, and the sums are exact:

.. list-table::
   :header-rows: 1

   * - sum
     - largest term
     - 512 largest terms
     - bound
     - width
   * - SSE
     - 1023^2 = 1,046,529
     - 535,822,848
     - below 2^30
     - 30 bits
   * - F
     - 2046^2 = 4,186,116
     - 2,143,291,392
     - below 2^31
     - 31 bits

The sum of one row's 16 squares is below 2^24 for SSE and below 2^26 for F,
which sets the output widths of the two trees. The exact sums need 29 bits for SSE
and 31 bits for F, which the RTL keeps, within the requirements' 32 bits.

The terms of J are bounded the same way. (w * F) >> 4 is below 255 * 2^31 / 16
< 2^35, and (lambda * R) >> 8 is below 2^24. J of a candidate with its vector
in range thus stays below 2^36. The saturation at 2^42 - 1 cannot act on a sum,
and the only cost at that value is the one given to a vector out of range. The
RTL can therefore form J in 36 bits and force all ones for a vector error,
without a saturating adder.

The running best is replaced only when a new J is strictly lower. Of equal
costs the lower index therefore wins.

Pipeline and latency
--------------------

The row path is one pipeline with a stage per cycle. Counting from cycle t, in
which a row is accepted on the candidate port:

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - cycle
     - stage
     - unit
     - work
   * - t
     - I
     - ``md_seq``
     - row and sideband loaded into the input register at the west edge
   * - t+1
     - A
     - ``md_fetch``, ``md_store``
     - bank addresses formed from the registered row count and vector and
       driven to all five banks
   * - t+2
     - S
     - ``md_fetch``
     - SRAM read data, word order and funnel shift of both planes, registered
   * - t+3
     - D
     - ``md_lane``
     - differences and mask
   * - t+4, t+5
     - Q1, Q2
     - ``md_lane``
     - squares, two stages
   * - t+6, t+7
     - T1, T2
     - ``md_reduce``
     - two 16-input adder trees, carry-save
   * - t+8
     - U
     - ``md_reduce``
     - SSE and F accumulated over the candidate's 32 rows
   * - t+9
     - C1
     - ``md_cost``
     - w * F
   * - t+10
     - C2
     - ``md_cost``
     - J, vector error
   * - t+11
     - B
     - ``md_cost``
     - compare and select the running best, one cycle with no multicycle path
   * - t+12
     - O
     - ``md_cost``
     - decision written into the decision queue
   * - t+13
     -
     -
     - ``dec_valid`` high

The decision latency is therefore 13 cycles against the specification's limit
of 15. The candidate row waits in registers through stages A and S so that it
meets its fetched rows at D, and no bubble appears between candidates.

A candidate is in the pipeline for about 45 cycles while a new one can start
every 32, so nothing that belongs to a candidate may sit in a register that the
next candidate can overwrite before the first is done with it. The block's T
travels with every row to stage D. The rest of the candidate's sideband (its
index, mode, vector, rate, lambda, w and the marks for a block's last
candidate and a vector error) is loaded into one register by the candidate's
row 31 in stage A. The next candidate loads it only with its own row 31, at
least 32 cycles later, while the first candidate leaves stage O 11 cycles
after its row 31, so the copy is never overwritten in use and costs about 700
fewer flops than a copy in every stage. lambda * R is formed from that
register in two stages of its own, long before stage C2. An abandon token
travels with the rows.

Stage S is the tightest stage. Its budget is:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 888.8
   * - setup uncertainty
     - 27
   * - SRAM clock to read data, 218 ps in its typical view plus the 10% derate
     - 240
   * - wire from the farthest macro of a plane to its shifter (up to about
       90 um), one mux level of word order, four of shift, flop setup, with
       5% OCV (estimate)
     - about 330
   * - total (estimate)
     - about 600
   * - slack (estimate)
     - about 290

If placement shows less, stage S is split, with a register after the SRAM data
and the order and shift in a separate stage. The latency then becomes 14
cycles, still within the limit.

Stage A forms the bank addresses (window row and column word, the parity swap,
the read and write mux) and drives them to the address pins, which sit at the
top of each macro. That path was estimated at about 410 ps including about 250
um of wire from the west edge. Starting from the stage I register, it has the
period less 27 ps of uncertainty and the macro's 55 ps of setup with derate,
about 807 ps, for its logic, wire and the register's clock-to-output. That
leaves about 350 ps of slack (estimate). Without stage I the vector would
arrive 400 ps into the cycle and the path would not close (*bothwell-md design
review*, R3). Because the macros require 50 ps of hold at their inputs, the
area at their pin edges keeps room for hold buffers.

Control
-------

Write cycles
~~~~~~~~~~~~

The banks are single-port, and each write takes a cycle away from scoring. A
captured beat does not write at once. Its words wait in a four-word staging
FIFO for each bank, and the fill port collects them into write cycles in which
each bank with a staged word writes one. The exact rule is in the interface
(section Staging and write cycles). In words, a write cycle is taken when all
five FIFOs hold a word, when any FIFO is close to full, or when a MARK waits.

A row accepted in cycle u reads the banks in cycle u+1. The sequencer must
therefore know in cycle u whether u+1 is a write cycle, and it then holds
``cand_ready`` low. The fill port decides from the counts that the FIFOs will
hold at the end of cycle u, after that cycle's push and pop, and signals
``wr_next`` to the sequencer in the same cycle. Deciding a cycle later would
let a FIFO overflow at the permitted CURRENT spacing (design review, C4).

Feed order
~~~~~~~~~~

Full throughput needs each write cycle to carry five words, one per bank. The
interface (section Feed order and spacing) therefore fixes the order of each
stripe's beats as groups of four WINDOW beats and one CURRENT beat. Four WINDOW
beats of consecutive rows give two words to each prior bank, and one CURRENT
beat gives two words to CUR. Each group thus costs two write cycles, and a
block costs 32. For example, with a group's beats in five consecutive capture
cycles and empty FIFOs, the counts after each cycle are:

.. list-table::
   :header-rows: 1

   * - cycle
     - beat
     - PSE
     - PSO
     - PRE
     - PRO
     - CUR
     - next cycle
   * - u
     - WINDOW, row 0 (parity 0)
     - 1
     - 0
     - 1
     - 0
     - 0
     -
   * - u+1
     - WINDOW, row 1
     - 1
     - 1
     - 1
     - 1
     - 0
     -
   * - u+2
     - WINDOW, row 2
     - 2
     - 1
     - 2
     - 1
     - 0
     -
   * - u+3
     - WINDOW, row 3
     - 2
     - 2
     - 2
     - 2
     - 0
     -
   * - u+4
     - CURRENT, rows 0 and 1
     - 2
     - 2
     - 2
     - 2
     - 2
     - write
   * - u+5
     - WINDOW, row 4 (write cycle)
     - 2
     - 1
     - 2
     - 1
     - 1
     - write
   * - u+6
     - WINDOW, row 5 (write cycle)
     - 1
     - 1
     - 1
     - 1
     - 0
     -

Both write cycles write five words. On the feed bus the stripe's beats are
normally interleaved with the other stripes' beats, which spreads the same
pattern out in time. Any other order is scored correctly but can cost more
write cycles.

MARK and the block queue
~~~~~~~~~~~~~~~~~~~~~~~~

A MARK ends a block's data and queues its descriptor (base slice and slot). It
must not queue the block while words of that block are still staged. Waiting
for empty FIFOs does not work, because the next block's beats keep arriving and
the FIFOs may not drain (design review, C1). Instead the MARK records, for each
bank, how many words were staged at its capture, and counts them down as they
are written. The block enters the four-entry block queue once all of them are
written, whatever has been staged since. While a MARK waits, each cycle is a
write cycle, which limits the wait to a few cycles, well inside the spacing of
MARK beats that the interface requires. A second MARK that arrives while one
waits is dropped with STATUS.QUEUE.

Busy blocks
~~~~~~~~~~~

A block is busy from the capture of its MARK until its last row is accepted or
it is abandoned. The feed may not write the slices of a busy block's window or
its slot, and such a beat is dropped with STATUS.OVERRUN. The sequencer checks
each captured beat against the busy blocks in its capture cycle. The last row
of a block reads the banks one cycle after it is accepted, and a beat captured
in that cycle cannot be written before the next one. The read therefore sees
the old data.

Candidates and decisions
~~~~~~~~~~~~~~~~~~~~~~~~

A block starts with row 0 of its first candidate, which needs a descriptor in
the block queue and a free entry in the four-entry decision queue. The entry is
reserved when the block starts and released when its decision is taken on the
``dec_`` port or the block is abandoned. A decision therefore always finds a
place, whatever ``dec_ready`` does (design review, C5). With ``dec_ready``
high, a decision leaves 13 cycles after its block ends, and in normal operation
at most two blocks hold entries.

The sequencer counts rows and candidates. A block holds at most 64 candidates,
the range of the 6-bit index. After a 64th candidate without ``cand_last`` the
sequencer accepts and discards candidates up to and including the next
``cand_last``, which keeps later blocks aligned with their descriptors (design
review, R6). T, w and lambda are copied when row 0 of the block's first
candidate is accepted and then travel with each candidate. A register write
thus does not change a block in flight (design review, R2).

Enable
~~~~~~

Clearing CTRL.ENABLE stops capture and abandons the work in progress. The
staging FIFOs, a waiting MARK and the block queue are emptied, and the active
block is abandoned. The sequencer sends an abandon token down the pipeline
behind the block's last scored row, and at stage B the cost unit drops the
running best and writes no decision. The host restarts the feed and the
candidate stream at the same block, with all four slices of its window
reloaded, and blocks and candidates line up again (design review, C2). The feed
pass-through does not depend on ENABLE.

Throughput
----------

A steady block of 17 candidates takes 17 * 32 = 544 row cycles and 32 write
cycles:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - row cycles, 17 candidates of 32 rows
     - 544
   * - write cycles, 32 words per bank at five words per write cycle
     - 32
   * - cycles per steady block
     - 576
   * - cycles per candidate
     - 33.9
   * - candidates per second at 1.125 GHz
     - 33.2 M
   * - required
     - 32 M (35.16 cycles per candidate)

The margin is 3.8%, or about 21 cycles per block of 17 candidates for gaps in
the candidate stream and extra write cycles. A write cycle costs a row slot
only when a row is waiting. Writes during gaps in the candidate stream are
free, and the figure above assumes a row ready in each cycle.

The first block of a block row loads three more slices, 192 WINDOW beats
without CURRENT beats. Those write cycles carry four words, one per prior bank,
and the block costs 96 more write cycles. Once per row of 480 blocks that is
0.2 cycles per block, and the rate stays at 33.2 M candidates/s.

The requirement is met as stated, in candidates per second. A picture in which
each block had 17 candidates would need 1.958 M blocks/s from the tallest
stripe, against the 1.953 M blocks/s that 576 cycles give, which is 0.3% short.
At the required 32 M candidates/s the stripe averages 16.3 candidates per
block, which takes about 555 cycles per block and leaves margin.

The feed carries two words in a beat because one word would not keep up. Each
stripe needs 80 beats per block (64 WINDOW and 16 CURRENT beats), and four
stripes need 320 beats in 576 cycles, 56% of the bus. With one word per beat
they would need 640.

Clocks and resets
-----------------

The core runs on ``clk`` at 1.125 GHz. The register port runs on ``rclk`` at
250 MHz, asynchronous to ``clk``. Only the register front end (``u_regport``)
is on ``rclk``. The registers themselves, in ``u_regs``, are on ``clk``, so the
values that the core uses do not cross clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - crossing
     - direction
     - method
   * - register request
     - ``rclk`` to ``clk``
     - two-flop synchronizer (``md_sync``). The address, direction and write
       data are held in the front end's payload registers from before the
       request until the acknowledge returns.
   * - acknowledge
     - ``clk`` to ``rclk``
     - two-flop synchronizer
   * - read data
     - ``clk`` to ``rclk``
     - held stable by ``md_regs`` while its acknowledge is high, and taken by
       the front end only after the synchronized acknowledge
   * - ``rst_n``, ``rrst_n``
     - pin to ``clk``, ``rclk``
     - reset synchronizer (``md_reset_sync``) in each domain
   * - core reset into the front end
     - ``rst_n`` pin to ``rclk``
     - the front end's own synchronizer of ``rst_n`` (``u_core_rst``),
       sampled by the single register ``core_seen``

The payload and the read data are used only after the qualifying signal has
passed both synchronizer flops, at least one full period of the receiving clock
after the data could first be sampled. Their paths are therefore timed with a
maximum delay of one ``clk`` period, ignoring clock latency, and no hold check.

Each reset pin enters only its domain's reset synchronizer, two flops with
asynchronous clear. The synchronized reset is asserted as soon as the pin is
and released on the second clock edge after the pin is. In scan shift the
synchronizer passes the pin's value straight through, so that the tester
controls the reset. All other registers use the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset. Only
control state is reset. Data registers, and the front end's payload registers,
have none.

The front end holds a transfer open over a core reset, because the core
performs an access whose request is still high after its reset. It keeps its
own copy of ``rst_n`` for this, ``u_core_rst``, whose output falls at once.
That output never reaches the request, ``reg_ack`` or the read data's clock
gate directly, since an assertion near their common edge could be taken by
some of them and not by the others. Only ``core_seen`` samples it, and the
completion of a transfer is decided from ``core_seen``. A transfer can
therefore still complete at the first ``rclk`` edge after the assertion (at
the second if the assertion meets the first within its setup time), up to
about 4 ns after it. The core must not disturb such a transfer, so its
request synchronizer is cleared in the reset. After the reset's first edge,
which can still load ``rdata`` for an access that it does not acknowledge,
the core takes no access until it samples the request afresh, at least six
``clk`` cycles (5.3 ns) after the assertion. By then the front end has
dropped the request of a transfer that it completed. The margin is about
1.3 ns, less the reset pin's skew between the two synchronizers and the
request's path to the core's synchronizer. A held access is performed at the end of the third
core cycle out of reset, at least eight ``clk`` cycles (7.1 ns) after the
assertion. A second stage in front of ``core_seen`` would let a transfer
complete up to 8 ns after the assertion, after the core had sampled the
request again, and the access could then be performed twice.

``rst_n`` alone clears the core, its queues and pipeline and the feed
pass-through, and keeps the tile store's contents. A register access during it
is held and performed afterwards. ``rrst_n`` alone returns the front end to
idle and abandons a transfer, whose outcome for each cycle of the transfer is
fixed in the interface (section Resets). The interface also gives each reset's
minimum length. Those lengths are set with margin over what each reset must
clear:

- ``rst_n`` asserts the synchronized reset at once, the core's registers
  clear at the next ``clk`` edge, and the release adds two more edges. A
  pulse of the minimum length therefore gives the core several reset edges,
  with margin for the pin's path, which in the array is bounded by one
  ``clk`` period.
- ``rrst_n`` must also let the core finish a transfer that it has taken. The
  front end's request falls at the first ``rclk`` edge of the reset, the core
  sees it within three ``clk`` periods and drops its acknowledge in the next,
  which is about 8 ns in all. The front end stays in reset for the minimum
  length plus two ``rclk`` edges of release, which is three times as long.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built by our own scripts, so that every sink sees the
same chain of cells and about the same wire. It has four parts, from the pin
down:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - part
     - cells
     - placed
   * - root
     - one buffer beside the ``clk`` pin, driving a trunk to the centre of the
       core
     - at the pin on the west edge
   * - H-tree
     - a buffer at the centre of the core, then at each of six levels the box
       is cut in half across its longer side and each half gets a buffer at
       its centre. Boxes without a sink are left out
     - at the box centres, moved by legalization where an SRAM covers one
   * - tap
     - the stage inputs of each last box (about 28 x 18 um) in groups of at
       most eight, each with its own tap buffer
     - at the centre of its loads
   * - stage
     - for gated registers a copy of their bank's clock gate, with the same
       enables, and for free registers and SRAMs a BUFx2 (LVT), whose delay
       is close to the gate's
     - at the centre of its registers
   * - leaf
     - one buffer for at most 24 registers, or for one SRAM clock pin
     - beside its stage cell, or beside the SRAM's pin

Every path from the pin to a register thus passes the root, the same number
of H-tree buffers, a tap, one stage cell and one leaf buffer, and the
H-tree's wires match level by level. A tap never drives more than eight
stage cells, so a box by an SRAM channel, where up to 20 gate copies of the
staging FIFOs gather, does not run late. The 40 clock gates' registers and
the free registers are cut into groups by location, by halving each set at
its median across its longer side until a group holds at most 24 registers
and spans at most 45 um. Each group gets its own gate copy or stage
buffer. The tree builder is not used for ``clk``, since it balances a free register tree against gated
branches with a chain of delay buffers in front of the free tree (six
BUFx12f, about 80 ps at SS, in release 1.0). It builds only the small
``rclk`` tree of the register front end.

The leaves and their taps still differ in load and wire. Once the tree is
placed, each tap buffer and then each leaf buffer is resized, between BUFx24
(SLVT) and BUFx2 (LVT), to bring the mean arrival at its registers closest
to a common target, the median of those means at SS, in two passes. Late
branches are made faster and early ones slower. A size is taken only while
the slew at the pins it drives stays within 70 ps at SS, which keeps the
clock pins under signoff's 60 ps limit, which applies at TT.

The registers on port paths, those that a data input reaches or that reach a
data output through logic only (about 1,150), form groups of their own,
under their own gate copies and stage buffers. The port budgets count from
the register whose arrival lies at the mean of all ``clk`` sinks, which
``at_mean_arrival`` picks at each corner from that corner's arrivals. After
the two passes, the port groups' leaves are resized once more, to the mean
arrival of all ``clk`` sinks at SS, so that their setup and hold carry no
offset from the reference. The check is signoff's ``clocks``
rule, port registers within 5% of the period (44.4 ps) of the mean at every
corner, and our aim is 10 ps.

Each SRAM clock pin (25 fF, about 40 registers' worth) gets a stage buffer
and a leaf buffer of its own next to its pin, so it hangs on the register
tree at the same depth as the registers and is resized like any leaf.

The H-tree and leaf buffers are SLVT and the stage buffers LVT. Clock wires
are estimated on M5 during the tree step. The tree is the same in shift
mode, because the gates' test enable is ``scan_en`` and the stage buffers
always pass, so shift timing uses the functional arrivals.

The targets at SS are at most 350 ps of insertion from the pin and 75 ps of
skew (the limits), aiming at 300 ps and 60 ps. Release 1.0 measured 304.7 to
349.9 ps and 45.2 ps. The budget at SS, from the tree step's estimate on the placed block (trial
t9 of the runs record), is 15 ps for the root, 37 ps for the trunk and the
centre buffer, 39, 37, 28, 23, 20 and 19 ps for the six H-tree levels (long
wires above, short ones below), about 24 ps for the tap, 30 ps for a BUFx2
stage or 35 ps for a gate copy, and 22 ps for the leaf, about 300 ps in
all. Once routed and extracted, the tree of run ``r1eco`` measured 285.4
to 320.3 ps, so it misses the 300 ps aim. The three upper levels, whose
wires run 57, 35 and 28 um, take 43, 32 and 34 ps there. The trials
and the run that decides the tree are recorded in *Release 1.1: clock tree
rebuilt* in the runs folder, and the figures of the routed block in the
target table of the README.

In the array the four instances' ``clk`` pins are fed by matched branches
within 5 ps (section Array level). The skew over all four instances' sinks is
the block's skew plus that spread, which must stay within 80 ps.

Scan and clock gating
---------------------

Every register bank with an enable is clocked through ``md_clock_gate``, which
contains an ICGx1_ASAP7_75t_L whose test enable is ``scan_en``. Examples are
the staging FIFO words, the queue entries, the registers and the candidate
sideband. Synthesis infers no further gates.

The design has full scan. After synthesis the flops are swapped to scan flops
and stitched by location into 32 chains, 31 on ``clk`` and one (bit 31) on
``rclk``, one clock domain per chain. A chain holds at most 640 flops, which
gives room for 19,840 flops on ``clk``. The placed design of the run record
*First synthesis and the outline* has 8,350 scan flops, 267 or 268 in each
``clk`` chain. No
chain ends on the first stage of a synchronizer. ``scan_en`` drives the test
enable of all clock gates and the bypass of both reset synchronizers. The scan
ports are in the RTL, with ``scan_out`` tied low and ``scan_in`` unread until
the flow stitches the chains.

In the shift mode both clocks run at 100 MHz, and all ports have 40% of the
period on each side. Because scan state is not functional state, leaving the
shift mode takes both resets.

Threshold voltage
-----------------

LVT is the base Vt, used for the flops, clock gates and stage buffers too.
The clock tree's other buffers may be SLVT (section Clock tree).
Timing repair may use SLVT where a path needs it, and SLVT must stay at or
below 35% of the cells. A script of ours counts the share on the routed
netlist.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall. Its area is set
from 52% utilization (cells and macros over the core) at the first synthesis
and fixed when the RTL is frozen. The plan's estimate and the outline that the
first synthesis gave are these:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells (estimate)
     - 5,000 um2
   * - five 256x128 macros, 16.72 x 84 um each
     - 7,022 um2
   * - five 256x32 macros, 8.36 x 42 um each
     - 1,756 um2
   * - core at 52% (estimate)
     - 26,500 um2
   * - core at 1.6:1 (estimate)
     - 206 x 129 um
   * - cells at the first synthesis
     - 7,878 um2
   * - core at 52%, a whole number of rows
     - 227.664 x 141.480 um (32,210 um2, 51.7% at synthesis)
   * - die
     - 229.824 x 143.640 um (1.600:1)

The cells then fill about 34% of the area that the macros leave free, which
leaves room for scan flops, the clock tree and timing repair. After detailed
placement, with scan flops and port buffers, the core is 54.4% full.

Macro row
~~~~~~~~~

The SRAMs form one row along the north edge, 84 um tall. The 256x32 macros are
stacked in pairs into columns as tall as a 256x128. All pins of a macro are on
one edge (M4), and each pin edge faces one of four channels, each shared by two
pin edges. Edges without pins abut. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 10 46 14 30

   * - position
     - contents
     - width (um)
     - pins face
   * - 1
     - PSE 256x128, mirrored
     - 16.72
     - channel 1
   * -
     - channel 1, with PSE and PSO high-bit staging and the source shifter
       inputs
     - about 24
     -
   * - 2
     - PSO 256x128
     - 16.72
     - channel 1
   * - 3
     - PSE and PSO 256x32 column, mirrored
     - 8.36
     - channel 2
   * -
     - channel 2, with CUR staging and the source low bits
     - about 24
     -
   * - 4
     - CUR 256x128
     - 16.72
     - channel 2
   * - 5
     - CUR and PRE 256x32 column, mirrored
     - 8.36
     - channel 3
   * -
     - channel 3, with PRE staging
     - about 24
     -
   * - 6
     - PRE 256x128
     - 16.72
     - channel 3
   * - 7
     - PRO 256x128, mirrored
     - 16.72
     - channel 4
   * -
     - channel 4, with PRO staging
     - about 24
     -
   * - 8
     - PRO 256x32
     - 8.36
     - channel 4

The macros take 5 * 16.72 + 3 * 8.36 = 108.7 um of the 206 um width, which
leaves about 24 um for each channel. Rows shorter than 14 um beside a macro get
no tap cells. A channel must therefore be at least that wide or be kept free of
cells. Giving each bank a separate channel would need 195 to 215 um for the row
alone (design review, R8).

Within a macro the read data pins are in the lowest 37 um, the write data in
the middle and the address, enables and clock at the top. Reads therefore leave
at the south mouths of the channels, next to the shifters, while the address
wires run up the channels to the top of the row. The feed drops from the north
edge through the channels, crossing the full height between macros, and leaves
at the same x on the south edge.

Band
~~~~

The band below the macro row is about 45 um tall. The source shifter sits under
channels 1 and 2 and the reconstruction shifter under channels 3 and 4. The
lanes form a strip across the middle of the band, where sample i of the source,
the candidate and both prior planes meets in lane i. The trees, the cost unit
and the sequencer lie between the lanes and the west edge. The lanes need about
3,100 um2 of cells (estimate), which would not fit in the 1,750 um2 of band
under CUR alone.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - north
     - M5
     - ``fdi_``, placed within the channels
     - 334
   * - south
     - M5
     - ``fdo_``, at the same x as ``fdi_``
     - 334
   * - west
     - M4, M6
     - ``cand_``, ``dec_``, ``reg_``, ``scan_``, clocks and resets, within the
       band's height
     - 401

The band's 45 um of west edge has about 930 M4 tracks and 700 M6 tracks, so the
401 west pins fit with spacing to spare. The feed pins use about 334 of the
roughly 2,000 M5 tracks over the four channels. The supply pins are the M8
straps over the whole block.

Placement evidence, the congestion map and flylines decide any change to this
plan.

Routing and power
-----------------

Signals and the clock route on M1 to M7. One M7 track in three carries no shape
of the block, so that the chip can route its reference-fetch buses north to
south over the array. M7 is vertical with a 0.064 um pitch, and the reserved
tracks are 0.192 um apart, at the same positions in all instances. The block's
M7 shapes are minimum-width wires and via stubs on the two free tracks between
them. The squarer arrays and trees thus have two thirds of M7. The abstract LEF
leaves the reserved tracks open, and a script of ours checks the routed block
for them.

The power grid has M1 and M2 rails under the cell rows, an M5 and M6 mesh that
also crosses the SRAMs' M4 supply pins, minimum-width M7 straps and stubs off
the reserved tracks, and M8 straps, which are the block's supply pins. The
array adds M9.

Static IR drop may be 3% per rail in all, and the drops of the two levels add.
The block gets 1.0% from its M8 pins down, and the array 2.0% from the bumps to
the blocks' pins. The macros alone draw 5 * 3.0 + 5 * 0.8 = 19 mW, which is
0.72 W/mm2 over the estimated core, and with the logic the block is near 1.6
W/mm2 (estimate). At that density bumps with one source point each would exceed
the array's share (design review, R7). The array therefore uses 16 um bumps
every 50 um for each rail and spreads each bump's source over the M9 strap
points under it. IR analysis uses the macro figures above on top of the logic's
power from the workload run.

Array level
-----------

``bothwell_array`` stacks the four instances north to south, unmirrored and at
the same x, with a small gap between them. The feed runs straight from one
instance's south pins to the next one's north pins on M5, and the feed latency
is the same in all instances. The array's west edge carries each stripe's ports
with a buffer at each port, under the prefixes ``s0_`` to ``s3_``. ``clk``,
``rclk``, ``rst_n``, ``rrst_n`` and ``scan_en`` are shared. The array's limits
are the block's clock, uncertainty and port budgets.

A feed join is one instance's output path, a short wire and the next one's
input path. Each side may use only what the other side's 310 ps budget leaves
it. The block's SDC therefore times both feed sides with 888.8 - 27 - 310 = 552
ps of outside delay, which keeps each side's path within 310 ps and leaves 242
ps for the join's wire, clock offset and OCV. For hold it uses minimum delays
of -25 ps on the inputs and -50 ps on the outputs, so that the join keeps 75 ps
of hold margin for clock offset and OCV between instances. The inputs take the
smaller share because their capture registers sit at the top of the SRAM
channels, at the end of the clock tree's longest wires, and hold buffers for
more would not fit in their setup budget. The inputs' minimum delay is then
moved 5 ps further, to -30 ps, for the spread of the instances' clock pins in
the array. Both feed sides are a single
register stage at the pins. The specification's 310 ps and 0 ps remain the limits, and these
are the block's tighter design values.

The west ports reach the array's edge through the array's port buffer and a
short wire, and the instance's clock is offset from the array's mean. A block
that used all that the 400 ps budget leaves inside would leave the array
nothing for these (design review, C3). The block's SDC therefore adds an
allowance of 100 ps to the specification's budgets:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - array's port buffer and wire to the block's pin (BUFx4 at SS with 5%
       derate)
     - 40
   * - offset between the instances' clock pins
     - 20
   * - repair buffers that the array may add
     - 40
   * - allowance
     - 100

The candidate and decision ports are then timed with 500 ps of outside delay,
and the block keeps 888.8 - 27 - 500 = 362 ps inside for each such path. The
register port is timed with 2.1 ns on ``rclk``. The west ports keep 0 ps
minimum delays less the 5 ps spread of the instances' clock pins (-5 ps), and
hold through the array's buffers is checked in the array's timing. The feed
inputs take -30 ps for the same reason. The specification's limits are
unchanged.

The block's insertion delay is held at or below 350 ps from its ``clk`` pin
and its skew at or below 75 ps at SS, aiming at 300 ps and 60 ps. The insertion
limit is the macro's own, which the encoder's tree balances against. The
array's trunk belongs to the encoder's tree: matched branches keep the four
``clk`` pins within 5 ps, and the skew over the registers of all four
instances (the block's skew plus that spread) stays at or below 80 ps. The
array's insertion from its own clock port is reported, not limited. The SRAM
clock pins hang on the register tree, not on a separate tree. A script of ours
measures insertion and skew over all ``clk`` sinks at both levels.

The array proves that the instances connect straight, that each has the same
feed latency of at most three cycles, and that the block's timing views at SS,
TT and FF match flat timing of the four routed instances within 10 ps at each
boundary arc.

Size
----

The size was first estimated unit by unit from the plan. The first synthesis
of the full design (run record *First synthesis and the outline*, ``make
synth`` on the tree that became 39ba41f) gave 63,876 cells, 36% more, and the
planned size now follows that run. The lane count is not a size setting here,
because only 16 lanes meet the throughput (section Data flow and units), and
no function was added or left out to reach either figure.

.. list-table::
   :header-rows: 1

   * - unit
     - plan (estimate)
     - first synthesis
   * - 16 lanes
     - 29,000
     - 34,176
   * - fill port
     - 3,000
     - 8,714
   * - fetch, two planes
     - 4,300
     - 6,906
   * - reduction and cost
     - 7,800
     - 12,316
   * - sequencer and registers
     - 1,500
     - 1,548
   * - tile store glue
     - 600
     - 117
   * - clock gates, synchronizers and top level
     - 800
     - 99
   * - total
     - about 47,000
     - 63,876

Most of the difference is in the fill port and the lanes. The five four-word
staging FIFOs alone hold about 3,400 flops (5 * 4 * 160 = 3,200 of them
data), more than the whole fill port's estimate. The two squarers of each lane
came out larger than estimated.

The cell count through the flow is shown below. The rows after the first
come from the RTL of c3c6795, whose logic is frozen.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - stage
     - cells
     - run
   * - synthesis, first full design
     - 63,876
     - *First synthesis and the outline*
   * - synthesis, RTL of c3c6795 (the frozen logic)
     - 64,113
     - *First synthesis and the outline*
   * - detailed placement, with scan flops and port buffers
     - 65,049
     - placement of c3c6795 (runs table)
   * - routed, with the clock tree, timing repair and hold buffers (fillers,
       decaps and taps not counted)
     - 81,856
     - run ``base``

The planned size is therefore about 64,000 cells from synthesis and about
65,000 placed cells before the clock tree. The routed block of run ``base``
has 81,856 standard cells, since the clock tree, timing repair and hold
buffers are added after placement. The ceiling stays at 100,000 cells, for
synthesis settings to move within.

Release 1.2: the DECISIONS register
-----------------------------------

Firmware counts the decisions that each stripe delivers in a frame, to see
that every block of the stripe has left before the next frame starts.
Release 1.2 adds the DECISIONS register for this (*bothwell-md interface*,
section Registers). It is the first functional change after sign-off, so it
is made as an engineering change order (ECO) on release 1.1's signed
database, the ECO's second round ``eco2``, and that database's RTL and
scripts stay as they are.

Logic
~~~~~

DECISIONS is a 16-bit counter in ``md_regs`` behind a clock gate of its own,
``u_decisions_gate``, like THRESH, WEIGHT and LAMBDA. The gate opens in a
core reset, on a clearing write and on a decision. A decision is
``dec_taken`` (``dec_valid`` and ``dec_ready``), which ``md_cost`` already
forms for the sequencer's queue reservations. With the gate open the counter
loads 0 in reset, the decision bit on a clearing write, and its value plus
one otherwise. The read multiplexer gets the entry for 0x18. A read loads
``rdata`` from the counter as it stands, so a read in the cycle of a
decision returns the count before it. These are the only changes to the RTL.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

``dec_ready`` arrives 500 ps after the mean register arrival at SS in the
block's own constraints (the array's budget is 400 ps, and the block keeps
100 ps of it for the array's buffer, wire and clock offset). It already
reaches the queue reservations in ``md_seq`` through ``dec_taken``, and the
new loads on ``dec_taken`` slow that path too. The new loads are the gate's
enable and bit 0 of the counter. The gate's clock pin is at the tap's output,
about 90 ps ahead of the registers at SS (the stage and leaf delays and the
wires below the tap), and the ICG's setup time is about 56 ps. The enable
thus has 888.8 - 90 - 27 - 56 = 716 ps from the mean arrival against 500 ps
of input and about 190 ps of input buffer, ``dec_taken``, wire and the new
gates, which leaves only a few picoseconds. The first routed trial of the
ECO measured +3.7 ps there (runs record *Release 1.2: the DECISIONS ECO*),
so the ECO makes the new cells on the enable's path SLVT. The counter's own
increment runs from its own flops through a 16-bit carry chain and is short
against the period.

Hold needs more care. With ``dec_ready`` at 0 ps, its path to bit 0 of the
counter has no clock-to-output delay, only the input wire and two gates,
about 15 ps at FF. The capturing flop needs the 10 ps of hold uncertainty,
the late derate on its clock and its own hold time. Sign-off's hold check at
FF judges this path, and where it misses, the ECO's second step puts a delay
cell on the new branch of ``dec_taken``, which has the setup margin for it.

What the ECO changes
~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the frozen settings. Every register, clock
gate and SRAM input and every output port of the two syntheses is then
compared (``flow/decisions/cones.py``). Synthesis builds 286 of them
differently although their logic is the same, because ABC's result depends on
the order in which it meets the nets, and these are found equal on 65,536
random patterns of the registers and ports that they read. That is no proof,
and the equivalence check of sign-off judges the database that the ECO
leaves. The result is:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - item
     - count
     - cells
   * - changed data inputs
     - 16
     - ``rdata[15:0]`` of ``md_regs``
   * - new data inputs
     - 18
     - the 16 counter flops, and the gate's enable and test enable
   * - gates copied from the patched synthesis
     - 144
     - the counter's logic and the new read multiplexer for bits 15 to 0
   * - flops and clock gates added
     - 17
     - 16 scan flops and the ICG
   * - clock buffers added
     - 1
     - the new leaf
   * - gates left without a load (estimate from the frozen synthesis)
     - 58
     - the old read multiplexer for bits 15 to 0

Where a net of the copied logic has the same function, from the same
registers and ports, as a gate of the frozen design that the database still
holds, the copy reads that gate's net instead of copying it. The copied
logic thus reads 56 registers and gates of the frozen design, among them
``dec_taken``, the address decoder of the read multiplexer and the core
reset. The old gates of ``rdata[15:0]`` that are left without a load are
removed. A frozen net whose new loads lie more than 5 um from its own pins
drives them through a BUFx2 placed beside its nearest pin, so that paths
closed in release 1.1 see one buffer input in place of a new branch of
wire (27 nets in run ``decisions``). The new cells on the path from
``dec_ready`` to the gate's enable are SLVT.

Places, clock and scan
~~~~~~~~~~~~~~~~~~~~~~

No cell of the start database moves. The new cells start at the centre of
the cells they connect to and are legalized into free sites nearby, with
every start cell locked. The fillers under them are removed and the gaps are
filled again after routing.

The new gate is a stage cell of the ``clk`` tree (section Clock tree). It
hangs on the tap buffer nearest to it and sits beside its leaf buffer at the
centre of the 16 flops. The leaf is sized between BUFx24 (SLVT) and BUFx2
(LVT) to bring the flops' mean clock arrival closest to that of the other
registers on the same tap at SS, with the clock pins' slew within 70 ps, as
the tree step sizes the leaves.

The 16 flops become SDFHx1 (LVT) scan flops and join the ``clk`` chain of the
scan flop nearest to them, ahead of that flop, so one chain grows from 267 or
268 flops to 283 or 284 (the limit is 640). The chain ports do not change,
and the gate's test enable is ``scan_en``, as for every gate.

Only the nets whose pins change are routed again: those of the new cells,
the flops' old data nets, the nets of the removed gates, the scan and
``scan_en`` nets that change and the tap's net. The ECO has its own sign-off
configuration with the same limits, ``bothwell_md_decisions``, whose
``[frozen]`` table keeps the ports, pins, pin order, outline, placement and
clock tree of release 1.1, with the new and removed cells named as
exceptions.

Release 1.3: the register port's completion
-------------------------------------------

Release 1.3 mends the register port's handling of a core reset (section
Clocks and resets) as an ECO on release 1.2's block, whose RTL and scripts
stay as they are. The patch adds ``core_seen`` to ``md_regport`` and gives
``md_regs``' request synchronizer the core reset in place of a constant 1.

The resynthesis shows both changes as the ECO makes them. ``md_regport``'s
new flop feeds the gates that the inverter on ``core_live`` fed, so the ECO
puts an SDFHx1 scan flop where that inverter stood and takes the inverter's
output net from its QN. The flop hangs on the register port's ``rclk`` leaf
and joins the ``rclk`` chain ahead of its nearest scan flop, which makes that
chain 61 flops long. ``md_sync``'s reset logic is already in the netlist, tied
high, so the synchronizer's two tied pins move to the copy of ``core_rst_n``
with a load nearest to them, and their tie cells go. Only the six nets whose
pins change are routed again. The ECO's sign-off configuration,
``bothwell_md_regport``, has the limits of the block and a ``[frozen]`` table
that keeps release 1.2's ports, pins, pin order, outline, placement and clock
tree, with the new flop and the three removed cells as exceptions, and its
own targets: no cell moved, at most one added and three removed.

Verification
------------

A Python reference model gives bit-exact SSE, F, J and decisions from a feed
stream, a candidate stream and register writes. It is cycle-based for
everything that the interface makes cycle-exact (staging and write cycles, MARK
wait, block queue, busy blocks, ``cand_ready``, discard and abandon, decision
queue and reservations, the 13-cycle decision latency and the 2-cycle feed
pass-through). Because register writes cross clocks, their exact core cycle is
not known to a testbench. A test is built so that its result does not depend on
that cycle, which is checked by running the model with the write moved by up to
four cycles either way.

The SystemVerilog testbench is self-checking and written from the interface and
this specification, independently of the RTL. It compares each decision and
STATUS bit with vectors generated by the model, and it prints the throughput
(``cand_cycles_x1000``), the decision latency and the feed latency as figures.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - content
     - status
   * - ``+test=workload``
     - two block rows of 12 blocks with 17 candidates each, this stripe's
       beats interleaved among three others', no backpressure. Measures the
       throughput and gives the activity for power. Its two block-row starts
       in 24 blocks cost about 8 cycles per block, and about 32.7 M
       candidates/s is expected (estimate).
     - passes at c3c6795
   * - ``+test=limits``
     - 65 and 70 candidates in one block followed by normal blocks, blocks of
       one and of 64 candidates, vectors at and just outside the range
     - passes at c3c6795
   * - ``+test=errors``
     - three CURRENT beats back to back (the third dropped), beats to busy
       slices and slots, a MARK with the block queue full and one while a MARK
       waits
     - passes at c3c6795
   * - ``+test=order``
     - a legal but unfavourable feed order, a MARK right after the block's
       last beat, CURRENT beats two cycles apart without OVERRUN, two blocks
       of one stripe back to back
     - passes at c3c6795
   * - ``+test=backpressure``
     - ``dec_ready`` low through more than four one-candidate blocks, random
       gaps in ``cand_valid`` and ``dec_ready``
     - passes at c3c6795
   * - ``+test=regs``
     - THRESH, WEIGHT and LAMBDA written during each block with blocks back
       to back, read-back, unmapped and unaligned addresses
     - passes at c3c6795
   * - ``+test=rst_core``
     - ``rst_n`` alone at its minimum length in mid-traffic, a register access
       held through it, an access in the first cycle after
     - passes at c3c6795
   * - ``+test=rst_reg``
     - ``rrst_n`` alone in each cycle of a write and of a read, over the
       phases of the two clocks, an access in the first cycle after
     - passes at c3c6795
   * - ``+test=rst_both``
     - both resets at the minimum length from a random start state
     - passes at c3c6795
   * - ``+test=enable``
     - ENABLE cleared in mid-block, feed and candidates restarted at the same
       block with all four slices reloaded
     - passes at c3c6795

The flow has these runs and scripts:

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - run or script
     - checks
     - status
   * - placed timing at SS
     - stage S and stage A margins, west-port paths
     - routed (run ``base``): signoff WNS -4.1 ps on four feed inputs
   * - array timing with the block's views, and flat timing
     - feed joins and west ports at SS and FF in both modes, views against
       flat timing within 10 ps
     - views pass (0 of 4,227 arcs over 10 ps); array flat hold at FF
       -8.9 ps at ``fdi_stripe[0]``
   * - insertion and skew script
     - insertion delay and skew over all ``clk`` sinks at both levels
     - block 357.6 ps and 88.0 ps, array 469.4 ps and 88.2 ps at SS (missed)
   * - IR check
     - static drop at both levels against their shares
     - block 0.51% and 0.46% (passes); array 2.30% and 2.61% against 2.0% (missed)
   * - M7 reservation script
     - no block shape on a reserved M7 track
     - passes on the routed block and its abstract
   * - ``tests/check_floorplan.py``
     - utilization, keep-outs, pin sides and layers, macro orientation, scan
       chains, routing layers
     - passes at c3c6795 after detailed placement
   * - SLVT share script
     - SLVT cells at or below 35%
     - 0.4% on the routed block (run ``base``)
   * - scan shift simulation
     - a pattern through each chain
     - passes on the routed netlist
   * - four-state reset simulation
     - no unknown control output after reset
     - passes on the routed netlist

Targets and results
-------------------

The targets are the specification's limits in ``signoff/bothwell_md.limits.toml``
and ``signoff/bothwell_array.limits.toml``. The README keeps the table of
targets against measured results, each figure with the run that made it.
