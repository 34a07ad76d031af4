=============
Design review
=============

The plan of the WPE block was reviewed before any design work, by reviewers who had only the requirements and
the plan, and a second review of the same kind followed. Both worked concrete cases through the plan by reading,
arithmetic and small models of the grant rules, and ran no design flow. The plan was fixed after each, with no
requirement eased. Findings of the first review are numbered R1 to R9 and those of the second S1 to S4. A finding
is serious when it misses a requirement or gives a wrong result, and minor when it only eats margin.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 19 9

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - The latency table was one stage short. Position ``p`` is accumulated in cycle ``11 + p``, so position 31
       lands in 42, not 43. A lone candidate then took 45 cycles, a round of four back-to-back candidates exactly
       48 and a round of five 49, and the spare stages the table showed did not exist.
     - serious
     - Table recounted: 44 cycles from a round's last candidate, ``43 + ENGINES`` from its first. The bound is
       held for every candidate of such a round.
     - bench run workload (latency figure against 48), placed timing record of the pipeline
     - not yet run
   * - R2
     - A bit-serial best-pair select cannot fit one cycle. Eighteen dependent bit steps of 18-bit costs take 580
       to 720 ps at the slow corner against about 540 ps usable.
     - serious
     - The select is a parallel compare of the finishing costs with the context's best. The bit-serial search
       moved to the solver's outlier filter, where time is plentiful.
     - placed timing of the select path at SS, bench runs order and contexts
     - not yet run
   * - R3
     - Reads of the same word counted as conflicts. Engines accepted back to back want the same CTU word one cycle
       apart. The round ((87,56),(89,56)), ((89,56),(87,56)), ((88,55),(88,57)), ((88,57),(88,55)) refused
       engine 3 for 23 cycles, and 1,998 of 2,000 random rounds of that kind stalled. Five engines would need five
       CTU reads a cycle from four macros.
     - serious
     - A conflict is the same macro at a different address. Reads of one word are shared, for window banks and
       CTU macros alike. Each engine reads its CTU word once per block row, and the walk is row by row.
     - bench run conflicts (these vectors and a round one position apart, no refused cycle), bench run workload
     - not yet run
   * - R4
     - Pairs of a round can finish out of order. The round ((75,34),(157,47)), ((75,34),(156,49)),
       ((76,31),(154,49)), ((73,35),(155,51)) on block (3,0) finished in cycles 31, 32, 36 and 34, so a result
       timed from the last candidate missed a pair. Ties settled by finishing order also differed between fixed
       and rotating priority.
     - serious
     - Each context counts its pairs in flight and issues the result when the count reaches zero after the last
       candidate. Each candidate gets a sequence number, and the select ranks by cost and then sequence.
     - bench run order (these vectors and a tie round), the same tie round under rotating priority
     - not yet run
   * - R5
     - The cost-margin ECO overflowed the threshold. A first-of-block best of 262,143 plus 16 wraps to 15 in 18
       bits, so every pair of the block's first round is dropped after position 0. A best of 260,000 plus 4,080
       wraps to 1,936.
     - serious
     - The ECO loads the threshold with best plus margin saturated at 262,143. The base threshold register keeps
       its width.
     - ECO bench tests with margin 255 on a first-of-block round and on a best near the top of the range
     - not yet run
   * - R6
     - The floorplan sketch was too wide. The window rows and their channel took 248 of 260 um of height, so the
       CTU and statistics blocks had to sit beside the rows, and with 20 um pin channels the widths added to about
       402 um against 390.
     - serious
     - Pin channels sized from track demand at 14 um. The width table now sums to about 375 um of a core about
       387 um wide.
     - first floorplan run record with the macro picture, floorplan check script
     - not yet run
   * - R7
     - The south output budget was timed from the clock port, so a tree latency of about 275 ps left
       ``pic_ready`` and ``win_ready`` about 90 ps short. This does not hold, because budgets count from the mean
       clock arrival at the registers. What remains is that every register on a port path must lie within about
       30 ps of that mean.
     - minor
     - Port registers are balanced to the mean arrival, and our own script reports their spread.
     - clock-tree run record, sign-off clock check
     - not yet run
   * - R8
     - The weighting multiply is near the period. A fully added 10 x 9 product was estimated at about 710 ps with
       LVT and OCV against 653 ps, and about 590 ps with SLVT.
     - minor
     - The multiply stage gets SLVT first, within the 32 % share. The spare pipeline stage at four engines is the
       reserve.
     - placed timing at SS of the trial netlist, Vt share check
     - not yet run
   * - R9
     - A round could wait behind the other context. With engines freed one at a time by drops, a round's first
       candidate started in cycle 51 and the other three in 65 to 67, so the first candidate saw its result 61
       cycles after acceptance.
     - serious
     - A round holds at most ``ENGINES`` candidates, its first candidate carries the round size, and it is
       accepted only when the whole round can start without waiting. S1 later refined the rule.
     - bench run contexts (two contexts, early drops, latency of every candidate)
     - not yet run
   * - S1
     - Requiring all of a round's engines to be free at once costs throughput. Round A is accepted in cycles 0 to 3
       and its engines come free in 32 to 35, so round B waits until 35. That gives four pairs per 35 cycles, 0.91
       of the requirement. Smaller rounds and a single context do worse.
     - serious
     - A round's first candidate is accepted when, for every ``k``, at least ``k + 1`` engines are free within
       ``k`` cycles. Round B is then accepted in cycles 32 to 35.
     - bench run workload (pairs per 32 cycles at least ``ENGINES``)
     - not yet run
   * - S2
     - A context could take a new round before its previous result. Block A's round of two in context 0 is
       accepted in cycles 0 and 1, and block B's first round in context 0 from cycle 2. B's first-of-block flag
       resets the best while A runs, A's costs compete as B's, one result is issued for two rounds, and the
       estimator waits for the other one forever.
     - serious
     - A round's first candidate is not accepted until the previous result of its context has entered the result
       queue. The interface specification states the rule.
     - bench run contexts (a round offered while its context has a result pending)
     - not yet run
   * - S3
     - Candidates of two contexts interleaved on the one link could deadlock it. In the stream A1 (round of four),
       B1 (round of two), A2, B2, A3, A4, A1 reserves the other engines, B1 finds none, and A2 to A4 are stuck
       behind it. Without reservation A3 waits about 30 cycles behind the other context.
     - serious
     - The candidates of a round are sent contiguously, and contexts interleave only between rounds.
     - assertion on the candidate port in every bench run, bench run contexts
     - not yet run
   * - S4
     - An asynchronously asserted reset fed synchronous-reset logic. If ``hresetn`` falls just before the edge
       that launches a register write, some address and data flops clear and the request flop does not. The core
       then performs a wrong write, which survives because only ``hclk`` was reset. ``rst_n`` could likewise make
       ``cand_ready`` or ``res_valid`` metastable at a running neighbour. RTL simulation and the crossing's maximum
       delay constraints do not show it.
     - serious
     - Both edges of each reset are synchronised before the reset reaches any logic. The crossing's held address
       and data flops have no reset and stay stable until the handshake ends.
     - bench runs reset_core, reset_ahb and reset_both (reset start swept over every ``hclk`` cycle of one
       transfer), sign-off timing of the reset paths
     - not yet run

The first review also confirmed several points. Every window bank holds exactly 256 words and an
8-sample run always lies in two different banks, the CTU buffers and the statistics regions fit their macros, the
region sums fit 26 and 36 bits, the link fields fit 64 bits, and the pin counts per edge are 132 west, 228 south
and 129 north. The SRAM read path (about 306 ps, an estimate on the typical-only SRAM Liberty), a crossbar stage
across half a row (about 390 ps) and the accumulate loop (about 538 ps) fit the period. Both ECOs were estimated
at 100 to 160 instances, and five engines stay under the sign-off limit of about 110,000 cells. IR drop was not
checked, since the plan then gave no strap widths.

None of the covering tests has run yet. The bench runs named above are being written together with the
testbench and the reference model's case files. The contexts case must include a round offered while its context
still has a result pending (S2), and reset_both must sweep the start of a core reset across one register
transfer (S4). The ECO bench tests for R5 and the tie round under rotating priority for R4 are still to be
written, and come with the ECO patches. The layout records for R1, R2, R6, R7 and R8 come with the first
placement and routing runs.
