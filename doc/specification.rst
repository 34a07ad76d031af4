=======================
WPE block specification
=======================

The WPE block does two jobs for the motion estimator of our HEVC Main 10 encoder. It measures the luma
statistics of every picture and derives from them the explicit weighted-prediction parameters of each reference
picture. It also refines bi-prediction. For candidate vector pairs on a 16x16 block it computes the SAD of the
weighted bi-prediction against the current block and returns the best pair of each block.

The block is one flat ASAP7 level, ``wpe``, with a core clock ``clk`` of 1.485 GHz (673.4 ps) and an AHB-Lite
clock ``hclk`` of 400 MHz. At four evaluation engines it holds 36 SRAM macros and about 79,000 synthesized cells.
Ports, link fields, registers and the outcome of every collision seen at the ports are given in the *WPE
interface specification*. This document describes how the block works inside.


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
     - ``cand_`` port register and ``cand_ready`` flop, candidate acceptance, engine choice, the two block
       contexts with their best-pair selects, result queue whose head is the ``res_`` port register
   * - engine
     - ``g_engine[e].u_engine``
     - next-pair register, address generator, eight two-term weight multipliers, rounding and clip, SAD tree,
       running cost, drop compare
   * - xbar
     - ``u_xbar``
     - central grant, bank address select, two crossbar stages, one aligner per window read port
   * - winbuf
     - ``u_winbuf``
     - ``win_`` port registers, write decode, CTU half-word assembly, macro pin registers, 16 window banks,
       8 CTU macros, one bank output register per macro
   * - stats
     - ``u_stats``
     - ``pic_`` two-entry input buffer, 8 squarers, adder trees, column accumulator, region read-modify-write,
       32-bin histogram, 12 statistics macros and their port arbitration
   * - solver
     - ``u_solver``
     - region outlier filter, moment sums, iterative divider, multiplier and square root
   * - ahb
     - ``u_ahb``
     - AHB-Lite slave and the register crossing (``u_ahb.u_crossing``, both halves)
   * - regs
     - ``u_regs``
     - core register file, weight table, statistics read-back

The two reset synchronisers sit in the top level. ``ENGINES`` is the sizing parameter of the top, 4 as built and
legal from 2 to 5. Each engine owns two window read ports (its L0 run and its L1 run) and one CTU read, so the
crossbar serves ``2 x ENGINES`` window ports.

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
     - handshake, candidate into the port register (the engine was chosen in cycle -1)
   * - 1
     - dispatch: context update, order in the round, weight select, start columns (``x div 12``,
       ``x mod 12``), into the engine's next-pair register
   * - 2
     - pair start, request registers load position 0
   * - 3
     - grant and bank address select, address and enables registered at the macro pins
   * - 4
     - macro read at the end of the cycle
   * - 5
     - read data into the bank output register next to the macro
   * - 6
     - first crossbar stage, select within each half of the bank row
   * - 7
     - second crossbar stage, which joins the halves, and the aligner, 8 samples per list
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
     - result pushed into the result queue, ``res_valid`` high from cycle 45

In general position ``p`` is granted in cycle ``g_p``, which is ``3 + p`` without refusals. It is accumulated
in ``g_p + 8`` and compared with the threshold in ``g_p + 9``.

Latency
-------

We count latency as the testbench measures it, from the cycle of a candidate's handshake to the first cycle in
which ``res_valid`` is 1 with its round's result. A lone candidate accepted in cycle 0 that completes sees its
result in cycle 45. In a round of ``ENGINES`` candidates transferred on consecutive cycles the last candidate comes
``ENGINES - 1`` cycles after the first, so the first candidate waits ``44 + ENGINES`` cycles. At four engines that
is 48, which is exactly the requirement's bound, and the workload run measures 48. Five engines would give 49. No
stage can be added on the path from candidate to result without missing the bound.

The bound covers every candidate of a round of up to ``ENGINES`` candidates transferred on consecutive cycles whose
reads, and those of every pair still running when its first candidate is accepted, meet no refusal, with
``res_ready`` high. If both contexts push a result in the same cycle, the round that started first leaves first.
The younger round started at least two cycles after the older one, so it still meets the bound one cycle later. A
round sent with gaps between its candidates is outside the bound. Its result still comes 45 cycles after its last
candidate, so its first candidate can see more than 48.

Throughput
----------

An engine holds a pair for 32 cycles of grants. With the acceptance rule below, the next round starts on each
engine exactly as that engine's previous pair issues its last position. At four engines, round A is accepted in
cycles 0 to 3 and issues its last positions in cycles 34 to 37. Round B, of the other context, waits at the port
and is accepted in cycles 32 to 35, and it issues its first positions in cycles 35 to 38. The engines therefore
stay busy and the block completes ``ENGINES`` pairs every 32 cycles. The workload run measures 4.000 pairs per
32 cycles.

A context gets its result 48 cycles after its round started, and its next round waits for that result. One
block alone therefore cannot keep the engines busy, which is why the block has two contexts and the motion
estimator alternates two blocks.

The figure holds for rounds of ``ENGINES`` candidates on alternating contexts. A smaller round leaves engines
idle while its context waits for the result, so rounds of one, two and three candidates on two contexts give
about 1.42, 2.78 and 3.10 pairs per 32 cycles (*Design review*, D2).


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

DMA writes
----------

A ``win_`` beat is registered at the pins and then decoded into a registered macro write, so that the grant and the
macro pin registers see only flops and not the port registers at the south edge. For a beat accepted in cycle
``t``, engine reads of the target macro are refused in ``t + 2``, the write is registered at the macro pins at the
end of ``t + 2``, and the macro is written at the end of ``t + 3``. An ``h = 0`` CTU beat writes nothing and
refuses no read. A read granted in ``t + 1`` or earlier sees the old word and a read granted in ``t + 3`` or later
the new one. The write path never stalls, so ``win_ready`` stays 1 except in reset and a fill runs at one beat per
cycle.

The CTU macros have no write mask, so the write path keeps the ``h = 0`` half of a CTU word and writes the whole
256-bit word when its ``h = 1`` beat arrives, with the held half below it. The RTL does not check that the two
beats belong together. An ``h = 1`` beat uses the last ``h = 0`` half taken for either CTU buffer, and window
beats in between leave that half alone.


Read grant
==========

All reads are granted in one central block (``wpe_grant``). In a cycle where an engine has a position to issue it
requests up to two L0 words, up to two L1 words and, on even positions, one CTU word. The requests come straight
from the engine's request registers. The second word of a list is requested only when the offset is above 4. The
grant then applies these rules:

* Engines are considered in a priority order. In the base and margin revisions it is the index order, 0 first.
  In B0 it rotates by one engine at every block, as given under ECOs.
* Engine ``e`` is granted only if every one of its reads targets a macro that has no DMA write in this cycle and
  that no granted engine ahead of it in the order claims at a different address.
* Reads of the same macro at the same address are one read, and the crossbar fans the word out. This holds for
  window banks and CTU macros alike.
* Grants are all or nothing. A refused engine claims no macro, repeats the same position in the next cycle, and a
  bubble flows down its pipeline.
* A DMA write to a macro wins over every engine read of that macro in that cycle. The refused engine repeats the
  read after the write and sees the new data.

Because the priority order is applied in this one place and not in each bank multiplexer, the rotating-priority
ECO only has to change the order. The grant is combinational and reaches the engine in the grant cycle.

A real conflict needs two engines on one bank at different addresses. With the skew above that means the same
window column on rows four apart (``2 x 4 = 8`` banks), or the same bank reached from different columns. The
engine ahead in the order goes first and the other one waits a cycle.

The granted addresses and enables are registered at the macro pins at the end of the grant cycle, in flops of the
buffer unit beside the macros. A granted read and a DMA write never target one macro in one cycle, so the pin
register simply ORs the write address with the granted read addresses. The macro is read at the end of the next
cycle, and its word is in the bank output register one cycle later. The first crossbar stage then selects, for
each read port, within each half of the bank row (banks 0 to 3 or 4 to 7), and the second joins the two halves
and aligns. The engine gets eight 10-bit samples per list five cycles after the grant, and on even positions the
16 samples of the block row. The CTU word needs no alignment and is held one stage to keep the same latency.


Rounds and block contexts
=========================

Rounds
------

The motion estimator sends candidates in rounds. A round holds 1 to ``ENGINES`` candidates of one block context,
sent one after another on ``cand_`` with no candidate of another round between them. Contexts may therefore
interleave only between rounds. The round's first candidate carries the round size, and its last candidate is
flagged. The link fields and the rules the testbench checks on them are in the interface specification. The
dispatch also asserts that the last flag of every round comes with its round size.

Acceptance
----------

Let ``rem_e`` be the number of positions engine ``e`` still has to be granted, zero when it is idle. A candidate
accepted in cycle ``t`` has its position 0 granted in ``t + 3`` at the earliest, so engine ``e`` can take it
without a bubble if ``rem_e <= 3`` in cycle ``t``. We call an unreserved engine with ``rem_e <= 3 + k`` in cycle
``t`` *free within k cycles*. An engine is *reserved* from the acceptance of a candidate given to it until that
candidate starts on the engine. From its start until its position 0 is granted the engine counts 32 positions to
go, so it stays unavailable to a new round until position 0 is granted.

``cand_ready`` comes from a flop, so dispatch decides in cycle ``t - 1`` whether a candidate can be taken in
cycle ``t``. It predicts each ``rem_e`` for cycle ``t`` as one less than its current value, which assumes a grant
in ``t - 1``, so a refusal or a drop is seen one cycle late. The engine for that candidate is chosen at the same
time: the unreserved engine with the fewest predicted positions left, the lowest index winning a tie. The ready
flop is set as follows:

* In the cycle of a handshake, ``cand_ready`` stays 1 if that candidate is not the last of its round and another
  unreserved engine exists. After a round's last candidate it is 0 for one cycle, so the next round starts two
  cycles after it at the earliest.
* Inside a round, while the next candidate has not come yet, ``cand_ready`` is 1 if any unreserved engine
  exists.
* Between rounds, with a first candidate waiting at the port, ``cand_ready`` is 1 when its round of ``n``
  candidates fits: for every ``k = 0 .. n-1`` at least ``k + 1`` engines are free within ``k`` cycles. In addition
  the previous result of its context must have entered the result queue or be entering it in that cycle, and fewer
  than four rounds may have results that have not yet left on ``res_``, counted at the start of that cycle, so a
  result that leaves in it still counts.
* Between rounds with nothing offered, ``cand_ready`` is 1 only if a round of ``ENGINES`` candidates would fit,
  both contexts have no round outstanding, counting a result that enters the result queue in that cycle as no
  longer outstanding, and the result count allows one more. A first candidate that arrives while ``cand_ready`` is
  0 is judged by its own round size and context in the next decision, so it is taken in its second cycle at the
  port at the earliest.

Later candidates of a round therefore take any unreserved engine and never wait, in particular never behind the
other context. The first candidate's check lets candidate ``k`` of a back-to-back round start on an engine that
is still finishing, as long as the engine is done by the time that candidate arrives. The engine holds the
candidate in its next-pair register until its current pair has issued its last position. The context rule keeps
two rounds of one context from merging. Without it a new block could reset the context's best while the previous
block's pairs are still running. Requiring rounds to be contiguous keeps the link from deadlocking, because a round
that has reserved engines can never sit behind a candidate of the other context that is waiting for them. The
three rules answer findings S1, S2 and S3 of the *Design review*.

Block contexts
--------------

Each of the two contexts holds:

* the best pair: cost, ``x0``, ``y0``, ``x1``, ``y1``, ``ref0``, ``ref1``, its order in its round and a flag that
  it comes from the current round,
* the threshold register ``T``,
* the vectors of the current round's candidates by order,
* the completed count of the current round, a flag that a round is active, a flag that its last candidate has
  been dispatched, and the tag of that candidate.

A round flagged ``first_block`` resets the best cost to 262,143 (all ones, meaning no best yet) when its first
candidate is dispatched. The best pair of a context is therefore its best since its last ``first_block`` round,
and it may come from an earlier round of the same block.

Each candidate carries its order in the round (0 to ``ENGINES - 1``) through the engine. The best-pair select
compares, in one cycle, the final costs of all pairs of the context that finish in that cycle with the context's
best. It ranks them by cost and then by order, and a best from an earlier round wins every tie, since it was
accepted before any pair of the current round. Equal costs therefore go to the candidate accepted first, whatever
order the pairs finish in and whichever engine ran them. This also keeps the result independent of the arbitration
scheme.

Each engine reports the contexts of the pairs it holds, in its next-pair register or still live in its pipeline.
A round's result is pushed into the result queue (four entries) in the first cycle in which the round's last
candidate has been dispatched and no engine holds a pair of the context. A round whose pairs were all dropped still
produces a result, with a completed count of 0. If both contexts push in one cycle, the round that started first
goes first.

Early drop and the threshold register
-------------------------------------

Every context has a threshold register ``T`` between its best cost and the drop compares. In the base design
``T`` is loaded from the best cost every cycle. From the margin revision on it is loaded every cycle with the best
plus the cost margin, as given under ECOs. The running cost ``C_p`` after position ``p`` is compared with
``T`` in the cycle after it is accumulated, and a pair with ``C_p > T`` is dropped. It issues no more reads,
accumulates nothing more and releases its engine. Data of the dropped pair still in the pipeline is discarded by a
pair tag. The exact timing, for a pair whose position ``p`` is granted in cycle ``g_p``, is:

* ``C_p`` is in the cost register at the end of cycle ``g_p + 8``.
* In cycle ``g_p + 9`` it is compared with ``T`` as ``T`` stands in that cycle. On ``C_p > T`` the pair is dropped,
  positions granted to it after ``p`` are discarded, and the engine is free again (``rem = 0``) from cycle
  ``g_p + 10``. A pair waiting in the next-pair register starts in ``g_p + 9`` instead, so its position 0 can be
  granted in ``g_p + 10``.
* The compare is made for every position including 31, so a pair whose final cost is over ``T`` is dropped, not
  completed.
* A pair that survives position 31 finishes. The select runs in cycle ``g_31 + 9`` (43 without refusals) and
  updates the context's best at its end. ``T`` takes the new best (plus the margin) at the end of ``g_31 + 10``,
  so drop compares see it from ``g_31 + 11``.
* The round's result is loaded into the result queue at the end of the cycle after the round's last pair
  finished or was dropped.

The best only falls during a block, so ``T`` can be higher than the current best for a few cycles but never
lower. A late ``T`` can only keep a pair alive a little longer, never drop one wrongly. The cost-margin ECO
changes only what loads ``T``, and leaves the compare loop alone.

Completed count
---------------

The completed count of a result is the number of pairs of that round that were not dropped. Because ``T`` runs a
few cycles behind the best, the exact count depends on timing. Every pair whose final cost is at most the
context's best after the round always completes, and every pair whose final cost is above the best before the
round is always dropped. A pair between the two may go either way. From the margin revision on both limits are
raised by ``16 x MARGIN`` and held at 262,143, with the margin in force during the round. The reference model gives
the exact count for the timing above and also this minimum and maximum, and the testbench checks the range.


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

Dispatch reads the weight table in cycle 1, so each candidate uses the table as it stands when it is
dispatched. The largest cost is ``256 x 1023 = 261,888``, so costs are 18 bits wide and the all-ones value
262,143 is free to mean "no best yet".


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
``min(y div REG_H, 16)``, so the last column and the last row take whatever remains of the picture. Software
derives the region size from the picture size with this rule::

   REG_W = ceil(PIC_W / 30)    if 29 x ceil(PIC_W / 30) < PIC_W,   else floor(PIC_W / 30)
   REG_H = ceil(PIC_H / 17)    if 16 x ceil(PIC_H / 17) < PIC_H,   else floor(PIC_H / 17)

The result must give ``REG_W >= 2`` and ``REG_H >= 1``, which holds for ``PIC_W >= 59`` beats (472 samples) and
``PIC_H >= 17`` lines. The rule takes the rounded-up size wherever that still leaves something for the last
column or row, and the rounded-down size otherwise, so every region holds samples. Rounding up alone would not
do. For 1280 x 720 (``PIC_W = 160``) it gives ``REG_W = 6``, and ``29 x 6 = 174`` beats would leave columns 27 to
29 empty. The rule gives 5, and the last column gets 15 beats.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 44

   * - Picture
     - ``PIC_W``
     - ``PIC_H``
     - ``REG_W``
     - ``REG_H``
     - Regions (samples x lines)
   * - 480 x 272
     - 60
     - 272
     - 2
     - 16
     - 16 x 16 everywhere
   * - 1280 x 720
     - 160
     - 720
     - 5
     - 43
     - 40 x 43, the last column 120 samples wide, the last row 32 lines
   * - 1920 x 1080
     - 240
     - 1080
     - 8
     - 64
     - 64 x 64, the last row 56 lines
   * - 7680 x 4320
     - 960
     - 4320
     - 32
     - 255
     - 256 x 255, the last row 240 lines

No region is larger than 256 samples by 255 lines. Where the rule rounds up, the last column is between 1 and
``REG_W`` beats wide, and ``REG_W = ceil(PIC_W / 30)`` is at most 32 for ``PIC_W <= 960``. Where it rounds down,
``PIC_W <= 29 x (REG_W + 1)``, so the last column is at most 29 beats wide. In the same way the last row is at most
``REG_H`` lines or at most 16 lines, and ``REG_H`` is at most 255 for ``PIC_H <= 4320``. A region therefore holds
at most 65,280 samples, below 65,536, so ``S`` stays below ``65,280 x 1023 = 66,781,440 < 2^26`` and ``Q`` at or
below ``65,280 x 1023^2 = 68,317,413,120 < 2^36``. The column accumulator, which sums one region's beats of one
line in 18 and 28 bits, also relies on the 32-beat limit. A picture of 7680 x 4320 has 33,177,600 samples, which
fits the 25-bit histogram count.

A picture programmed otherwise, so that a region gets no samples, is outside the specification. The picture writes
no word for such a region, and the solver would read the stale word as if the region had samples. With the rule,
region ``k = row x 30 + col`` holds ``n_k = 8 x w_col x h_row`` samples, with ``w_col = REG_W`` for
``col < 29``, ``w_29 = PIC_W - 29 x REG_W``, ``h_row = REG_H`` for ``row < 16`` and
``h_16 = PIC_H - 16 x REG_H``.

``REG_W`` must be at least 2. Region columns alternate between the two region macros of a slot (region ``k`` in
macro ``k mod 2``), and a region column of at least two beats leaves each macro at most one read-modify-write
every four cycles, so the unit keeps up with one beat per cycle. A last column of one beat (``PIC_W = 59``, for
example) puts two updates of one macro three beats apart. The unit then delays the write of the earlier one by a
cycle, which costs no beat.

Memory layout and update
------------------------

Slot ``s`` (0 to 3) holds one picture in statistics macros ``3s``, ``3s + 1`` and ``3s + 2``:

* region ``k`` is in macro ``3s + (k mod 2)`` at address ``k div 2``, as the word ``{2'b00, Q[35:0], S[25:0]}``,
* histogram bin ``b`` is in macro ``3s + 2`` at address ``b`` (0 to 31), count in bits 24:0,
* addresses 32 to 255 of macro ``3s + 2`` are not used.

The column accumulator sums the beats of one region column in one line. When the column ends, the region word is
updated. The first line of each region row overwrites the region words of that row, and later lines read, add and
write back. The histogram is written after the picture's last beat, one bin per cycle. A beat with ``pic_sof``
starts a new picture in the slot named by ``STATS_SLOT`` at that moment, and abandons any unfinished picture.
Beats outside a picture are taken and ignored.

The picture's reads and writes own the macro ports. Register read-back and solver reads take cycles in which the
picture reads no macro and writes none of theirs, read-back first.

Picture flow
------------

The ``pic_`` port feeds a two-entry buffer, and a picture flows through the squarers and adder trees without
stalls. ``pic_ready`` drops in two cases only. A new picture's first beat waits until the previous picture's
histogram has been written, which ends about 34 cycles after that picture's last beat. A picture of at most three
beats per line, which the region rule excludes, is taken at one beat every four cycles. ``STATUS.stats_busy`` is
1 from the first beat of a picture until its histogram is written, and ``STATUS.picture_done`` is set about 36
cycles after the last beat.


Weight solver
=============

A write to ``SOLVE`` with a slot mask ``M`` starts the solver. The current picture is slot ``C = STATS_SLOT``.
For every slot ``s`` in ``M`` other than ``C`` the solver derives the weight and offset of reference ``s`` from
the regions of slots ``C`` and ``s``, and writes them into weight-table entry ``s``. A bit for ``C`` in the mask
is ignored. ``STATUS.solver_busy`` is 1 while it runs. All arithmetic is exact integer arithmetic, and the
reference model implements the same steps.

1. **Outlier filter.** For each region the ratio key is
   ``key_k = min(255, floor(64 x Sc_k / Sr_k))``, an unsigned Q2.6 value (255 when ``Sr_k = 0``). The region is
   kept if ``RATIO_LO <= key_k <= RATIO_HI``. At reset the limits are 0.75 and 1.33.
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
   ``LOG2_DENOM`` is set to ``D``.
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

Two passes
----------

The solver keeps no result per slot. It walks the slots 0 to 3 twice. The first pass computes the moments of each
slot of the mask, finds its ``Dmax`` by trying ``d = 7`` downwards, and writes its field of ``DMAX``. At the end of
that pass ``LOG2_DENOM`` is written with ``D`` if any slot was solved, and the solver stops if none was. The second
pass computes the moments of each solved slot again and writes its entry with the common ``D``. Every ``SOLVE``
writes all four fields of ``DMAX``: a solved slot gets its ``Dmax``, and every other slot 0.

A reference slot takes about 55,000 cycles over both passes, most of them in the 30 key divisions of each region
row. ``LOG2_DENOM`` changes at the end of the first pass and the entries during the second, so a candidate
dispatched during a solve can see a mix of old and new values.

The solver copies the mask, ``STATS_SLOT``, ``RATIO``, ``PIC_SIZE`` and ``REGION`` when it starts. It reads the
statistics macros through the read port of the statistics unit, so a picture in progress and the solver can run
at the same time. If that picture writes a slot the solver is reading, the results are undefined.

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
the square root is the digit-by-digit integer method with one result bit per step, and products are formed by a
shift-and-add multiplier. The iterative units keep the solver at about 5,000 cells.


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
218 ps in that Liberty, and we derate the macros by 10 % against 5 % for the cells. The window and CTU macros
therefore get their address and enables from flops at their pins, and their read data goes straight into the
bank output register. The kit's simulation models give unknown read data when ``ce`` is low, so the logic uses
read data only in the cycle after a real read. The kit has no behavioural model of ``fakeram7_64x256``, so we
keep our own with the LEF's pin names for simulation.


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
acknowledge through two-flop synchronisers (``wpe_sync2``). The address, data and write flag are held stable in
``hclk`` flops until the acknowledge returns, and the core copies them into its own flops when it sees the
request. Every crossing and every asynchronous input is bounded by a maximum delay of one core period, 673.4 ps.
Setup is timed at SS, 0.63 V, 100 C with OCV, and hold at SS and FF.

The modes are ``func`` and ``shift``. In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are
1, both clocks run at 100 MHz, the clock gates are held open through their test input, and the reset
synchronisers pass the raw reset through. Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind the wrapper
``wpe_clock_gate`` with ``scan_en`` on the test input. They gate wide register groups that load rarely or in
bursts, 155 of them at four engines.


Resets
======

Each reset input, ``rst_n`` for the core and ``hresetn`` for the AHB side, passes through its own synchroniser
(``wpe_reset_sync``) of three flops without asynchronous reset. Both the assertion and the release of the reset
are therefore synchronous to the domain's clock. The synchroniser has two outputs. The port output comes after the
second flop and the logic output after the third. In ``shift`` mode both outputs are the raw input. Every other
flop has a synchronous reset or none, because ASAP7's scan flops have no asynchronous reset.

The core's port handshake flops (``cand_ready``, ``res_valid``, ``pic_ready`` and ``win_ready``, with the port
registers behind them) are cleared while either output is low. They therefore drop one edge before the logic
behind them enters reset, and rise only after that logic has left it, so a link partner never sees ready or valid
at the edge where the logic is reset. The AHB slave has no such output, since ``hreadyout`` is 1 in reset, and
it takes its reset from the port output of its synchroniser. An AHB-Lite master released with ``hresetn`` can
still start a transfer at the first two edges, while the slave is in reset. Two flops without reset answer such a
transfer to the core registers, or of the wrong size, with the ERROR response, so the slave accepts nothing that
its reset would lose. They need no reset because a master in reset drives ``IDLE``.

We count rising edges of a domain's clock from the first one that samples the new level of the raw reset. In
silicon that can be one edge later.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Reset
     - Edges
   * - ``rst_n`` falls
     - Port flops cleared at the third ``clk`` edge, core logic reset from the fourth
   * - ``rst_n`` rises
     - Core logic reset for the last time at the third ``clk`` edge, port flops free to rise at the fourth
   * - ``hresetn`` falls
     - AHB slave and ``hclk`` half of the crossing reset from the third ``hclk`` edge
   * - ``hresetn`` rises
     - AHB slave reset for the last time at the second ``hclk`` edge, normal from the third. A core-register or
       sub-word transfer at the first two edges gets ERROR

A reset low for ``L`` edges of its own clock thus resets the logic at ``L`` edges.

We synchronise the assertion as well as the release on purpose (finding S4 of the *Design review*). An
asynchronously asserted reset that feeds the D logic of synchronous-reset flops arrives at an arbitrary point of
the clock cycle. Some flops of a register see it at the next edge and others do not, and a flop can go metastable.
In the worst case the ``hclk`` side of the crossing raises its request while its address and data flops are only
partly cleared, and the core performs a wrong write that survives because only ``hclk`` was reset. In the same
way ``rst_n`` could make ``cand_ready`` or ``res_valid`` metastable at a running neighbour. RTL simulation clears
every flop on the same edge and the maximum delay constraint does not time the assertion against the clock, so
neither would show the fault. With both edges synchronised the reset reaches the logic as an ordinary synchronous
signal that static timing covers. For the same reason the held address and data flops of the crossing have no
reset at all, so a reset of the sending side cannot change what the receiving side copies. The ``hclk`` side also
raises its request three ``hclk`` cycles after it has taken the write data. A master in reset drives ``IDLE``, but
its write data can be anything from the moment ``hresetn`` falls, and the synchroniser needs up to three edges to
show it, so a write whose data was taken under reset is dropped before its request goes out.

A reset of one domain alone does the following.

* **Core reset alone.** Dispatch, the engines, the contexts, the result queue, the statistics picture in
  progress, the solver and every core register return to their reset state, so pairs and results in flight are
  lost. The SRAM contents are kept. The AHB slave keeps running. ``ID`` and ``HSTAT`` answer as usual,
  ``HSTAT.core_in_reset`` reads 1 from a few ``hclk`` cycles after ``rst_n`` falls until a few after it rises,
  and while it is 1 accesses to core registers end with an ERROR response. An access waiting on the core when the
  ``hclk`` side sees the core reset is ended with ERROR.
* **AHB reset alone.** Only the AHB slave and the ``hclk`` half of the crossing return to reset. In reset the slave
  drives ``hreadyout`` 1 with OKAY and takes no address phase, and an access waiting on the core is dropped. The
  core goes on evaluating, taking pictures and running the solver, and keeps its register values. A register
  write in the middle of crossing when the reset hits lands exactly once, with the right address and data, or not
  at all.

After its own reset each side of the crossing waits for the other side's handshake signal to be low before it
counts a new edge. A request or acknowledge left high from before the reset is therefore never taken as a new
one, and a write can be neither repeated nor merged with another.

Minimum reset lengths
---------------------

Both clocks must run during reset. ``rst_n`` must stay low for at least 16 ``clk`` cycles and at least 4 ``hclk``
cycles, and ``hresetn`` for at least 4 ``hclk`` cycles and at least 16 ``clk`` cycles. Each reset has to clear
its own domain and bring the crossing to rest in the other one:

.. list-table::
   :header-rows: 1
   :widths: 12 56 32

   * - Reset
     - What it must cover
     - Edges needed
   * - ``rst_n``
     - the core synchroniser and port stage, then at least one reset edge of the core logic
     - 4 ``clk``
   * - ``rst_n``
     - the ``hclk`` side samples the core's reset flag through its two-flop synchroniser and ends a waiting
       access
     - 3 ``hclk`` while the flag is up
   * - ``hresetn``
     - the AHB synchroniser, then at least one reset edge of the slave
     - 3 ``hclk``
   * - ``hresetn``
     - the core sees the request fall through its two-flop synchroniser and drops its acknowledge
     - 4 ``clk``

The ``hclk`` term of ``rst_n`` is the one that matters. The core raises its reset flag at the fourth ``clk`` edge
with ``rst_n`` low and holds it for as long as ``rst_n`` was low, so a pulse shorter than about one ``hclk`` period
could slip between two ``hclk`` samples. An access waiting on the core would then never get its acknowledge, because
the core, just out of reset, waits for the request to fall first. With 4 ``hclk`` cycles at least three ``hclk``
edges sample the flag, so ``core_in_reset`` is 1 for at least two of them even if the first goes metastable. The 16
``clk`` cycles (10.8 ns) cover the four ``clk`` edges with a wide margin and, at the nominal clocks, the 4 ``hclk``
cycles as well. For ``hresetn`` the 4 ``hclk`` cycles give the slave at least three reset edges. The core needs four
``clk`` edges to see the request fall and drop its acknowledge, and the 16 ``clk`` cycles leave time for that
acknowledge to cross back, so the slave's first core-register access after the reset waits at most a cycle or two
for the crossing to settle. The testbench runs both resets at exactly these lengths, alone, together, and with a
core reset starting in every ``hclk`` cycle of a register write.

No port accepts a transfer while the logic behind it is in reset. The exact edges at the ports, and what an access
in the first cycle after a reset sees, are in the interface specification.


Scan
====

The design has 16 scan chains. Chains never mix clock domains. The ``hclk`` flops, a few hundred, form one chain,
and the ``clk`` flops form the other fifteen, balanced in length. Synthesis keeps every flop a plain ``DFFHQN``
cell, which a scan flop replaces one for one. The flow swaps the flops after the floorplan and stitches the
chains by location after the first global placement, so the RTL leaves ``scan_in`` unread and ties ``scan_out``
to 0. In the layout each ``scan_out`` bit is driven through an AND gate with ``scan_mode``, so the scan outputs
stay at 0 in ``func`` mode. Shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, which opens
every clock gate and bypasses both reset synchronisers. Run 01 was placed without scan flops.

Once the clock tree is built, the chains are stitched again along its leaves. A shift link has no logic, so it
misses hold whenever its capture flop is clocked later than its launch flop by more than the flop's own delay,
and in the placement order of run 08 such links between leaves carried 10,264 of the 14,771 hold buffers. The
clock tree stage takes the leaves along a serpentine of their centres in groups of eight, orders each group by
clock arrival, latest first, and links the flops leaf by leaf. Every link inside a leaf or between two leaves of a
group then runs from a later or equal clock to an earlier one, and only the link into the next group can still
need buffers. Each chain starts wherever its first leaf lies, since reversing a chain would turn all its links
round. Run 09 has 911 hold buffers on scan links.


Sizing
======

The plan estimated the standard cells at four engines as below. The first full synthesis at four engines (LVT and
SLVT, SS corner, 673.4 ps), with the units kept as separate modules, counted the last column. The engines came
out larger than planned and the solver smaller, because the iterative units need little logic.

.. list-table:: Cell count by unit at four engines
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Cells, plan estimate
     - Cells, first synthesis
   * - engines (four)
     - 22,000
     - 29,202
   * - xbar (grant, crossbar, aligners)
     - 26,000
     - 23,845
   * - stats
     - 8,000
     - 9,702
   * - winbuf (write path, macro pin and bank output registers)
     - 7,000
     - 8,230
   * - solver
     - 8,000
     - 5,079
   * - dispatch
     - 3,000
     - 3,515
   * - regs, register crossing, AHB slave
     - 4,000
     - 697 + 261 + 185
   * - top level
     - 
     - 119
   * - total
     - about 78,000
     - 80,835

Flat synthesis of the same RTL gives 79,143 cells, the 36 macros included, with 18,042 registers, 155 clock gates
and 13.2 % SLVT. After placement in the first full flow run (run 01 of the run records) the design holds 104,559
instances, of which 14,585 are tap and end cells, with 16.7 % SLVT against the limit of 32 %. The sign-off command
fits about 110,000 synthesized cells in one ASAP7 level, well above what we have.

``ENGINES`` stays at 4. It comes nearest the requirement's 85,000 instances: 89,974 placed instances without the
taps. A fifth engine would add more than 10,000 cells (an engine of about 7,300 and its read ports in the
crossbar), and it would lift the latency of a full round to 49 cycles, over the bound.


Floorplan
=========

Core size
---------

The outline was derived at RTL freeze and is fixed in the floorplan script (``FROZEN_DIE``). The 36 macros take
``16 x 16.72 x 84 + 12 x 16.72 x 42 + 8 x 33.25 x 46.8 = 43,347 um2``. The netlist of the frozen RTL (run 05)
has 12,058 um2 of standard cells, and the taps take 494 um2, so cells, taps and macros together take 55,899 um2.
At the starting utilisation of 55 % the core is about ``55,899 / 0.55 = 101,600 um2``. The die is 1.5 times as
wide as it is tall, with a margin of 2.16 um around the core. The die's height is snapped to the 4.32 um grid of
rows and M4 tracks, so that 1.5 times it stays on the 0.432 um site grid. The result is a die of
395.28 x 263.52 um and a core of 390.96 x 259.20 um (101,337 um2), which gives a utilisation of 55.16 % at the
floorplan, as the floorplan script counts it. The script still derives the outline from each netlist and prints
a note where that differs from the frozen one, and the floorplan check fails if the starting utilisation moves
more than one point from 55 %.

Macro placement
---------------

The floorplan follows the data flow from the motion estimator in the west and the DMA in the south. Every macro
has its pins on one vertical edge, and pairs are mirrored so that their pin edges face a shared 14 um pin channel.
Macros stand 2 um apart back to back. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Block
     - Width (um)
     - Contents and derivation
   * - west strip
     - 32.5
     - the rest of the core width, for the ``cand_`` and ``res_`` port registers and dispatch
   * - CTU block
     - 80.5
     - 8 CTU macros in two columns of four facing one 14 um pin channel: ``2 x 33.25 + 14``. Buffer 0 is the west
       column. Height ``4 x 46.8 + 3 x 2 = 193.2`` um, centred on the core's height. The upper two macros of each
       column are flipped against the lower two, so all their pins lie toward the central channel
   * - gap
     - 2
     -
   * - window rows
     - 195.8
     - L0 row above and L1 row below a central channel. Each row is four mirrored pairs around 14 um pin channels,
       pairs 2 um apart: ``4 x (2 x 16.72 + 14) + 3 x 2 = 195.76``. Bank ``b`` of both lists sits at the same
       ``x``, banks ``2p`` and ``2p + 1`` share the channel of pair ``p``, and the L1 row is flipped to bring its
       read data pins next to the central channel. The rows stand 10 um from the north and south edges, so the
       central channel is ``259.2 - 2 x 84 - 2 x 10 = 71.2`` um high
   * - gap
     - 2
     -
   * - stats block
     - 78.2
     - 12 statistics macros in three columns of four with two 14 um pin channels: ``3 x 16.72 + 2 x 14``. Columns
       by memory (even regions, odd regions, histogram), rows by slot with slot 0 at the foot, 10 um above the
       south edge. Height ``4 x 42 + 3 x 2 = 174`` um, so the block ends about 50 um below the keep-out
   * - total
     - 390.96
     - the core width

The floorplan script finds the macros by master and instance name and fails if the west strip drops below 20 um
or the central channel below 60 um. No region or fence binds the logic. In run 01 the placer has put most of it in
the central channel between the window rows and in the pin channels, with the port logic in the west strip. The
first crossbar stage selects within one half of a bank row, so no
stage has to reach across a whole row.

A window pin channel carries the nets of its two banks, ``2 x (128 + 128 + 8 + 3) = 534``. At 14 um it has 388
vertical tracks on M3, 291 on M5 and 218 on M7, about 850 usable after pin access. The CTU channel serves eight
macros of 521 signal pins each, so most of its nets leave across the macros on M5 to M7. No run has routed the
design yet, so neither channel's track demand is confirmed.

Macros are never rotated by 90 degrees, since their M4 pins and power straps would then run across the layer's
preferred direction. They are only mirrored to face their pin channel, and the floorplan check confirms that none
is turned.

Keep-out, pins and layers
-------------------------

A 25 x 25 um keep-out at the north-east corner of the die is reserved for the die's thermal and process monitor.
It gets a placement blockage and routing obstructions on M1 to M4, and the cell rows stop one row and two sites
short of it. No macro or pin lies within 10 um of it.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Pins
     - Count
   * - west
     - ``cand_`` in the upper half, ``res_`` in the lower half, on M4
     - 132
   * - south
     - ``win_`` under the CTU block and the western window banks, ``clk`` and ``rst_n`` at the centre, ``pic_``
       under the statistics block, on M5
     - 228
   * - north
     - ``scan_`` west of the centre, ``hclk`` and ``hresetn`` just east of it, then ``ahb_`` up to 35 um from the
       east edge, on M5
     - 129
   * - east
     - none
     - 0

Signals route on M2 to M7. M8 and M9 carry power only and are fed from above. Since the macro obstructions stop
at M4, M5 to M7 route over the macros.

Spare cells stand in islands where an ECO is likely: beside the dispatch's threshold registers, each engine's
drop compare, the central grant, the result queue, the window write path, the statistics, the solver and the
register file. Each island has two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1 and an
XOR2x1 with their inputs on one tie cell, and four spare flops (eight beside the threshold registers and in the
register file, one byte of a new register each). The gates are kept by dont_touch. The flops are SDFHx1 cells on
the free clock, with their data input tied low, and sit on the scan chains.

The spare flops were first hung on the nearest clock-gate leaf. Such a flop keeps its state while its gate is
closed, so its next state is not a constant, and the sign-off equivalence check left 27 of them undecided (run
08). On the free clock with the data input tied low, the next state is the constant 0, which the check decides
(a trial on run 08's layout with the flops moved to free leaves). The choice costs the ECOs little. A new
register with an enable takes a spare flop as it stands and a feedback multiplexer, or its clock pin moves to
an existing clock-gate leaf, which the ECO's sign-off lists as an exception to the frozen clock tree. Either way
the flop keeps its place on its scan chain, and no clock gate or tree buffer is added. A form with the clock pin
tied as well was tried on the same layout and left the flops undecided, so it was not taken.


Power grid
==========

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps over the core, a macro grid of M5 straps that
picks up the macros' M4 power straps and meets the core's M6 straps, and M7, M8 and M9 straps, with M8 and M9 fed
from above. The static IR drop must stay within 3 % of the supply on each rail. The design is a single level, so
the whole 3 % belongs to it.

For the analysis each ``fakeram_256x128`` draws 4 mW and every other macro 2.5 mW. The 36 macros then draw
``16 x 4 + 20 x 2.5 = 114`` mW, about 163 mA at 0.7 V. The densest macro load is the statistics block, 30 mW
over 78 x 174 um (about 2.2 uW/um2), ahead of a window row with 32 mW over 196 x 84 um (about 1.9 uW/um2), so
that block sets the pitch of the macro grid. Cell power comes from the activity of the sustained workload run.
The strap widths and pitches are set in the power-grid script and held to the limit by the sign-off IR
analysis, which has not been run yet.


Clock tree
==========

The ``clk`` tree is to be built from the pin at the south centre, first over the registers and clock-gate leaves,
with a bounded skew. The SRAM clock pins are then hung on that tree. Port budgets count from the mean clock
arrival at the registers, so the tree's latency does not eat them, but every register on a port path must lie
within about 30 ps of that mean. The port registers of each link are therefore balanced to the mean, and our own
script reports their spread. The ``hclk`` tree is small, from the north edge east of the centre, and serves only
the AHB slave and its half of the crossing. Run 01 stopped after placement, with ideal clocks.


RTL freeze
==========

The RTL is frozen at the commit of run 05, with the outline fixed as given under Floorplan. It changed once
since, for review finding D1 (commit 0ed38ee). The base revision's closed database is the layout of commit
483a9ed (run 13, SIGNOFF PASS), and both ECOs start from it. From here on an RTL
change needs a reason from a sign-off report, a review finding or a failing test, and the reason is recorded in
``runs/`` with the run that carries the change. The ECOs below are made on the frozen design's database, not by
editing its RTL.

ECOs
====

Two functional ECOs follow netlist freeze, each within 300 changed instances, with macros, pins, power grid and
clock tree frozen. Each is a patch of the RTL and the testbench, so ``rtl/`` stays the frozen design, and the
revisions are named as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Revision
     - Content
   * - base (A0)
     - the frozen RTL
   * - margin
     - the cost margin on the base
   * - B0
     - the rotating priority on margin, so both ECOs
   * - A1
     - ``STATUS.solve_ignored`` and a new ``ID`` on the base, made in metal alone on A0's released layout

``make eco-sources`` applies the patches in ``eco/`` to copies of the sources in ``build/eco/margin``,
``build/eco/b0`` and ``build/eco/a1``. The reference model takes the revision as a setting. Statements elsewhere in this document
hold for every revision unless they name one.

Cost margin
-----------

From the margin revision on, ``T`` is loaded every cycle with ``min(262,143, best + 16 x MARGIN)``, where
``MARGIN`` is an 8-bit field of the ``DENOM`` register. Pairs within the margin of the best then run to
completion, so the mode decision downstream sees the near ties and not only the winner. The compare loop is
unchanged, and a pair is still dropped in the cycle after the position that takes it over ``T``.

The sum holds at the all-ones cost instead of wrapping. This matters at the start of every block, where the best
is 262,143. Without the saturation a margin of 255 would give ``T = (262,143 + 4,080) mod 2^18 = 4,079``, and
every pair would be dropped at position 0, whose cost can reach 8,184. Since the low four bits of ``16 x MARGIN``
are zero, the adder only spans bits 17:4 of the best, and its carry out sets ``T`` to all ones.

Because ``T`` never falls below the best, the best pair and its cost never depend on ``MARGIN``. Only the completed
count does. With ``MARGIN = 0``, which is its reset value, the margin revision behaves exactly as the base. As an
example, with a best of 2,048 and ``MARGIN = 5`` a pair of final cost 2,128 completes, while one whose running
cost reaches 2,129 at position 11 is dropped in the compare of position 11.

A write to ``MARGIN`` reaches ``T`` two cycles after it lands in the core, whether pairs are running or not. Drop
compares from then on use the new value, so a pair in flight can meet both, and a pair dropped under the old value
stays dropped. The testbench writes ``MARGIN`` between rounds of one block, once the earlier results have left,
and a write in the middle of a round is not tested cycle by cycle.

We weighed a field in an unused part of an existing core register against a register of its own at 0x11C, with
the project's synthesis of both variants:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - ``DENOM[15:8]``
     - 0x11C
   * - register file with the units kept (697 in the base)
     - 710
     - 716
   * - fan-in cones of the 8 margin flops, flat
     - 54
     - 60
   * - growth of the cones of the read-data bits that show the field, flat
     - 7
     - 8
   * - growth of the cones of both contexts' ``T`` (75 in the base), flat
     - 40
     - 41

The threshold adders are the same either way. The read-back costs the same few gates per bit, but an address of
its own also needs its own decode for the write and the read, so the field in ``DENOM`` is the smaller change.
``DENOM`` also belongs to the evaluation path, and the solver writes only its ``LOG2_DENOM`` field, so a solve
leaves the margin alone. The whole flat netlist moves by several hundred cells between any two of these
syntheses (77,030 base, 77,586 and 78,335 with the margin), also in units that the change does not touch, so we
judge the ECO by its cones and not by the totals.

The eight margin flops load on the free clock through an enable, as the register file's spare flops are wired, so
the ECO needs no clock gate. The registers whose next state changes are the margin flops
(``u_regs.margin_q``), both contexts' ``threshold_q`` (36 flops), and bits 15:8 of the crossing's read data
register ``u_ahb.u_crossing.rdata_q``, which take the read mux.

Rotating priority
-----------------

In B0 the grant takes the engines in a priority order that rotates by one engine at every block. A block starts
when the dispatch takes the first candidate of a round with ``first_block = 1``, of either context, in cycle 1 of
that candidate. The engine first in line (``u_xbar.u_grant.lead_q``, ``log2(ENGINES)`` flops) moves on by one at
the end of that cycle, so grants from cycle 2 of the candidate use the new order, and every pair of the new block
is granted under it from its position 0.

Counting the block starts since the last core reset from 0, block ``n`` is granted in the order
``n mod ENGINES``, ``n + 1 mod ENGINES`` and so on. At four engines block 5 takes engines 1, 2, 3 and 0. A core
reset puts engine ``ENGINES - 1`` first, so the first block after reset has the base order, and rounds before
it (a context used without ``first_block``) take that engine first. The order holds for all grants until the next
block start, so pairs of the other context that are still running change order with it.

Ties are settled by acceptance order, so the best pair and its cost do not depend on the order. Only timing and,
within its range, the completed count can differ, and the reference model gives B0's exact timing for every
candidate case.

The grant builds the priority chain of the base for each of the four leads from the same clash terms and selects
one by the lead register, which loads through an enable on the free clock. In the flat netlist the grant's cone
grows from 964 cells in the margin revision to 1,077, and the lead register's cone has 16. The change is confined
to the cones of the four grant nets, but every register that the grant feeds sees it: 490 registers in the flat
synthesis, the engines' address state, live, tag and valid flops, the macro pin registers of the window and CTU
buffers, the crossbar's valid pipeline and the enables of a few engine clock gates. The layout ECO therefore has to
cut at the grant nets and not copy those registers' cones.

Layout ECO
----------

Each ECO is a stage on the routed database of the revision before it (``make eco-layout``, ``flow/eco.tcl``),
with no new placement, tree or grid. The patched RTL is synthesised twice. The flow's own synthesis gives the
netlist that the equivalence check and the sign-off compare with, and a second one at 520 ps gives the new
logic, because synthesis sees no wires and at the core period it builds ripple adders that miss setup once
routed (run 15).

``scripts/eco_cones.py`` compares the start layout's netlist with the second synthesis by logic, over 16,384
random patterns, with registers, clock gates and macros paired by name. A register whose next state differs gets
the patched cone, and the cone reuses every start net that carries the logic it needs:

* A start net counts only if it reads no leaf that the patched net does not read, and where both cones read at
  most 22 leaves their truth tables must agree. Equal patterns alone once let the margin register reuse a write
  enable that lost its reset while a read-back was pending.
* Of equal nets the shallowest is taken, so that new logic reads a register's own output and not a far copy
  behind repair inverters.
* A gate can take the complement of an input or give the complement of its output through its twin cell (NAND
  for AND and so on), and a net that the start holds only as an OR of its terms is built on those terms.

A change of a signal with a wide fan-out, such as the grant, would rebuild every register behind it. The new
registers of both ECOs have a value at which the revision before is kept (a margin of 0, the first engine 0), so
with them held there the script finds the start nets that the patched logic replaces, and moves their loads to
the new nets instead. In B0 this moves the loads of the four grant signals, and the logic behind them stays as
it is.

New cells go where their nets pull them, onto a spare cell of the same function within 15 um where there is
one. A new flop takes the clock leaf with the earliest clock within 30 um and is linked into the scan chain of a
nearby flop. Detailed placement runs with every start cell locked, and then electrical repair on placement
estimates, incremental routing of the touched nets, and repair on extracted wires. The stage counts the
instances that it added, resized or moved against the start, and the sign-off's goal holds the count to 300.
The loads that move to a new net are driven through one strong buffer for each polarity, since the patched cell
is sized for no load: B0's grant drove 30 fF from an OAI21x1 at 309 ps of slew. In B0 no net is built as a cover
of start terms, because covers of cones wider than 22 leaves rest on the patterns, and one such cover of the
rotated grant was wrong for lead 2 (run 16).

The equivalence check of the ECO layout has two steps, because the equivalence checker did not decide the ECO
netlist against the patched RTL directly. It proves the patched synthesis equal to the patched RTL, and ABC's
combinational check (``scripts/netlist_cec.py``) proves the layout netlist equal to that synthesis, with
registers, clock gates and macros paired by name, every register's clock source compared, and scan held off.

Grant reserve
-------------

The base can be laid out with room for B0's grant designed in. Three settings of the flow do it, and the released
base uses none of them, because the trial of run 21 did not bring B0 within its limits (see below):

* ``GRANT_TERMS`` (``flow/grant_terms.sdc``) keeps each engine's blocked term and the six clash terms as nets of
  their own in every synthesis, base and ECOs alike, so that B0's ECO builds its chain on them.
* ``GRANT_RESERVE`` (``flow/grant_reserve.sdc``) asks the base's synthesis, placement, clock tree and routing for
  more slack than the clock gives on every path through each grant net. The ECO stage, the final reports, the
  sign-off and the hand-off constraints never read it, so the ECOs' repair does not chase the reserve.
* ``GRANT_ROOM`` gives the cells of the grant's fan-in cones free sites on either side, for the ECO's new gates.

The reserve of each grant follows from where B0's grant sits. In A0, engine ``e``'s grant is ``e`` stages of the
priority chain behind the terms. Under rotation every engine can be last in line, three stages behind the terms,
and its grant then also passes the select by the lead register and the driver that carries the moved loads. On
the margin layout runs 16 and 20 measured about 34 ps for a gate level and about 25 ps for the driver, and the
trials' rotated grants reached their loads 695 to 758 ps into the cycle, where engine 0's free request arrived at
about 567 ps. Engine 3, already last in A0, needs the select, the ECO's inverting level at the cut and the driver
with its wire, about 105 ps. Each place earlier in the A0 order adds one chain stage, about 18 ps, so engine 0
needs about 160 ps beyond its A0 grant, which is its free request through one AND gate (about 175 ps after the free
request):

.. list-table::
   :header-rows: 1

   * - Grant
     - Chain stages behind the terms in A0
     - Last in line under rotation
     - Reserve (ps)
   * - engine 0
     - 0
     - 3, select, driver
     - 160
   * - engine 1
     - 1
     - 3, select, driver
     - 140
   * - engine 2
     - 2
     - 3, select, driver
     - 120
   * - engine 3
     - 3
     - 3, select, driver
     - 105

The grant nets keep their names from synthesis on, and layout's buffers and copies of a grant hang behind its
named net, so the reserve is written on the four nets and still reaches every load. ``make reserve`` reports, for
each group of loads (window-buffer address and enable registers, CTU address and enable registers, the engines'
request state and valid bits, and the engines' clock-gate enables), the setup slack of the grant paths under the
clock and with the reserve at SS, and their hold slack at FF.

Metal-only revision A1
----------------------

A1 is A0 with ``STATUS.solve_ignored`` (bit 4) and ``ID`` at 0x57504502, as the interface specification gives
them. A0's base layers are released, so A1 changes only wires and vias on M1 to M7 of A0's routed layout. Every
instance keeps its cell and its place, fill and taps included, and ports, pins, the clock tree, M8, V8 and M9 stay
as they are. ``signoff/wpe_a1.toml`` holds this with a ``[frozen]`` table against A0's routed DEF, whose only
exception is the spare flop that takes the new register's name.

In the RTL the flag is one register beside ``picture_done_q``:

.. code-block:: systemverilog

   if (solve_write && solver_busy) solve_ignored_q <= 1'b1;
   else if (status_write && wdata[4]) solve_ignored_q <= 1'b0;

The set and the clear never meet, since they decode different addresses of one access. The register is on the
free clock with the core reset, and the read mux returns it at bit 4 of ``STATUS``. ``ID`` changes bits 1:0 only.

The layout edit is an explicit list (``eco/a1/edits.txt``): each line connects one pin of a named placed spare
to a named net, or renames an instance. ``make eco-layout-a1`` (``flow/metal_eco.tcl``) reads A0's routed
database, takes each edited spare off its island's tie, applies the list, removes the wires of every net whose
pins changed and routes those nets again, globally and then in detail. There is no placement, repair or fill
step, so the result keeps A0's instances exactly, which the stage checks before it writes anything. The ECO stage
of the other revisions would not serve here, since it places a new cell where no like spare stands within 15 um,
repairs timing and places fill again.

The list is written from a feasibility step on A0's layout (``make eco-feasibility-a1``). It finds every term
that the patch needs among the layout netlist's nets by function (``scripts/a1_terms.py``), and it edits A0's
database in memory and estimates the new paths' setup and hold slack at SS and FF before any wire is drawn
(``flow/metal_estimate.tcl``). A0 keeps ``SOLVE`` and ``STATUS`` writes only inside other terms, so the patch
builds them from the write strobe and the address nets. It takes 8 spares of the regs island and 3 of the solver
island, and one spare flop (run 23). Where a term cannot be made from the spares within reach, A1 is not a
metal-only change, and no new cell stands in.

The equivalence proof is that of the other ECOs: the patched synthesis against the patched RTL, then the layout
netlist against that synthesis with registers paired by name (so the spare flop takes its RTL name). The mask
list (``make eco-masks-a1``, ``scripts/mask_list.py``) compares A0's and A1's GDS layer by layer and fails where a
base layer differs. The sign-off's DRC check draws a fifth of the die's windows, so the windows that A1's new wires
cross (``scripts/eco_windows.py``, from the difference of the two DEFs) are drawn by further seeds on A1's GDS,
and ``scripts/drc_windows.py`` counts which of them the draws reached.

The margin revision and B0 are other steppings and do not carry A1's change. A later ECO on them would take it as
an RTL patch.
