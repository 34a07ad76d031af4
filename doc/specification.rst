=======================
WPE block specification
=======================

The WPE block does two jobs for the motion estimator of our HEVC Main 10 encoder. It measures the luma
statistics of every picture and derives from them the explicit weighted-prediction parameters of each reference
picture. It also refines bi-prediction. For candidate vector pairs on a 16x16 block it computes the SAD of the
weighted bi-prediction against the current block and returns the best pair of each block.

The block is one flat ASAP7 level, ``wpe``, with a core clock ``clk`` of 1.485 GHz (673.4 ps) and an AHB-Lite
clock ``hclk`` of 400 MHz. It holds 36 SRAM macros and about 85,000 standard-cell instances at four evaluation
engines. Ports, link fields, registers and the outcome of every collision seen at the ports are given in the
*WPE interface specification*. This document describes how the block works inside.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Unit
     - Instance
     - Contents
   * - dispatch
     - ``u_dispatch``
     - ``cand_`` and ``res_`` port registers with skid buffers, candidate acceptance, engine assignment, the two
       block contexts, best-pair select, result queue
   * - engine
     - ``g_engine[e].u_engine``
     - address generator, 16 weight multipliers, rounding and clip, SAD tree, running cost, drop compare
   * - xbar
     - ``u_xbar``
     - central grant, bank address select, bank output registers, two crossbar stages, one aligner per read port
   * - winbuf
     - ``u_winbuf``
     - ``win_`` port registers, 16 window banks, 8 CTU macros, CTU half-word assembly, write decode
   * - stats
     - ``u_stats``
     - ``pic_`` port registers, 8 squarers, adder trees, region accumulators, 32-bin histogram, 12 statistics
       macros
   * - solver
     - ``u_solver``
     - region outlier filter, moment sums, iterative divider and square root
   * - ahb
     - ``u_ahb``
     - AHB-Lite slave and the ``hclk`` half of the register crossing
   * - regs
     - ``u_regs``
     - core register file, weight table, statistics read-back

``ENGINES`` is the sizing parameter of the top, 4 at plan and legal from 2 to 5. Each engine owns two window read
ports (its L0 run and its L1 run) and one CTU read, so the crossbar serves ``2 x ENGINES`` window ports.

The data flow is as follows. The DMA fills the L0 and L1 reference windows and one of the two CTU buffers over
``win_``. The motion estimator sends candidate pairs over ``cand_``, and dispatch hands each one to an engine.
The engine walks the block, asking the central grant for window and CTU reads every cycle, and the crossbar
returns eight aligned samples per list. The engine forms the weighted bi-prediction, accumulates the SAD and
drops the pair early once its running cost is over the block's best. Dispatch keeps the best pair of each block
and returns it on ``res_``. Alongside this, pictures stream over ``pic_`` into the statistics unit. Software
starts the solver through AHB, and the solver writes the weight table that dispatch applies to later candidates.


Evaluation pipeline
===================

An engine walks the 16x16 block row by row in 32 positions ``p = 0..31``. Position ``p`` covers row
``i = p >> 1`` and samples ``j = 8h .. 8h+7`` with ``h = p & 1``. An engine issues one position per cycle as
long as its reads are granted.

We number cycles from the candidate handshake. Cycle 0 is the cycle at whose closing rising edge
``cand_valid`` and ``cand_ready`` are both 1. A stage listed for cycle *n* works during cycle *n* and registers
its result at the edge that closes it. Without refused reads the stages of position 0 are:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - handshake, candidate into the port register
   * - 1
     - dispatch: engine, context, sequence number, weight select, start columns (``x div 12``, ``x mod 12``)
   * - 2
     - address generation for position 0, requests to the grant
   * - 3
     - grant and bank address select, address registered at the macro pins
   * - 4
     - macro read into the bank output register next to the macro
   * - 5, 6
     - crossbar, two registered stages
   * - 7
     - aligner picks 8 samples per list out of one or two words
   * - 8
     - weighting multiply
   * - 9
     - offset, rounding shift and clip
   * - 10
     - absolute differences and partial sums
   * - 11
     - final sum and running-cost accumulate (the one-cycle loop)
   * - 12
     - drop compare of position 0
   * - 42
     - position 31 accumulated, final cost
   * - 43
     - drop compare of position 31 and best-pair select
   * - 44
     - result register loaded, ``res_valid`` high from cycle 45

In general position ``p`` is granted in cycle ``g_p``, which is ``3 + p`` without refusals. It is accumulated
in ``g_p + 8`` and compared with the threshold in ``g_p + 9``.

Latency
-------

We count latency from the rising edge that transfers a candidate to the rising edge that loads its round's
result into the result register, which is the edge where ``res_valid`` rises. A lone candidate takes 44 cycles.
In a round of ``ENGINES`` candidates transferred on consecutive cycles the last candidate comes ``ENGINES - 1``
cycles after the first, so the result arrives ``43 + ENGINES`` cycles after the round's first candidate. At
four engines that is 47 against the requirement's bound of 48, which leaves one stage spare for timing fixes.
Five engines give 48 and leave none.

A testbench that samples ``res_valid`` at rising edges first sees it one edge after the loading edge, so it
counts one more: 45 for a lone candidate and 48 for a round at four engines. That still meets the bound at four
engines but has no margin, and it would fail at five.

The bound covers every candidate of a round of up to ``ENGINES`` candidates transferred on consecutive cycles
whose reads meet no conflict, with ``res_ready`` high. A round sent with gaps between its candidates is outside
that case. Its result still comes 44 cycles after its last candidate, so its first candidate can see more than
48.

Throughput
----------

An engine holds a pair for 32 cycles of grants. With the acceptance rule below, the next round starts on each
engine exactly as that engine's previous pair issues its last position. At four engines, round A is accepted in
cycles 0 to 3 and issues its last positions in cycles 34 to 37. Round B, of the other context, is accepted in
cycles 32 to 35 and issues its first positions in cycles 35 to 38. The engines therefore stay busy and the block
completes ``ENGINES`` pairs every 32 cycles.

A context gets its result only 47 cycles after its round started, and its next round waits for that result. One
block alone therefore cannot keep the engines busy, which is why the block has two contexts and the motion
estimator alternates two blocks.


Window and CTU buffers
======================

Reference windows
-----------------

Each list has a 192 x 128 sample window in eight ``fakeram_256x128`` banks. A word holds 12 samples in bits
119:0, so a window row is 16 words and a window is 2048 words. Word (row ``r``, column ``c``) covers samples
``x = 12c .. 12c+11`` of row ``r`` and is stored in bank ``(c + 2r) mod 8`` at address ``2r + (c div 8)``.
Each bank then holds exactly two words per row, 256 in all.

The skew of two banks per row keeps engines apart. Rows next to each other with the same columns land in
different banks, and only rows four apart meet in one bank again. Two adjacent columns always lie in different
banks, so one list's two words for a run never conflict with each other.

An 8-sample run starting at window column ``X = x + 8h`` begins in word column ``c = X div 12`` at offset
``X mod 12``. It fits in that word when the offset is at most 4. Otherwise it also needs word ``c + 1``.

As an example, take ``x0 = 87, y0 = 56`` at position 1 (row 0, second half). The window row is 56 and
``X = 95``, so ``c = 7`` with offset 11. The run covers samples 95 to 102. Sample 95 is the last sample of word 7
(samples 84 to 95), which lies in bank ``(7 + 112) mod 8 = 7`` at address 112. Samples 96 to 102 are the first
seven of word 8, in bank ``(8 + 112) mod 8 = 0`` at address 113. The aligner takes sample 11 of the first word
and samples 0 to 6 of the second. Note that banks 7 and 0 lie in different halves of the row, so the run crosses
both crossbar halves.

CTU buffers
-----------

The current 64 x 64 CTU is double-buffered. Each buffer is four ``fakeram7_64x256`` macros, and each word holds
16 samples of one CTU row in 16-bit containers. Row ``R`` (0..63), group ``g`` (0..3, samples
``16g .. 16g+15``) is stored in macro ``(g + R) mod 4`` of the buffer at address ``R``, with sample ``k`` of the
group in bits ``16k+9 : 16k``. Counting both buffers, the CTU macro index is ``4 x buf + (g + R) mod 4``.

Row ``i`` of block (``bx``, ``by``) is CTU row ``R = 16 by + i`` and group ``g = bx``, so successive rows of a
block rotate through the four macros. For example, row 5 of block (3, 0) in buffer 1 is in macro
``4 + (3 + 5) mod 4 = 4`` at address 5. An engine reads its CTU word on even positions only and keeps it for the
odd position of the same row.

The CTU macros have no write mask, so the DMA path assembles the two 128-bit halves of a word and writes the
whole 256-bit word when the second half arrives.


Read grant
==========

All reads are granted in one central block (``wpe_grant``). In a cycle where an engine has a position to issue it
requests up to two L0 words, up to two L1 words and, on even positions, one CTU word. The second word of a list is
requested only when the offset is above 4. The grant then applies these rules:

* Engines are considered in index order, 0 first.
* Engine ``e`` is granted only if every one of its reads targets a macro that has no DMA write in this cycle and
  that no granted lower-index engine claims at a different address.
* Reads of the same macro at the same address are one read, and the crossbar fans the word out. This holds for
  window banks and CTU macros alike.
* Grants are all or nothing. A refused engine claims no macro, repeats the same position in the next cycle, and a
  bubble flows down its pipeline.
* A DMA write to a macro wins over every engine read of that macro in that cycle, so a fill burst runs at one beat
  per cycle. The refused engine repeats the read after the write and sees the new data.

Because the priority order is applied in this one place and not in each bank multiplexer, the rotating-priority
ECO only has to change the order.

A real conflict needs two engines on one bank at different addresses. With the skew above that means the same
window column on rows four apart (``2 x 4 = 8`` banks), or the same bank reached from different columns. The
lower-index engine goes first and the other one waits a cycle.

Granted reads drive the macro pins in the grant cycle. The word is in the bank output register at the end of the
next cycle, passes the two crossbar stages and the aligner, and reaches the engine five cycles after the grant as
eight 10-bit samples per list and, for CTU reads, 16 samples of the block row.


Rounds and block contexts
=========================

Rounds
------

The motion estimator sends candidates in rounds. A round holds 1 to ``ENGINES`` candidates of one block context,
sent one after another on ``cand_`` with no candidate of another round between them. Contexts may therefore
interleave only between rounds. The round's first candidate carries the round size, and its last candidate is
flagged. The link fields and the rules the testbench checks on them are in the interface specification.

Acceptance
----------

Let ``rem_e`` be the number of positions engine ``e`` still has to be granted at the start of cycle ``t``, zero
when it is idle. A candidate accepted in cycle ``t`` has its position 0 granted in ``t + 3`` at the earliest, so
engine ``e`` can take it without a bubble if ``rem_e <= 3``. We call such an engine *free* at ``t``, and an engine
with ``rem_e <= 3 + k`` *free within k cycles*. An engine is *reserved* from the acceptance of a candidate given to
it until that candidate's position 0 is granted.

The first candidate of a round of ``n`` candidates is accepted in cycle ``t`` only when all of the following hold:

* for every ``k = 0 .. n-1``, at least ``k + 1`` unreserved engines are free within ``k`` cycles,
* the previous result of its context has entered the result queue,
* the result queue has room for one more result.

Later candidates of the round are accepted whenever an unreserved engine is free. Each accepted candidate goes to
the unreserved engine with the smallest ``rem``, the lowest index winning a tie. The engine holds the candidate in
a next-pair register until its current pair has issued its last position.

The first condition lets candidate ``k`` of a back-to-back round start on an engine that is still finishing, as
long as the engine is done by the time that candidate arrives. Once a round's first candidate is in, the rest of
the round never waits, and in particular never waits behind the other context. The second condition keeps two
rounds of one context from merging. Without it a new block could reset the context's best while the previous
block's pairs are still running. Requiring rounds to be contiguous keeps the link from deadlocking, because a
round that has reserved engines can never sit behind a candidate of the other context that is waiting for them.
The three rules answer findings S1, S2 and S3 of the *Design review*.

``cand_ready`` comes from a flop, so dispatch decides one cycle ahead from the ``rem`` values it predicts.

Block contexts
--------------

Each of the two contexts holds:

* the best pair: cost, ``x0``, ``y0``, ``x1``, ``y1``, ``ref0``, ``ref1`` and its sequence number,
* the threshold register ``T``,
* the number of pairs in flight and the completed count of the current round,
* a flag that the round's last candidate has been accepted, and the tag of that candidate.

A round flagged ``first_block`` resets the best cost to 262,143 (all ones, meaning no best yet) when its first
candidate is accepted. The best pair of a context is therefore its best since its last ``first_block`` round, and
it may come from an earlier round of the same block.

Each accepted candidate gets a sequence number in its context. The best-pair select compares, in one cycle, the
final costs of all pairs of the context that finish in that cycle with the context's best, and ranks them by cost
and then by sequence number. Equal costs therefore go to the candidate accepted first, whatever order the pairs
finish in and whichever engine ran them. This also keeps the result independent of the arbitration scheme.

A round's result is pushed into the result queue (four entries) in the cycle after the context's pairs in flight
reach zero with its last candidate accepted. A round whose pairs were all dropped still produces a result, with a
completed count of 0.

Early drop and the threshold register
-------------------------------------

Every context has a threshold register ``T`` between its best cost and the drop compares. In the base design
``T`` is loaded from the best cost. The running cost ``C_p`` after position ``p`` is compared with ``T`` in the
cycle after it is accumulated, and a pair with ``C_p > T`` is dropped. It issues no more reads, accumulates
nothing more and releases its engine. Data of the dropped pair still in the pipeline is discarded by a pair tag.
The exact timing, for a pair whose position ``p`` is granted in cycle ``g_p``, is:

* ``C_p`` is in the cost register at the end of cycle ``g_p + 8``.
* In cycle ``g_p + 9`` it is compared with ``T`` as ``T`` stands in that cycle. On ``C_p > T`` the pair is
  dropped, positions granted to it after ``p`` are discarded, and the engine is free again (``rem = 0``) from
  cycle ``g_p + 10``.
* The compare is made for every position including 31, so a pair whose final cost is over ``T`` is dropped, not
  completed.
* A pair that survives position 31 finishes. The select runs in cycle ``g_31 + 9`` (43 without refusals) and
  updates the context's best at its end. ``T`` takes the new best at the end of ``g_31 + 10``, so drop compares
  see it from ``g_31 + 11``.
* The round's result is loaded into the result register at the end of the cycle after the round's last pair
  finished or was dropped.

The best only falls during a block, so ``T`` can be higher than the current best for a few cycles but never
lower. A late ``T`` can only keep a pair alive a little longer, never drop one wrongly. The cost-margin ECO
changes only what loads ``T``, and leaves the compare loop alone.

Completed count
---------------

The completed count of a result is the number of pairs of that round that were not dropped. Because ``T`` runs a
few cycles behind the best, the exact count depends on timing. Every pair whose final cost is at most the
context's best after the round always completes, and every pair whose final cost is above the best before the
round is always dropped. A pair between the two may go either way. The reference model gives the exact count for
the timing above and also this minimum and maximum, and the testbench checks the range.


Weighted bi-prediction
======================

The engines apply the explicit weighted sample prediction of H.265, 8.5.3.3.4.3 "Explicit weighted sample
prediction process", for bi-prediction at 10 bits. Vectors are integer-sample positions of the block's top-left
corner inside each window (``x`` 0 to 176, ``y`` 0 to 112), so no interpolation is needed.

For block sample (``i``, ``j``) the engine takes ``s0 = L0[y0+i][x0+j]``, ``s1 = L1[y1+i][x1+j]`` and
``cur = CTU[16 by + i][16 bx + j]`` from the buffer named by ``ctu_buf``. With ``D = LOG2_DENOM`` and the
weight-table entries ``ref0`` and ``ref1`` it uses ``wK = 2^D + deltaK`` and ``oK = 4 x offsetK``, and computes::

   pred = Clip3(0, 1023, (s0*w0 + s1*w1 + ((o0 + o1 + 1) << D)) >> (D + 1))
   cost = sum over the 256 samples of |pred - cur|

The shift is arithmetic. ``deltaK`` and ``offsetK`` are signed 8-bit values (-128 to 127), so ``wK`` is a 9-bit
signed value from ``-128 + 2^D`` to ``127 + 2^D``. The factor 4 is the standard's scaling of the luma offset by
``1 << (BitDepth - 8)``.

This is the standard's formula at integer positions. At 10 bits the standard uses ``shift1 = 14 - 10 = 4`` and
``log2WD = D + 4``. At a full-sample position its luma interpolation gives the intermediate sample
``predSamplesLX = sX << 4``, and the weighted formula then reads::

   ((16*s0*w0 + 16*s1*w1 + ((o0 + o1 + 1) << (D + 4))) >> (D + 5)
     = (16 * (s0*w0 + s1*w1 + ((o0 + o1 + 1) << D))) >> (D + 5)
     = (s0*w0 + s1*w1 + ((o0 + o1 + 1) << D)) >> (D + 1)

The last step holds for every integer, negative ones included, because an arithmetic right shift is a floor
division and ``floor(16a / 2^(D+5)) = floor(a / 2^(D+1))``. The clip is the same in both.

For example, with ``D = 2``, ``w0 = 5`` (delta 1), ``w1 = 3`` (delta -1), ``offset0 = 2`` (``o0 = 8``),
``offset1 = -1`` (``o1 = -4``), ``s0 = 600`` and ``s1 = 400``, the sum is ``3000 + 1200 + (5 << 2) = 4220`` and
the prediction is ``4220 >> 3 = 527``.

After reset every delta and offset is 0 and ``LOG2_DENOM`` is 0, so ``w = 1`` and the engines compute the plain
bi-prediction average ``(s0 + s1 + 1) >> 1``.

The largest cost is ``256 x 1023 = 261,888``, so costs are 18 bits wide and the all-ones value 262,143 is free
to mean "no best yet".


Statistics
==========

The statistics unit takes one beat of eight luma samples per cycle over ``pic_``, in raster order, with
``PIC_W`` beats per line (``8 x PIC_W`` samples) and ``PIC_H`` lines. It splits the picture into a grid of 30
region columns by 17 region rows and accumulates, for every region, the sum ``S`` (26 bits) and the sum of squares
``Q`` (36 bits) of its samples. It also counts a 32-bin histogram of the picture with ``bin = sample >> 5`` and
25-bit counts.

Regions
-------

The beat in beat column ``bx`` of line ``y`` belongs to region column ``min(bx div REG_W, 29)`` and region row
``min(y div REG_H, 16)``. Software programs ``REG_W = ceil(PIC_W / 30)`` and ``REG_H = ceil(PIC_H / 17)``, and
must keep ``30 x REG_W >= PIC_W`` and ``17 x REG_H >= PIC_H``. The ``min()`` then never clips, and no region is
larger than ``REG_W`` beats by ``REG_H`` lines. Since ``REG_W`` can be up to 32 and ``REG_H`` up to 255, every
picture up to 7680 x 4320 fits. Column ``c`` spans the beats ``c x REG_W`` up to ``(c + 1) x REG_W - 1`` that lie
inside the line, and the last column and row take whatever remains.

A region never holds more than 256 x 255 samples, so ``S`` stays below ``256 x 255 x 1023 = 66,781,440 < 2^26``
and ``Q`` below ``68,317,413,120 < 2^36``. A picture of 7680 x 4320 has 33,177,600 samples, which fits the
25-bit histogram count.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 44

   * - Picture
     - ``PIC_W``
     - ``PIC_H``
     - ``REG_W``
     - ``REG_H``
     - Regions
   * - 1920 x 1080
     - 240
     - 1080
     - 8
     - 64
     - 64 x 64 samples, the last row 64 x 56
   * - 7680 x 4320
     - 960
     - 4320
     - 32
     - 255
     - 256 x 255 samples, the last row 256 x 240
   * - 1280 x 720
     - 160
     - 720
     - 6
     - 43
     - 48 x 43 samples, column 26 is 32 samples wide, columns 27 to 29 are empty, the last row is 32 lines
   * - 480 x 272
     - 60
     - 272
     - 2
     - 16
     - 16 x 16 samples everywhere

The 1280 x 720 line shows that a rounded-up region size can leave the last columns, or rows, of the grid empty.
The picture writes no word for an empty region, so that word keeps old data, and the solver skips such regions.
In general the number of samples of region ``k = row x 30 + col`` is ``n_k = 8 x w_col x h_row`` with::

   w_col = min(REG_W, max(0, PIC_W - col x REG_W))     for col < 29,   w_29 = max(0, PIC_W - 29 x REG_W)
   h_row = min(REG_H, max(0, PIC_H - row x REG_H))     for row < 16,   h_16 = max(0, PIC_H - 16 x REG_H)

``REG_W`` must be at least 2. Region columns alternate between the two region macros of a slot (region ``k`` in
macro ``k mod 2``), and one region column of at least two beats leaves each macro at most one read-modify-write
every four cycles, so the unit keeps up with one beat per cycle. With ``REG_W = 1`` it could not.

Memory layout and update
------------------------

Slot ``s`` (0 to 3) holds one picture in statistics macros ``3s``, ``3s + 1`` and ``3s + 2``:

* region ``k`` is in macro ``3s + (k mod 2)`` at address ``k div 2``, as the word ``{2'b00, Q[35:0], S[25:0]}``,
* histogram bin ``b`` is in macro ``3s + 2`` at address ``b`` (0 to 31), count in bits 24:0,
* addresses 32 to 255 of macro ``3s + 2`` are scratch for the solver.

The first line of each region row overwrites the region words of that row, and later lines read, add and write
back. The histogram is written after the picture's last beat. ``STATUS.stats_busy`` is 1 from the first beat of a
picture until its histogram is written, and ``STATUS.picture_done`` is then set. A beat with ``pic_sof`` starts a
new picture in the slot named by ``STATS_SLOT`` at that moment, and abandons any unfinished picture.

Software reads any statistics word through ``STATS_ADDR``, ``STATS_LO`` and ``STATS_HI``. When the unit's own
writes and a solver or register read want the same macro in one cycle, the write goes first.


Weight solver
=============

A write to ``SOLVE`` with a slot mask ``M`` starts the solver. The current picture is slot ``C = STATS_SLOT``.
For every slot ``s`` in ``M`` other than ``C`` the solver derives the weight and offset of reference ``s`` from
the regions of slots ``C`` and ``s``, and writes them into weight-table entry ``s``. A bit for ``C`` in the mask
is ignored. ``STATUS.solver_busy`` is 1 while it runs. All arithmetic is exact integer arithmetic, and the
reference model implements the same steps.

1. **Outlier filter.** For each region the ratio key is
   ``key_k = min(255, floor(64 x Sc_k / Sr_k))``, an unsigned Q2.6 value (255 when ``Sr_k = 0``). The region is
   kept if ``n_k > 0`` and ``RATIO_LO <= key_k <= RATIO_HI``. At reset the limits are 0.75 and 1.33.
2. **Moments.** Over the kept regions, ``N = sum n_k``, ``M1c = sum Sc_k``, ``M2c = sum Qc_k``,
   ``M1r = sum Sr_k`` and ``M2r = sum Qr_k``.
3. **Empty set.** If ``N = 0`` the entry stays as it is, ``STATUS.solve_error`` is set and the slot counts as
   not solved.
4. **Means and variances.** ``mc = floor(M1c x 2^8 / N)`` and ``mr`` likewise (Q10.8),
   ``ec = floor(M2c x 2^16 / N)`` and ``er`` likewise (Q20.16), ``vc = max(0, ec - mc^2)`` and
   ``vr = max(0, er - mr^2)`` (Q20.16).
5. **Ratio of deviations.** ``q = 2^16`` if ``vr = 0``, otherwise ``q = min(2^20 - 1, floor(vc x 2^16 / vr))``,
   the variance ratio in Q4.16. Then ``r = floor(sqrt(q x 2^16))``, the ratio of standard deviations in units of
   ``2^-16`` (always below 4).
6. **Largest denominator.** ``Dmax_s`` is the largest ``d`` in 0 to 7 with
   ``-128 <= ((r x 2^d + 2^15) >> 16) - 2^d <= 127``. It always exists, because ``d = 0`` gives a delta between
   -1 and 3.
7. **Common denominator.** After all slots, ``D`` is the smallest ``Dmax_s`` of the solved slots, and
   ``LOG2_DENOM`` is set to ``D``. Each ``Dmax_s`` is also written into ``DMAX``.
8. **Weight.** For each solved slot, ``w = (r x 2^D + 2^15) >> 16`` and ``delta = w - 2^D``.
9. **Offset.** ``onum = mc x 2^D - w x mr`` (signed) and
   ``offset = clip(-128, 127, (onum + 2^(D+9)) >> (D+10))`` with an arithmetic shift, which rounds half up. The
   extra factor ``2^2`` in the shift turns the 10-bit offset into the 8-bit units of the standard.

If no slot is solved, ``LOG2_DENOM`` and the whole table keep their values. Entries outside the mask are not
written either, although ``LOG2_DENOM`` may change under them, so software should solve every reference it uses
in one ``SOLVE``.

As an example, suppose the kept regions of the reference have mean 500 and variance 10,000, and the current
picture is a fade to ``0.8 x ref + 20`` (mean 420, variance 6,400). Then ``mr = 128,000``, ``mc = 107,520``,
``vr = 10,000 x 2^16`` and ``vc = 6,400 x 2^16``, so ``q = 41,943`` and ``r = 52,428`` (0.8). ``d = 7`` gives
``w = 102`` and a delta of -26, so ``Dmax = 7``. With ``D = 7`` the offset numerator is
``107,520 x 128 - 102 x 128,000 = 706,560`` and the offset is ``(706,560 + 2^16) >> 17 = 5``, that is 20 in 10-bit
units, as expected.

Outlier filter
--------------

The filter uses the between-limits search of *Memory Search Algorithms for an Iterative Processor*, Chapter III
("Derivation and Discussion of the Search Algorithms", Between Limits Search). The 30 keys of one region row are
held as eight bit planes of 30 bits, and two mask bits per key are updated one plane at a time from the most
significant bit. In the lower-limit pass, a plane where the limit has a 1 fails every key with a 0 that is not
already known to be greater, and a plane where the limit has a 0 marks as greater every key with a 1 that has not
failed. The upper-limit pass is the dual on the keys that survived. After both passes the masks hold exactly the
keys between the limits, limits included, so the result equals a plain comparison. The search takes a few cycles
per region row, and time is plentiful here.

Divider and square root
-----------------------

Division and the square root are iterative fixed point. A restoring divider produces one quotient bit per cycle,
and the square root is the digit-by-digit integer method with one result bit per step. Products are formed by
shift and add. Even a solve over three references is short against a picture of millions of cycles, and the
iterative units keep the solver near its 8,000-cell estimate.

The solver reads the statistics macros through a port of the statistics unit. A picture in progress and the
solver can run at the same time, and the statistics writes win the macro port. Software must leave
``PIC_SIZE``, ``REGION``, ``STATS_SLOT`` and ``RATIO`` alone while ``solver_busy`` is 1.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 18 42

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organisation and instances
   * - statistics
     - ``fakeram_256x64``
     - 12
     - 16.72 x 42
     - three per slot, four slots (current picture and three earlier ones), ``g_slot[s].g_mem[m].u_mem``
   * - L0, L1 window
     - ``fakeram_256x128``
     - 8 + 8
     - 16.72 x 84
     - 12 samples per word in bits 119:0, ``g_l0[b].u_bank`` and ``g_l1[b].u_bank``
   * - CTU double buffer
     - ``fakeram7_64x256``
     - 4 + 4
     - 33.25 x 46.8
     - 16 samples of one CTU row per word, ``g_ctu[m].u_ctu`` with ``m = 4 x buf + i``

Every macro sits behind a wrapper (``wpe_sram_256x64``, ``wpe_sram_256x128``, ``wpe_sram_64x256``) with the
instance ``u_ram`` inside. All signal pins of each macro are on its left edge on M4, and its obstructions cover
M1 to M4 only.

The kit ships typical-only Liberty for these macros, so every SRAM timing figure here is an estimate. The read is
218 ps in that Liberty, and we derate it by 10 %, so only the bank output register follows the macro in the
read cycle. The kit's simulation models give unknown read data when ``ce`` is low, so the logic uses read data
only in the cycle after a real read. The kit has no behavioural model of ``fakeram7_64x256``, so we keep our own
with the LEF's pin names for simulation.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 673.4 ps (1.485 GHz)
     - 10 ns
     - 20 ps
     - 8 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

``clk`` is ten times the 148.5 MHz video reference. ``clk`` and ``hclk`` are asynchronous. Only the AHB slave
and its half of the register crossing run on ``hclk``. Register accesses cross with a four-phase request and
acknowledge through two-flop synchronisers (``wpe_sync2``), with the address, data and write flag held stable in
``hclk`` flops until the acknowledge returns. Every crossing and every asynchronous input is bounded by a maximum
delay of one core period, 673.4 ps. Setup is timed at SS, 0.63 V, 100 C with OCV, and hold at SS and FF.

The modes are ``func`` and ``shift``. In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are
1, both clocks run at 100 MHz, the clock gates are held open through their test input, and the reset
synchronisers pass the raw reset through. Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind the wrapper
``wpe_clock_gate`` with ``scan_en`` on the test input. They gate wide register groups that load rarely or in
bursts.


Resets
======

Each reset input, ``rst_n`` for the core and ``hresetn`` for the AHB side, passes through its own synchroniser
(``wpe_reset_sync``). The synchroniser is two flops without asynchronous reset that sample the raw input, so both
the assertion and the release of the reset are synchronous to the domain's clock. In ``shift`` mode its output
is the raw input. Every other flop has a synchronous reset or none, because ASAP7's scan flops have no
asynchronous reset.

We synchronise the assertion as well as the release on purpose (finding S4 of the *Design review*). An
asynchronously asserted reset that feeds the D logic of synchronous-reset flops arrives at an arbitrary point of the
clock cycle. Some flops of a register see it at the next edge and others do not, and a flop can go metastable. In
the worst case the ``hclk`` side of the crossing raises its request while its address and data flops are only partly
cleared, and the core performs a wrong write that survives because only ``hclk`` was reset. In the same way
``rst_n`` could make ``cand_ready`` or ``res_valid`` metastable at a running neighbour. RTL simulation clears every
flop on the same edge and the maximum delay constraint does not time the assertion against the clock, so neither
would show the fault. With both edges synchronised the reset reaches the logic as an ordinary synchronous signal
that static timing covers. The cost is two clock cycles of delay at each edge of the reset. For the same reason the
held address and data flops of the crossing have no reset at all, so a reset of the sending side cannot change what
the receiving side samples.

A reset of one domain alone does the following.

* **Core reset alone.** Dispatch, the engines, the contexts, the result queue, the statistics picture in
  progress, the solver and every core register return to their reset state, so pairs and results in flight are
  lost. The SRAM contents are kept. The AHB slave keeps running. ``ID`` and ``HSTAT`` answer as usual,
  ``HSTAT.core_in_reset`` reads 1, and accesses to core registers end with an ERROR response.
* **AHB reset alone.** Only the AHB slave and the ``hclk`` half of the crossing return to reset. The core goes on
  evaluating, taking pictures and running the solver, and keeps its register values. A register write in the
  middle of crossing when the reset hits lands exactly once or not at all.

After its own reset each side of the crossing waits for the other side's handshake signal to be low before it
counts a new edge. A request or acknowledge left high from before the reset is therefore never taken as a new
one, and a write can be neither repeated nor merged with another.

Minimum reset lengths
---------------------

Both clocks must run during reset. ``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 4 ``hclk``
cycles. Three ``clk`` cycles pass the synchroniser and apply the reset, and the ``hclk`` side needs about three
``hclk`` cycles to see the core reset through its synchroniser and to end an access in flight. ``hresetn`` must
stay low for at least 4 ``hclk`` cycles and at least 16 ``clk`` cycles, so that the ``hclk`` side is reset and
the core side has seen the request fall and lowered its acknowledge before the ``hclk`` side leaves reset.

No port accepts a transfer while the logic behind it is in reset. The exact edges at the ports, and what an access
in the first cycle after a reset sees, are in the interface specification.


Scan
====

The design has 16 scan chains. Chains never mix clock domains. The ``hclk`` flops, a few hundred, form one chain,
and the ``clk`` flops form the other fifteen, balanced in length. The flow swaps every flop for its scan version
after the floorplan and stitches the chains by location after the first global placement, so the RTL leaves
``scan_in`` unread and ties ``scan_out`` to 0. In the layout each ``scan_out`` bit is driven through an AND gate
with ``scan_mode``, so the scan outputs stay at 0 in ``func`` mode. Shift runs at 100 MHz with ``scan_en`` and
``scan_mode`` at 1, which opens every clock gate and bypasses both reset synchronisers.


Sizing
======

The plan estimates the standard cells at four engines as below. The first synthesis counts them, and ``ENGINES``
is then set within 2 to 5 to come nearest 85,000 instances. Each engine with its share of the crossbar is about
11,000 cells. Five engines are allowed only if the pipeline keeps its 44 cycles, since they leave no stage spare.
The sign-off command fits about 110,000 synthesized cells in one ASAP7 level, so the flat design must stay under
that.

.. list-table:: Cell count by unit at four engines (estimates until the first synthesis fills the last column)
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Cells, plan estimate
     - Cells, first synthesis
   * - engines
     - 22,000
     - not yet run
   * - xbar (grant, bank registers, crossbar, aligners)
     - 26,000
     - not yet run
   * - stats
     - 8,000
     - not yet run
   * - solver
     - 8,000
     - not yet run
   * - winbuf write path and CTU read path
     - 7,000
     - not yet run
   * - dispatch
     - 3,000
     - not yet run
   * - ahb and register file
     - 4,000
     - not yet run
   * - total before scan, clock tree and repair
     - about 78,000
     - not yet run


Floorplan
=========

Core size
---------

The 36 macros take ``16 x 16.72 x 84 + 12 x 16.72 x 42 + 8 x 33.25 x 46.8 = 43,347 um2``. At 85,000 instances of
about 0.14 um2 on average the standard cells and taps take roughly 11,700 um2 (an estimate until synthesis), so
cells and macros together take about 55,000 um2. At the starting utilisation of 55 %, counting cells, taps and
macros, the core is ``55,000 / 0.55 = 100,000 um2``. The outline is a rectangle 1.5 times as wide as it is tall,
so the core is ``sqrt(1.5 x 100,000) = 387`` um by 258 um, about 390 x 260 um.

Macro placement
---------------

The floorplan follows the data flow from the motion estimator in the west and the DMA in the south. From west to
east:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Block
     - Width (um)
     - Contents and derivation
   * - west strip
     - 20
     - ``cand_`` and ``res_`` port registers, skid buffers, dispatch and result select
   * - CTU block
     - 80.5
     - 8 CTU macros in two columns of four, mirrored to face one 14 um pin channel:
       ``2 x 33.25 + 14``. Height ``4 x 46.8 + 3 x 2 = 193`` um
   * - window rows
     - 196
     - L0 row above and L1 row below a central channel of about 70 um. Each row is four mirrored pairs around
       14 um pin channels, pairs 2 um apart: ``4 x (2 x 16.72 + 14) + 3 x 2 = 195.8``. Height
       ``84 + 70 + 84 = 238`` um
   * - stats block
     - 78.2
     - 12 statistics macros in three columns of four with two 14 um pin channels: ``3 x 16.72 + 2 x 14``.
       Height ``4 x 42 + 3 x 2 = 174`` um, in the south-east below the keep-out
   * - total
     - 375
     - of a core about 387 um wide, leaving about 12 um for gaps between the blocks

The central channel holds the grant, the crossbar, the aligners and the engines, each engine between the pin
channels it reads most. The bank output registers sit in the pin channels next to their macros. The crossbar
stages are placed so that no stage crosses more than half a row. The first stage selects within the banks 0 to 3
or 4 to 7 of a list, and the second picks between the halves. The statistics and solver logic sit beside the
statistics macros above the ``pic_`` pins. The AHB slave and the register file sit above the statistics block
under the north edge, with the ``ahb_`` pins.

A window pin channel carries the nets of its two banks, ``2 x (128 + 128 + 8 + 3) = 534``. At 14 um it has 388
vertical tracks on M3, 291 on M5 and 218 on M7, about 850 usable after pin access. The CTU channel serves eight
macros of 521 signal pins each, so most of its nets leave across the macros on M5 to M7. The first floorplan run
must confirm that channel.

Macros are never rotated by 90 degrees, since their M4 pins and power straps would then run across the layer's
preferred direction. They are only mirrored about the vertical axis to face their pin channel.

Keep-out, pins and layers
-------------------------

A 25 x 25 um keep-out at the north-east corner of the core is reserved for the die's thermal and process monitor.
It gets a placement blockage and routing blockages on M1 to M4. No macro, macro pin channel or pin lies within
10 um of it.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Pins
     - Count
   * - west
     - ``cand_``, ``res_``
     - 132
   * - south
     - ``pic_``, ``win_``, with ``clk`` and ``rst_n`` at the centre
     - 228
   * - north
     - ``ahb_`` with ``hclk`` and ``hresetn`` east of the centre, ``scan_`` west of the centre, all clear of the
       keep-out
     - 129
   * - east
     - none
     - 0

Signals route on M1 to M7. M8 and M9 carry power only and are fed from above. Since the macro obstructions stop
at M4, M5 to M7 route over the macros.

Spare cells are placed as islands from the first layout, one next to the engines' drop compares and threshold
registers, one next to the central grant, and a few across the rest. Spare flops hang on existing clock-gate
leaves and scan chains, so both ECOs fit within 300 changed instances without touching the clock tree.


Power grid
==========

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps over the core, a macro grid that joins the
macros' M4 power straps from M5 and M6, and M7, M8 and M9 straps, with M8 and M9 fed from above. The static IR
drop must stay within 3 % of the supply on each rail. The design is a single level, so the whole 3 % belongs to
it.

For the analysis each ``fakeram_256x128`` draws 4 mW and every other macro 2.5 mW. The 36 macros then draw
``16 x 4 + 20 x 2.5 = 114`` mW, about 163 mA at 0.7 V. The densest macro load is the statistics block, 30 mW
over 78 x 174 um (about 2.2 uW/um2), ahead of a window row with 32 mW over 196 x 84 um (about 1.9 uW/um2), so
that block sets the pitch of the macro grid. Cell power comes from the activity of the sustained workload run.
The strap widths and pitches are set in the power-grid script and held to the limit by the sign-off IR
analysis.


Clock tree
==========

The ``clk`` tree is built from the pin at the south centre, first over the registers and clock-gate leaves, with
a bounded skew. The SRAM clock pins are then hung on that tree. Port budgets count from the mean clock arrival at
the registers, so the tree's latency does not eat them, but every register on a port path must lie within about
30 ps of that mean. The port registers of each link are therefore balanced to the mean, and our own script
reports their spread. The ``hclk`` tree is small, from the north edge east of the centre, and serves only the AHB
slave and its half of the crossing.


ECOs
====

Two functional ECOs follow netlist freeze, each within 300 changed instances, with macros, pins, power grid and
clock tree frozen.

* **Cost margin.** ``T`` is loaded with ``min(262,143, best + 16 x margin)`` from an 8-bit margin register, so
  pairs within the margin of the best survive for the mode decision. The saturation matters, because without it a
  first-of-block best of 262,143 would wrap and every pair would be dropped after position 0.
* **Rotating priority.** The grant order rotates every block instead of staying fixed by engine index. Only the
  order inside ``wpe_grant`` changes. The best pair and its cost do not change, because ties are settled by
  acceptance order. Only timing and, within its range, the completed count can differ.
