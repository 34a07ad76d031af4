===========================
WPE interface specification
===========================

The WPE block talks to the motion estimator over two 64-bit links on its west edge, takes picture samples and
window and CTU data from the DMA over two links on its south edge, and carries configuration, status and
statistics read-back over an AHB-Lite slave on its north edge. The four links run on the core clock ``clk``, the
AHB-Lite slave on ``hclk``, and each clock has its own reset. How the block works inside is described in the *WPE
block specification*. This document gives what is seen at the ports and registers.


Ports
=====

Budgets are external input and output delays in ``func`` mode, counted from the mean clock arrival at the port
registers. In ``shift`` mode every port has 2.0 ns. Drivers are ``BUFx4_ASAP7_75t_L``, and loads are 6 fF on the
south edge and 4 fF elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 20 14 29

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge, use
   * - ``clk``
     - in
     - 1
     - core clock, 1.485 GHz
     -
     - south centre
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - south centre, core reset, active low
   * - ``hclk``
     - in
     - 1
     - AHB clock, 400 MHz
     -
     - north, east of centre
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     -
     - north, east of centre, AHB reset, active low
   * - ``cand_valid``
     - in
     - 1
     - ``clk``
     - 270 ps
     - west, candidate link
   * - ``cand_ready``
     - out
     - 1
     - ``clk``
     - 270 ps
     - west
   * - ``cand_data``
     - in
     - 64
     - ``clk``
     - 270 ps
     - west
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 270 ps
     - west, result link
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - 270 ps
     - west
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - 270 ps
     - west
   * - ``pic_valid``
     - in
     - 1
     - ``clk``
     - 370 ps
     - south, picture samples
   * - ``pic_ready``
     - out
     - 1
     - ``clk``
     - 370 ps
     - south
   * - ``pic_sof``
     - in
     - 1
     - ``clk``
     - 370 ps
     - south
   * - ``pic_data``
     - in
     - 80
     - ``clk``
     - 370 ps
     - south
   * - ``win_valid``
     - in
     - 1
     - ``clk``
     - 370 ps
     - south, window and CTU fill
   * - ``win_ready``
     - out
     - 1
     - ``clk``
     - 370 ps
     - south
   * - ``win_dest``
     - in
     - 2
     - ``clk``
     - 370 ps
     - south
   * - ``win_addr``
     - in
     - 11
     - ``clk``
     - 370 ps
     - south
   * - ``win_data``
     - in
     - 128
     - ``clk``
     - 370 ps
     - south
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - ``hclk``
     - 1.25 ns
     - north
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - 1.25 ns
     - north
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 1.25 ns
     - north
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
     - ``hclk``
     - 1.25 ns
     - north
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - 1.25 ns
     - north
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 1.25 ns
     - north
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``hclk``
     - 1.25 ns
     - north
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 1.25 ns
     - north
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - 
     - shift only
     - north, west of centre, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - 
     - shift only
     - north, west of centre
   * - ``scan_out``
     - out
     - 16
     - 
     - shift only
     - north, west of centre, 0 whenever ``scan_mode`` is 0

Every functional output comes straight from a flop. On the four links every data input is registered at its
pin. The handshake inputs (``cand_valid``, ``res_ready``, ``pic_valid``, ``win_valid``) and the ``round_size``,
``last`` and ``ctx`` fields of ``cand_data`` also pass a few gates of the handshake logic on their way to a flop,
within their budget. The AHB-Lite inputs are decoded in the address phase, as the protocol requires. ``scan_in``
and ``scan_out`` connect to the 16 scan chains, which are stitched in the layout. In RTL ``scan_in`` is unread and
``scan_out`` is 0.


Links
=====

The four links on ``clk`` are valid/ready links. A transfer takes place at a rising edge of ``clk`` at which
valid and ready are both 1. The sender must not wait for ready before it raises valid, and once valid is 1 it
stays 1 with its data unchanged until the transfer. Ready may rise and fall at any time. The block keeps these
rules on ``res_``, and the testbench asserts them on ``cand_``, ``pic_`` and ``win_``.

Candidate link
--------------

.. list-table:: ``cand_data``
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``x0``
     - L0 vector x, 0 to 176
   * - 14:8
     - ``y0``
     - L0 vector y, 0 to 112
   * - 22:15
     - ``x1``
     - L1 vector x, 0 to 176
   * - 29:23
     - ``y1``
     - L1 vector y, 0 to 112
   * - 31:30
     - ``ref0``
     - weight-table entry used for L0, 0 to 3
   * - 33:32
     - ``ref1``
     - weight-table entry used for L1, 0 to 3
   * - 34
     - ``ctu_buf``
     - CTU buffer that holds the current block
   * - 36:35
     - ``bx``
     - block column in the 64x64 CTU, in 16x16 blocks
   * - 38:37
     - ``by``
     - block row
   * - 41:39
     - ``round_size``
     - number of candidates in this round, 1 to ``ENGINES``, read only from a round's first candidate
   * - 42
     - ``last``
     - 1 on the last candidate of a round
   * - 43
     - ``first_block``
     - 1 on every candidate of the first round of a new block, which resets the context's best
   * - 54:44
     - reserved
     - 0
   * - 55
     - ``ctx``
     - block context, 0 or 1
   * - 63:56
     - ``tag``
     - returned with the round's result

A vector is the position of the block's top-left sample in the 192 x 128 window, in whole samples. Candidates
come in rounds, and a legal stream obeys these rules:

* A round is 1 to ``ENGINES`` candidates sent one after another. No candidate of another round comes between
  them, so the two contexts interleave only between rounds. Idle cycles inside a round are allowed.
* The round's first candidate carries ``round_size``. The round's last candidate has ``last = 1``, and the number
  of candidates matches ``round_size``.
* Every candidate of a round carries the same ``ctx`` and the same ``first_block``.
* All rounds of a context from one ``first_block`` round up to the next evaluate the same block (``ctu_buf``,
  ``bx``, ``by``). The block does not check this. Each candidate's cost uses its own fields.

``cand_ready`` is decided a cycle ahead. It stays low while a round's first candidate waits for enough engines
to come free, for the previous result of its context to enter the result queue, or for room in the result queue.
It is also low for one cycle after every round's last candidate, and a first candidate that arrives while
``cand_ready`` is low can be taken in the following cycle at the earliest. The exact rule is in the *WPE block
specification*, Rounds and block contexts, and the testbench predicts every handshake from the reference model.
The motion estimator may offer a round before the previous result of that context has arrived. It only waits.
Since the link keeps its order, a waiting first candidate also holds back the candidates behind it. The
estimator must not make ``res_ready`` wait for a candidate transfer, because with four results owed the block
takes no further round until one of them has left.

Result link
-----------

.. list-table:: ``res_data``
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``x0``
     - L0 vector x of the best pair
   * - 14:8
     - ``y0``
     - L0 vector y
   * - 22:15
     - ``x1``
     - L1 vector x
   * - 29:23
     - ``y1``
     - L1 vector y
   * - 31:30
     - ``ref0``
     - weight-table entry of L0
   * - 33:32
     - ``ref1``
     - weight-table entry of L1
   * - 51:34
     - ``cost``
     - SAD of the best pair, 18 bits
   * - 54:52
     - ``completed``
     - pairs of this round that ran to completion (not dropped)
   * - 55
     - ``ctx``
     - block context
   * - 63:56
     - ``tag``
     - tag of the round's last candidate

Every round gives exactly one result, also when all its pairs were dropped (``completed = 0``). The best pair is
the context's best since its last ``first_block`` round, so it may come from an earlier round of the same block.
Equal costs go to the candidate accepted first. The completed count can vary with timing within a range given in
the *WPE block specification*, and the testbench checks that range. If a context has had no completed pair since
reset, because its first round came without ``first_block``, the result carries cost 262,143 and its vector and
reference fields are undefined.

Results of one context leave in the order of their rounds. Results of the two contexts leave in the order in which
they enter the result queue, and of two that enter in one cycle, the round that started first leaves first.
``res_valid`` stays high with ``res_data`` unchanged until the transfer. The result queue holds four results. A new
round is not accepted while four rounds have results that have not yet left, whether they are queued or still being
evaluated.

Picture link
------------

``pic_data`` carries eight luma samples of one line, sample 0 (leftmost) in bits 9:0 and sample ``i`` in bits
``10i+9 : 10i``. A picture is ``PIC_H`` lines of ``PIC_W`` beats each in raster order, and ``pic_sof = 1`` marks
its first beat. A beat with ``pic_sof = 1`` always starts a new picture in the slot named by ``STATS_SLOT`` at
that moment. Beats after a picture's last beat and before the next ``pic_sof``, or after reset before the first
``pic_sof``, are accepted and ignored. ``PIC_W``, ``PIC_H``, ``REG_W`` and ``REG_H`` must follow the region rule
of the *WPE block specification*, Statistics, Regions::

   REG_W = ceil(PIC_W / 30)    if 29 x ceil(PIC_W / 30) < PIC_W,   else floor(PIC_W / 30)
   REG_H = ceil(PIC_H / 17)    if 16 x ceil(PIC_H / 17) < PIC_H,   else floor(PIC_H / 17)

The block does not check the rule. With other values some regions get no samples or wrong sample counts, and
the solver's weights are then wrong without ``solve_error`` (for 1280 x 720, rounding up alone gives
``REG_W = 6`` where the rule gives 5).

Within a picture the block takes one beat per cycle. ``pic_ready`` drops only when a picture's first beat comes
while the previous picture's histogram is still being written, which ends about 34 cycles after that picture's
last beat.

Window and CTU link
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 36 38

   * - ``win_dest``
     - Target
     - ``win_addr``
     - ``win_data``
   * - 0
     - L0 window
     - ``row x 16 + col`` (row 0 to 127, col 0 to 15)
     - 12 samples, sample ``j`` (``j = 0`` leftmost) in bits ``10j+9 : 10j``, bits 127:120 ignored
   * - 1
     - L1 window
     - as for L0
     - as for L0
   * - 2
     - CTU buffer 0
     - ``{R[5:0], g[1:0], h}`` in bits 8:0, bits 10:9 zero
     - 8 samples, sample ``j`` in bits ``16j+9 : 16j``, the top 6 bits of each 16-bit container ignored
   * - 3
     - CTU buffer 1
     - as for buffer 0
     - as for buffer 0

A window word (row ``r``, column ``c``) holds samples ``x = 12c .. 12c+11`` of window row ``r``. A CTU beat
carries half of the 16-sample group ``g`` of CTU row ``R``. Half ``h = 0`` holds samples ``16g .. 16g+7`` and
``h = 1`` the next eight. The two halves of one word are sent as ``h = 0`` and then ``h = 1`` on consecutive
transfers to the same destination, with no transfer of any destination between them. The word is written when the
``h = 1`` half arrives.

The block takes one beat per cycle. ``win_ready`` drops only in reset. For a beat transferred in cycle ``t``, a
read of the same word by an engine granted in cycle ``t + 1`` or earlier sees the old word, and one granted in
``t + 3`` or later sees the new word. Engine reads of the target macro are refused in ``t + 2``. An ``h = 0`` CTU
beat writes nothing and refuses no read.

The motion estimator orders fills and evaluations. A pair reads the windows and its CTU buffer from its first
position until its last, and its cost is exact only if none of the words it reads is written meanwhile. Writing the
other CTU buffer while pairs use one is the normal double-buffered use and does not disturb them.


AHB-Lite slave
==============

The slave takes word accesses only. An address phase is taken at a rising edge of ``hclk`` with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` all 1, so ``NONSEQ`` and ``SEQ`` are transfers and ``IDLE`` and
``BUSY`` get a zero-wait OKAY. ``ahb_hwdata`` is taken in the data phase. ``ahb_hburst`` and ``ahb_hprot`` are
ignored, every beat of a burst is a single access, and ``ahb_haddr[1:0]`` is ignored.

* Any access with ``ahb_hsize`` other than word ends with an ERROR response and has no effect.
* Addresses 0x000 to 0x0FC are answered by the ``hclk`` side with no wait states.
* Addresses 0x100 to 0xFFC are core registers. The slave holds ``ahb_hreadyout`` low while the access crosses to
  the core and back, at most 16 ``hclk`` cycles at the rated clocks when the core is out of reset.
* While the core is in reset, as ``HSTAT.core_in_reset`` shows, every access to 0x100 and above ends with an ERROR
  response and has no effect.
* Unmapped addresses read 0 and ignore writes, with an OKAY response. Writes to read-only registers are ignored.
  Bits not listed read 0, and writes to them are ignored.

An ERROR response takes two cycles: ``ahb_hreadyout = 0`` with ``ahb_hresp = 1``, then ``ahb_hreadyout = 1`` with
``ahb_hresp = 1``. ``ahb_hrdata`` is undefined with an ERROR and after a write. No register has a side effect on
read.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 14 10 13 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - see text
     - block identifier, one value for each revision
   * - 0x004
     - ``HSTAT``
     - RO
     - see text
     - bit 0 ``core_in_reset``
   * - 0x100
     - ``PIC_SIZE``
     - RW
     - 0
     - [9:0] ``PIC_W``, beats per line (59 to 960). [28:16] ``PIC_H``, lines (17 to 4320)
   * - 0x104
     - ``REGION``
     - RW
     - 0
     - [5:0] ``REG_W``, beats per region column (2 to 32). [24:16] ``REG_H``, lines per region row (1 to 255).
       Both follow from ``PIC_SIZE`` by the region rule
   * - 0x108
     - ``STATS_SLOT``
     - RW
     - 0
     - [1:0] slot written by the next picture and current slot of the solver
   * - 0x10C
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``stats_busy``, bit 1 ``solver_busy``, bit 2 ``solve_error``, bit 3 ``picture_done`` (write 1 to
       clear). From A1 on also bit 4 ``solve_ignored`` (write 1 to clear)
   * - 0x110
     - ``RATIO``
     - RW
     - 0x00005530
     - [7:0] ``RATIO_LO``, [15:8] ``RATIO_HI``, unsigned Q2.6 (reset 0.75 and 1.33)
   * - 0x114
     - ``SOLVE``
     - WO
     - 0
     - [3:0] slot mask. A write starts the solver. Reads 0
   * - 0x118
     - ``DENOM``
     - RW
     - 0
     - [2:0] ``LOG2_DENOM``. From the margin revision on also [15:8] ``MARGIN``, the cost margin in units of 16
   * - 0x120, 0x124, 0x128, 0x12C
     - ``WEIGHT_0`` to ``WEIGHT_3``
     - RW
     - 0
     - [7:0] ``delta``, signed. [15:8] ``offset``, signed, in 8-bit units
   * - 0x130
     - ``STATS_ADDR``
     - RW
     - 0
     - [7:0] address, [9:8] macro in the slot (0, 1 or 2), [13:12] slot. A write starts a read-back
   * - 0x134
     - ``STATS_LO``
     - RO
     - undefined
     - bits 31:0 of the word of the last read-back
   * - 0x138
     - ``STATS_HI``
     - RO
     - undefined
     - bits 63:32 of that word
   * - 0x13C
     - ``DMAX``
     - RO
     - 0
     - [2:0] ``Dmax`` of slot 0, [6:4] slot 1, [10:8] slot 2, [14:12] slot 3, from the last ``SOLVE``, 0 for a
       slot it did not solve

``ID`` reads 0x57504501 on the base revision (A0), the margin revision and B0, and 0x57504502 on A1. Software
can tell from it whether ``STATUS.solve_ignored`` exists.

``ID`` and ``HSTAT`` live in the ``hclk`` domain and always answer. ``HSTAT.core_in_reset`` is the core reset state
seen through a synchroniser. It becomes 1 at most 4 ``clk`` plus 4 ``hclk`` cycles after ``rst_n`` falls, and 0 at
most 4 ``clk`` plus 4 ``hclk`` cycles after it rises, so at most 8 ``hclk`` cycles at the rated clocks.

``STATUS.stats_busy`` is 1 from the first beat of a picture until its histogram is written, and then
``picture_done`` is set, about 36 ``clk`` cycles after the picture's last beat. ``picture_done`` stays set until
software writes 1 to bit 3. If a picture finishes in the same cycle as that write, the bit stays set.
``solver_busy`` is 1 while the solver runs. ``solve_error`` is set when a slot of the mask had no kept region, and
is cleared when the next ``SOLVE`` starts. A write to ``SOLVE`` while ``solver_busy`` is 1 is ignored.

From A1 on, such an ignored write sets ``solve_ignored`` (bit 4), so that a read of ``STATUS`` after that write's
OKAY returns bit 4 at 1. Software clears it by writing ``STATUS`` with bit 4 at 1, and a read after that write's
OKAY returns 0 unless a later ``SOLVE`` write was ignored. Bits 3 and 4 are cleared independently, and a write with
bit 4 at 0 leaves it alone. The core's reset clears it, and an AHB reset alone keeps it. On A0, the margin
revision and B0, bit 4 reads 0.

The solver writes ``DENOM`` and the ``WEIGHT_k`` entries of the slots it solved. Entries of slots it did not solve
keep their values, and so does ``DENOM`` if it solved none. Software programs ``PIC_SIZE`` and ``REGION`` before the
first picture and changes them only while ``stats_busy`` and ``solver_busy`` are 0. ``STATS_SLOT`` can be written at
any time. The statistics take it at a picture's first beat, and the solver copies it when a ``SOLVE`` starts, so a
write takes effect at the next picture and the next solve. A picture can run during a solve when it writes a slot
that is neither the solver's current slot nor in its mask. With three references in the mask no such slot is
left, and that solve must end before the next picture starts.

A write to ``STATS_ADDR`` reads statistics macro ``3 x slot + macro`` at the address given. The word is in
``STATS_LO`` and ``STATS_HI`` for the next register access, because an access to ``STATS_ADDR``, ``STATS_LO`` or
``STATS_HI`` waits on the bus until the previous read-back has been answered. Read-back is defined while
``stats_busy`` and ``solver_busy`` are both 0. A write with macro field 3 starts no read-back, and ``STATS_LO`` and
``STATS_HI`` keep the previous word.

.. list-table:: Statistics words
   :header-rows: 1
   :widths: 26 37 37

   * - Word
     - ``STATS_LO``
     - ``STATS_HI``
   * - region (macro 0 or 1)
     - ``{Q[5:0], S[25:0]}``
     - ``{2'b00, Q[35:6]}``
   * - histogram (macro 2, address 0 to 31)
     - ``{7'b0, count[24:0]}``
     - 0
   * - unused (macro 2, address 32 to 255)
     - undefined
     - undefined

Cost margin
-----------

The margin revision and B0 have the field ``MARGIN`` in ``DENOM[15:8]``, read and write, reset 0. In the base it
reads 0 and ignores writes, like any unlisted bit. A pair is dropped only when its running cost exceeds its
context's best plus ``16 x MARGIN``, and that sum is held at 262,143 instead of wrapping. A new block's pairs,
whose best starts at 262,143, are therefore never dropped before the first of them completes. The best pair and
its cost never depend on ``MARGIN``, only the completed count does, and with ``MARGIN = 0`` the block behaves
exactly as the base.

``MARGIN`` shares its register with ``LOG2_DENOM``, so software writes both fields together. The solver writes
``LOG2_DENOM`` alone and leaves ``MARGIN`` as it is. A write takes effect for the drop compares a few cycles after
it lands in the core, so it is in force for every compare after its OKAY, and it needs no new round or block. A
pair running while the write lands is compared under the old margin until then and under the new one after, and a
pair once dropped stays dropped. Software that wants an exact completed count changes ``MARGIN`` between rounds.

Register crossing
-----------------

An access to a core register crosses with a four-phase request and acknowledge. The ``hclk`` side captures the
address, write flag and write data into flops without reset in the data phase, raises the request three ``hclk``
cycles later, and holds all of them until the acknowledge returns. The core side sees the request through a
two-flop synchroniser, copies the held flops, performs the access, and returns the read data in flops without
reset together with the acknowledge. After its own reset, each side waits for the other side's handshake signal
to be low before it counts a new edge.

Seen from the bus, core-register accesses are strictly serial. A write that completes with OKAY has already been
applied in the core, so a following read returns the new value, and a candidate transferred after that OKAY is
evaluated with the new weights.


Resets at the ports
===================

Both resets are asserted and released through three-flop synchronisers. We count rising edges of a domain's
clock from the first one at which the synchroniser samples the new reset level (in silicon it may be one edge
later). Both clocks must run during reset, and each reset must last at least the minimum length given in the *WPE
block specification*, Resets: ``rst_n`` at least 16 ``clk`` and 4 ``hclk`` cycles, ``hresetn`` at least 4
``hclk`` and 16 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Behaviour at the ports
   * - ``rst_n`` falls
     - Link transfers can still take place at the first three ``clk`` edges with ``rst_n`` low. Candidates and
       picture beats taken there are lost, a window or CTU beat may or may not be written, and a result taken
       there has left the block. ``cand_ready``, ``pic_ready``, ``win_ready`` and ``res_valid`` fall at the third
       edge, so they are 0 at every edge from the fourth with ``rst_n`` low to the fourth with ``rst_n`` high, and
       no link transfer takes place while the core is in reset. ``res_data`` is undefined while ``res_valid`` is 0.
   * - ``rst_n`` rises
     - The core logic is reset for the last time at the third ``clk`` edge with ``rst_n`` high. The ready and
       valid outputs can rise after the fourth edge, so the first link transfer can take place at the fifth.
       Contexts and the result queue are empty, and core registers hold their reset values. Window, CTU and
       statistics memories keep their contents. Core-register accesses end with ERROR until
       ``HSTAT.core_in_reset`` reads 0.
   * - ``hresetn`` falls
     - The slave still takes address phases at the first two ``hclk`` edges with ``hresetn`` low. From the third
       edge it is in reset. It drives ``ahb_hreadyout = 1`` and ``ahb_hresp`` OKAY and takes no address phase. The
       fabric master shares ``hresetn`` and drives ``IDLE`` from the third edge, as AHB-Lite requires of a master
       in reset. A core-register access still waiting at the third edge is dropped. The core and its links carry
       on.
   * - ``hresetn`` rises
     - The slave is reset for the last time at the second ``hclk`` edge with ``hresetn`` high. A master released
       with ``hresetn`` can start a transfer at either of these two edges. ``ID`` and ``HSTAT`` answer it normally,
       and a core-register or sub-word transfer ends with ERROR and has no effect. From the third edge on,
       transfers are taken as usual. The first core-register access can wait a few extra cycles while the
       crossing settles.

During a core reset alone, ``ID`` and ``HSTAT`` answer normally and core-register accesses end with ERROR.
During an AHB reset alone, the links, the statistics and the solver carry on, and core registers keep their
values.


Grant order
===========

Engines meet in the window and CTU macros, and the engine that waits for another shows at the ports in the timing
of the results and of ``cand_ready``. When two engines read one macro at different addresses in one cycle, the
engine ahead in the grant order goes first. In the base and margin revisions that is the lower engine index.

In B0 the order rotates by one engine at every block. A block starts with the first candidate of a round with
``first_block = 1``, of either context, and the new order applies from the second cycle after that candidate's
transfer, so to every read of the new block. Counting block starts from 0 after a core reset, block ``n`` takes
engine ``n mod 4`` first, then ``n + 1 mod 4`` and so on. A core reset puts engine 3 first, so the first block after
reset has the base order. Every grant until the next block start uses the same order, also for the other context's
pairs. The rule that gives each candidate its engine is the same in every revision.

Ordering and collisions
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two engines read one bank or CTU macro at the same address in one cycle
     - One read serves both, and neither waits.
   * - Two engines read one bank or CTU macro at different addresses in one cycle
     - The engine ahead in the grant order is granted and the other repeats the position in the next cycle. Costs
       and results do not change. Each pair finishes later by its own refused cycles, and the result follows the
       last pair of the round to finish. The latency bound no longer applies.
   * - A DMA write meets an engine read of the same macro in one cycle
     - The write wins and the engine repeats the read a cycle later. A write to another word of the macro only
       delays the pair. A write to a word that a pair in flight reads makes that pair's cost undefined, because
       the port does not show which of its reads fall before the write.
   * - A CTU write into the buffer that pairs in flight read
     - Costs of those pairs are undefined. Everything else, including the link protocol and the count of results,
       stays correct. Writes to the other buffer have no effect on them.
   * - A window fill overlapping evaluation
     - Pairs that read a word written during their evaluation get undefined costs. Other pairs get exact costs but
       can be delayed by refused reads.
   * - Two pairs of one context finish in the same cycle
     - They are compared together with the context's best. The lower cost wins, and between equal costs the pair
       accepted first.
   * - Equal costs
     - The candidate accepted first wins, including a best held from an earlier round of the same block. The
       outcome does not depend on finishing order, engine index or arbitration scheme.
   * - Results of both contexts ready in the same cycle
     - The round that started first leaves first. Each context's results stay in round order.
   * - A round larger than ``ENGINES``, a ``round_size`` of 0, or a count that does not match ``round_size``
     - Illegal. The behaviour is undefined. The testbench asserts against it on the candidate port, and the
       dispatch asserts that every round's last flag comes with its round size.
   * - A round with idle cycles between its candidates
     - Legal. The later candidates are accepted as they arrive. The result is timed from the last candidate, so
       the latency bound does not apply to the round's earlier candidates.
   * - A round's first candidate right after another round's last candidate
     - ``cand_ready`` is low for one cycle after every round's last candidate, so the next round starts two
       cycles after it at the earliest.
   * - A round's first candidate when its context still has a result pending
     - ``cand_ready`` stays low until that result has entered the result queue. Then the round is accepted as
       usual.
   * - Rounds of the two contexts interleaved inside a round
     - Illegal. The behaviour is undefined, and the testbench asserts against it on the candidate port.
   * - A CTU half-word pair interrupted (``h = 0`` not followed directly by the ``h = 1`` half of the same word to
       the same buffer)
     - Illegal. The block does not check the pairing. An ``h = 1`` beat writes its word with the last ``h = 0``
       half taken for either buffer, so the word it names is undefined until rewritten. An ``h = 0`` beat writes
       nothing. The link and the windows are not affected. The testbench asserts against it.
   * - ``pic_sof`` in the middle of a picture
     - The unfinished picture is abandoned without a histogram or ``picture_done``, and a new picture starts in
       the slot named by ``STATS_SLOT``. If that is another slot, the abandoned slot holds undefined words until it
       is written again.
   * - A write to ``WEIGHT_k`` or ``DENOM``, or a solver update, while candidates are in flight
     - Candidates dispatched before the change use the old values and candidates dispatched after it the new
       ones. A candidate dispatched while the solver writes the table can see a mix, because ``DENOM`` is written
       at the end of the first pass and the entries during the second, so the estimator should hold its
       candidates while ``STATUS.solver_busy`` is 1.
   * - A write to ``MARGIN`` while pairs run (margin and B0)
     - Drop compares take the new margin a few cycles after the write lands, before its OKAY. A pair running
       meanwhile is compared under the old margin before that and the new one after, so its round's completed
       count can lie anywhere between the counts of the two margins. The best pair and its cost do not change.
   * - An AHB write and the solver updating the same ``WEIGHT_k`` or ``DENOM``
     - In the same ``clk`` cycle the solver's value remains. Otherwise the later write remains, and software cannot
       tell the order, so it should not write the table while ``solver_busy`` is 1.
   * - ``picture_done`` set and cleared in the same cycle
     - The bit stays set.
   * - An AHB access to a core register during a core reset
     - ERROR response, no effect. ``ID`` and ``HSTAT`` answer normally.
   * - A core-register access in flight when ``rst_n`` falls
     - It ends with OKAY or ERROR. A write has no effect after the reset either way, since the core registers
       return to their reset values. Read data is valid only with OKAY.
   * - A core-register access right after ``rst_n`` rises
     - ERROR with no effect until ``HSTAT.core_in_reset`` reads 0, then normal. The first access after the
       reset therefore usually ends with ERROR.
   * - A core-register write in flight when ``hresetn`` falls
     - The write lands exactly once or not at all, and never with mixed address or data. It does not land if
       the reset reaches the slave before the request has gone out, three ``hclk`` cycles after the data phase.
       Core registers keep their values.
   * - An access right after ``hresetn`` rises
     - With its address phase at the first or second ``hclk`` edge with ``hresetn`` high, a core-register or
       sub-word access ends with ERROR and has no effect, and ``ID`` and ``HSTAT`` answer normally. From the third
       edge the access is taken normally. A core-register access may wait a few extra cycles until the crossing
       has settled, and is never merged with one from before the reset.
   * - ``STATS_ADDR``, ``STATS_LO`` or ``STATS_HI`` accessed while a read-back is under way
     - The access waits on the bus until the read-back has been answered, then completes normally.
   * - ``SOLVE`` written while the solver runs
     - Ignored.
