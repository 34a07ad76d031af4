=============
Design review
=============

The plan of the WPE block was reviewed before any design work, by reviewers who had only the requirements and
the plan, and a second review of the same kind followed. Both worked concrete cases through the plan by reading,
arithmetic and small models of the grant rules, and ran no design flow. The plan was fixed after each, with no
requirement eased. Findings of the first review are numbered R1 to R9 and those of the second S1 to S4. A finding
is serious when it misses a requirement or gives a wrong result, and minor when it only eats margin.

The last column gives the results on the frozen RTL. The testbench runs come from the sign-off command's design
and bench stages, and the layout figures from run 08 and its whole sign-off run (``runs/08_signoff.rst``), at
every corner with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 16 20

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
     - Table recounted. Counted as the testbench sees it, a lone candidate takes 45 cycles and the first
       candidate of a back-to-back round ``44 + ENGINES``, so four engines meet the bound with no stage to spare
       and five engines are ruled out.
     - bench run workload (latency figure against 48), sign-off timing of the pipeline
     - workload passes with latency 48. Run 08 meets setup at every corner, worst slack +14.9 ps at SS
   * - R2
     - A bit-serial best-pair select cannot fit one cycle. Eighteen dependent bit steps of 18-bit costs take 580
       to 720 ps at the slow corner against about 540 ps usable.
     - serious
     - The select is a parallel compare of the finishing costs with the context's best. The bit-serial search
       moved to the solver's outlier filter, where time is plentiful.
     - sign-off timing of the select path, bench runs order and contexts
     - order and contexts pass. Run 08 meets setup on every path, the select included
   * - R3
     - Reads of the same word counted as conflicts. Engines accepted back to back want the same CTU word one cycle
       apart. The round ((87,56),(89,56)), ((89,56),(87,56)), ((88,55),(88,57)), ((88,57),(88,55)) refused
       engine 3 for 23 cycles, and 1,998 of 2,000 random rounds of that kind stalled. Five engines would need five
       CTU reads a cycle from four macros.
     - serious
     - A conflict is the same macro at a different address. Reads of one word are shared, for window banks and
       CTU macros alike. Each engine reads its CTU word once per block row, and the walk is row by row.
     - bench run conflicts (these vectors and a round one position apart, no refused cycle, and a round with
       real bank conflicts), bench run workload
     - conflicts and workload pass. The refusal side is covered by the refusals case in the conflicts run: five
       rounds whose refused cycles fall on the pair that holds the round's best, with the latency checked against
       the model's refused cycles (38 seen). It fails on an RTL copy whose grant ignores window clashes
   * - R4
     - Pairs of a round can finish out of order. The round ((75,34),(157,47)), ((75,34),(156,49)),
       ((76,31),(154,49)), ((73,35),(155,51)) on block (3,0) finished in cycles 31, 32, 36 and 34, so a result
       timed from the last candidate missed a pair. Ties settled by finishing order also differed between fixed
       and rotating priority.
     - serious
     - Each context issues the result once its last candidate is dispatched and no engine holds one of its
       pairs. Each candidate carries its order in the round, and the select ranks by cost and then by order, a
       best from an earlier round winning ties.
     - bench run order (these vectors and a tie round), the same tie round under rotating priority
     - order passes. Under rotating priority (B0 copy) the rotate case and the B0 expectations of the order,
       conflicts, contexts and weights cases pass with the same best pairs and costs
   * - R5
     - The cost-margin ECO overflowed the threshold. A first-of-block best of 262,143 plus 16 wraps to 15 in 18
       bits, so every pair of the block's first round is dropped after position 0. A best of 260,000 plus 4,080
       wraps to 1,936.
     - serious
     - The ECO loads the threshold with best plus margin saturated at 262,143. The base threshold register keeps
       its width.
     - ECO bench tests with margin 255 on a first-of-block round and on a best near the top of the range
     - the margin case passes on the margin and B0 copies, and fails with the saturation removed
   * - R6
     - The floorplan sketch was too wide. The window rows and their channel took 248 of 260 um of height, so the
       CTU and statistics blocks had to sit beside the rows, and with 20 um pin channels the widths added to about
       402 um against 390.
     - serious
     - Pin channels sized from track demand at 14 um. The blocks now take 358.4 um of the core width and leave
       the rest to the west strip.
     - first floorplan run record with the macro picture, floorplan check script
     - frozen outline: core 390.96 x 259.20 um at 55.16 %, west strip 32.5 um, central channel 71.2 um. Run 08
       routes with no overflow and no router violation
   * - R7
     - The south output budget was timed from the clock port, so a tree latency of about 275 ps left
       ``pic_ready`` and ``win_ready`` about 90 ps short. This does not hold, because budgets count from the mean
       clock arrival at the registers. What remains is that every register on a port path must lie within about
       30 ps of that mean.
     - minor
     - Port registers are balanced to the mean arrival, and our own script reports their spread.
     - runs 06 to 08, sign-off clock check, own port spread check
     - run 08: 24.1 ps at worst in func (limit 33.7). Own check within 20.5 ps at SS and 18.6 at FF
   * - R8
     - The weighting multiply is near the period. A fully added 10 x 9 product was estimated at about 710 ps with
       LVT and OCV against 653 ps, and about 590 ps with SLVT.
     - minor
     - The multiply is a Booth-coded carry-save stage that leaves the final add to the next stage, and it gets
       SLVT first, within the 32 % share. No spare pipeline stage is left as a reserve (R1).
     - sign-off timing, Vt share check
     - run 08 meets setup, worst slack +14.9 ps at SS, with 14.4 % SLVT
   * - R9
     - A round could wait behind the other context. With engines freed one at a time by drops, a round's first
       candidate started in cycle 51 and the other three in 65 to 67, so the first candidate saw its result 61
       cycles after acceptance.
     - serious
     - A round holds at most ``ENGINES`` candidates, its first candidate carries the round size, and it is
       accepted only when the whole round can start without waiting. S1 later refined the rule.
     - bench run contexts (two contexts, early drops, latency of every candidate)
     - contexts passes, every back-to-back round within 48 cycles
   * - S1
     - Requiring all of a round's engines to be free at once costs throughput. Round A is accepted in cycles 0 to 3
       and its engines come free in 32 to 35, so round B waits until 35. That gives four pairs per 35 cycles, 0.91
       of the requirement. Smaller rounds and a single context do worse.
     - serious
     - Fixed. A round's first candidate is accepted when, for every ``k``, at least ``k + 1`` engines are free
       within ``k`` cycles. Round B is then accepted in cycles 32 to 35.
     - bench run workload (pairs per 32 cycles at least ``ENGINES``)
     - workload passes with 4.000 pairs per 32 cycles
   * - S2
     - A context could take a new round before its previous result. Block A's round of two in context 0 is
       accepted in cycles 0 and 1, and block B's first round in context 0 from cycle 2. B's first-of-block flag
       resets the best while A runs, A's costs compete as B's, one result is issued for two rounds, and the
       estimator waits for the other one forever.
     - serious
     - Fixed. A round's first candidate is not accepted until the previous result of its context has entered the
       result queue. The interface specification states the rule.
     - bench run contexts (a round offered while its context has a result pending)
     - contexts passes
   * - S3
     - Candidates of two contexts interleaved on the one link could deadlock it. In the stream A1 (round of four),
       B1 (round of two), A2, B2, A3, A4, A1 reserves the other engines, B1 finds none, and A2 to A4 are stuck
       behind it. Without reservation A3 waits about 30 cycles behind the other context.
     - serious
     - Handled by the link rule. The candidates of a round are sent contiguously, and contexts interleave only
       between rounds.
     - the testbench's candidate-port monitor in every bench run, the dispatch's assertion that a round's last
       flag comes with its round size, bench run contexts
     - no assertion fired in the 12 runs
   * - S4
     - An asynchronously asserted reset fed synchronous-reset logic. If ``hresetn`` falls just before the edge
       that launches a register write, some address and data flops clear and the request flop does not. The core
       then performs a wrong write, which survives because only ``hclk`` was reset. ``rst_n`` could likewise make
       ``cand_ready`` or ``res_valid`` metastable at a running neighbour. RTL simulation and the crossing's maximum
       delay constraints do not show it.
     - serious
     - Fixed. Both edges of each reset pass a three-flop synchroniser before the reset reaches any logic, with
       the port handshake flops one edge ahead of the logic behind them. The crossing's held address and data
       flops have no reset and stay stable until the handshake ends.
     - bench runs reset_core, reset_ahb and reset_both (reset start swept over every ``hclk`` cycle of one
       transfer), sign-off timing of the reset paths
     - reset_core, reset_ahb and reset_both pass. Run 08 passes the sign-off constrained and crossings checks

The first review also confirmed several points. Every window bank holds exactly 256 words and an
8-sample run always lies in two different banks, the CTU buffers and the statistics regions fit their macros, the
region sums fit 26 and 36 bits, the link fields fit 64 bits, and the pin counts per edge are 132 west, 228 south
and 129 north. The SRAM read path (about 306 ps, an estimate on the typical-only SRAM Liberty), a crossbar stage
across half a row (about 390 ps) and the accumulate loop (about 538 ps) fit the period. Both ECOs were estimated
at 100 to 160 instances, and five engines stay under the sign-off limit of about 110,000 cells. IR drop was not
checked, since the plan then gave no strap widths.

Changes made during implementation
==================================

Three changes were made while the RTL was written: the three-flop reset synchronisers with the early port stage,
``cand_ready`` decided a cycle ahead, and the two-pass solver. They were then checked against the requirements
and both specifications by reading the RTL and the testbench and by running the bench and small probes. Findings
are numbered C1 to C3 with a letter for each point.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - C1a
     - No link transfers from the fourth ``clk`` edge after ``rst_n`` falls to the fourth after it rises, and a
       beat taken at the third edge after the fall is dropped as the interface specification says.
     - holds
     - none needed
     - bench run reset_core
     - passes
   * - C1b
     - The AHB slave's reset ends two ``hclk`` edges after ``hresetn`` rises, and ``ahb_hreadyout`` is 1
       throughout. A master released with ``hresetn`` could put a core-register write at either edge, see OKAY,
       and lose it. This broke the rule that no port accepts a transfer while the logic behind it is in reset.
     - serious
     - Fixed in the RTL. Two flops without reset answer a core-register or sub-word transfer at those edges with
       the two-cycle ERROR response. They rely on an AHB-Lite master driving ``IDLE`` in reset.
     - bench run reset_ahb (a write at the first, second and third edge, ID and HSTAT reads, a byte read), the
       four-state X check with ``IDLE`` in reset
     - reset_ahb passes, and fails on an RTL copy without the refusal
   * - C1c
     - The minimum reset lengths cover the synchronisers, the port stage and the register crossing with one
       domain reset alone. A write cut by ``hresetn`` lands once or not at all.
     - holds
     - none needed
     - bench runs reset_ahb and reset_both (reset swept over every ``hclk`` cycle of a write)
     - pass
   * - C1d
     - In scan mode both synchroniser outputs are the raw reset, and the synchroniser flops stay in the chains.
     - holds
     - none needed
     - scan shift simulation on the routed netlist
     - passes, 16 chains
   * - C1e
     - The bench dropped every valid as soon as ``rst_n`` fell, and its monitor held ready and valid low only up
       to the third edge after the release, where the specification says the fourth.
     - minor
     - Bench extended. Valids stay high through the fall, the handshakes at the three edges after it are
       checked, and the monitor holds ready and valid low up to the fourth edge after the release.
     - bench run reset_core
     - passes, and fails on RTL copies with the port reset moved by one edge
   * - C2a
     - ``cand_ready`` decided a cycle ahead neither overflows the next-pair register nor loses, repeats or
       reorders a candidate, and cannot deadlock under ``res_ready`` backpressure, because the context rule never
       waits on ``res_ready``.
     - holds
     - none needed
     - bench runs workload, contexts and backpressure, which predict every handshake from the model
     - pass
   * - C2b
     - The interface specification did not say that ``res_ready`` must not wait for a candidate transfer. With
       four results owed such an estimator would deadlock the link. The exact ready rule is given only in the
       block specification.
     - minor
     - The interface specification states the ``res_ready`` rule. The ready rule stays in the block
       specification, to which the interface specification points, because it depends on the engines' state.
     - \-
     - text only
   * - C3a
     - The two-pass solver gives exactly the specified results (keys, filter, moment sums, divisions, square
       root, ``Dmax`` from 7 down, ``D`` and the rounding of weights and offsets). The specification's worked
       example comes out as stated.
     - holds
     - none needed
     - solver unit test, bench run stats_mid (two SOLVEs, ``DMAX`` read after each)
     - pass
   * - C3b
     - If software breaks the region rule (for 1280 x 720, rounding up gives ``REG_W = 6``), some regions get no
       samples or wrong sample counts, and the weights come out wrong without ``solve_error``.
     - serious if the rule is broken
     - Not changed in the RTL. The rule is software's, as the specification has it from the start, and the
       interface specification now gives the formula and says what happens otherwise.
     - \-
     - open as a weakness. No test drives the block outside the rule
   * - C3c
     - ``LOG2_DENOM`` is written at the end of the first pass and the weight entries during the second, so for
       about 27,000 cycles a slot's table mixes the new denominator with old entries.
     - minor
     - The interface specification tells the estimator to hold its candidates while ``solver_busy`` is 1.
     - \-
     - text only

Review of the late changes
==========================

The same four parts then went to a reviewer who had only the requirements and the two specifications: the reset
synchronisers with the early port stage, ``cand_ready`` decided a cycle ahead, the two-pass solver, and the spare
cells for both ECOs. The review worked by reading, arithmetic and a cycle model of the dispatch, engines, contexts,
result queue and grant transcribed from the RTL, and a bit-width model of the solver. Findings are D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - D1
     - Rounds A (context 0, four candidates, cycles 0 to 3) and B (context 1, four candidates, 32 to 35) cost 0,
       and round C (context 0, one candidate, cycle 64) is dropped at position 2. C and B push in the same cycle,
       79, and the queue put context 0 first, so B's result came in cycle 81, 49 cycles after B0, with no refused
       read and ``res_ready`` high. The model found 2 such rounds in 10,990 random ones with drops.
     - serious
     - Fixed in the RTL. The dispatch keeps the context of the latest round start, and when both contexts push,
       the other one goes first. The younger round then leaves at most 47 cycles after its first candidate.
     - bench run ``push_tie`` (the stimulus above, latency of every round checked)
     - see Testbench runs
   * - D2
     - The 4 pairs per 32 cycles hold only for rounds of ``ENGINES`` candidates on alternating contexts. Rounds of
       1 to 3 give 1.42, 2.78 and 3.10 pairs per 32 cycles on two contexts.
     - note
     - The specification's Throughput section states the condition. The requirement gives the figure for the
       engine count, which the workload run measures.
     - workload run
     - text only
   * - D3
     - The interface specification allowed ``STATS_SLOT`` to change only while nothing is busy, so a picture
       during a solve always wrote the solver's current slot. With two passes that can wrap a weight (2.5
       written as 0.5).
     - minor
     - Specification only. The solver copies ``STATS_SLOT`` when it starts and the statistics read it only at a
       picture's first beat, so it may now be written at any time, and software points the next picture at a
       slot that the solve does not read.
     - bench run ``solve_overlap``
     - see Testbench runs
   * - D4
     - The spare gates (two XOR2, one AOI22 and one OAI22 an island) are far fewer than the ECOs' new logic: about
       100 to 180 instances for the cost margin (two 18-bit saturating adds and an 8-bit register with its
       multiplexers) and 55 to 60 for the rotation. The four islands beside the drop compares serve neither ECO.
       The spare flops are enough.
     - minor
     - Not restocked. Each ECO places new cells, which the 300-instance budget allows, and takes spare flops and
       spare gates where they fit. The ECO run records count what was added, resized and moved.
     - ECO run records
     - see the ECO records

The review also worked through what holds. Both reset edges land as the specification states, and a write cut
by ``hresetn`` lands once or not at all. At the minimum length the core's reset flag stays up for at least 10.1
ns. No candidate waits inside the block or is lost in 3,000 random streams with drops and back-pressure. The
solver's arithmetic matches the specification on 20,000 random and extreme moment sets.

Review of the plan for a base with a grant reserve
==================================================

Before run 21 the plan to lay the base out again with B0's grant budget designed in went to one pass that had
the requirements, the plan and the run records of runs 12, 15, 16, 18 and 20. Findings are E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - E1
     - One reserve of 100 to 130 ps is too small for engine 0. Under lead 1 engine 0 is last in line, and its
       rotated grant reaches its loads at about 715 to 745 ps at SS (the trials measured 695 to 758 ps), 145 to
       175 ps after its free request, where its earliest loads need it by 611 ps. Engine 3 needs only about
       105 ps.
     - serious
     - Reserve set per grant, 160 ps for engine 0 down to 105 ps for engine 3, and the synthesis reads it too,
       since a layout-only reserve cannot gain that much across five gate levels.
     - run 21, reserve by load group and B0's ECO
     - met within 8 ps but at the clock-gate enables; B0 still missed by 45 to 99 ps
   * - E2
     - The reserve would leak into the ECO stage and the final reports, since every layout stage and the ECO stage
       read the same constraints. The margin ECO's repair would then resize cells on grant paths that it does not
       touch, against its 300.
     - serious
     - The reserve stands in a file of its own, read only by the base's synthesis, placement, clock tree and
       routing. The ECO stage, the final reports and the sign-off constraints never read it.
     - run 21, margin ECO's change count
     - 268 to 276 changed instances on r1, r2 and r5 (364 on r6, whose reserve also ran through the terms)
   * - E3
     - Judging at placement misses the worst endpoints. B0 fails at slot clock-gate enables, which sit on early
       clock pins that ideal clocks hide, and run 16 found placement estimates 40 ps off. FF hold of 10 to 12 ps
       on the base left the ECO's repair no room.
     - serious
     - Judged on the routed, extracted base with its clock tree, with hold at FF of at least 15 ps aimed at on
       the grant's loads.
     - run 21, reserve report
     - hold at FF 75 ps or more on the grant's loads; the clock-gate enables were the worst group, as found
   * - E4
     - Implementing the base again changes a released, signed-off A0 and makes the margin revision's pass void.
     - serious
     - Taken in part. No rule of the ECOs changes and A0's function does not change. The new base would be
       adopted only if A0 and the margin revision both read SIGNOFF PASS on it, and otherwise the base of
       release 1.1 stands.
     - run 21
     - not adopted; release 1.1's base stands
   * - E5
     - A cheaper route exists: a target that three attempts have missed may stand as an open row, and run 18 shows
       that B0's RTL closes when laid out whole.
     - serious
     - Not taken. The rule lets a miss stand; it does not stop an attempt at a cause that the records name, and
       run 18 is not an ECO. The hand-off fixes were made beside it, so that they stand whatever it gave.
     - runs 21 and 22
     - the attempt missed; B0's open rows stand

Review of the plan for the metal-only revision A1
=================================================

Before A1's feasibility step the plan to add ``STATUS.solve_ignored`` and a new ``ID`` to A0 by wiring placed
spares went to one pass that read the requirements, the plan, the specification, the register RTL, the ECO stage's
scripts and the margin revision's sign-off configuration. It ran no flow and had no netlist, so its net and
distance points were reasoned, not measured. Findings are M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 15 15

   * - ID
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - M1
     - The frozen clock-tree item keys sinks by name. Renaming a spare flop to its RTL register reads as one sink
       removed and one added, though pin, leaf and driver are unchanged, and keeping the spare's name breaks the
       layout-to-synthesis proof, which pairs registers by name.
     - serious
     - The renamed flop, old and new names, stands under ``except`` of ``[frozen]`` with its reason, as the margin
       revision's flops do.
     - ``wpe_a1`` sign-off, frozen group (run 23)
     - ``clock_tree`` passes with the two names excepted, ``base_layers`` reads 0 changes, and the proof paired
       the renamed flop with its register
   * - M2
     - The gate budget assumes nets that A0 likely lacks: ``solve_write`` exists only inside ``solve_begin`` and
       ``status_write`` only with ``wdata[3]``. The ECO stage places a new cell where no like spare is within
       15 um, runs repair and places fill again, any of which breaks the base layers.
     - serious
     - A feasibility step finds every term in A0's layout netlist by function before any commit. The layout edit is
       an explicit list of connections to named spares, routed incrementally, with no placement, repair or fill.
     - run 23 (terms, spares by island), ``base_layers`` in ``wpe_a1``
     - no ``SOLVE`` or ``STATUS`` write net, as found; the ``SOLVE`` address with the reset term and the solver's
       idle term exist, so 11 gates and one flop of two islands serve; instances unchanged, base layers frozen
   * - M3
     - The set path runs from the crossing's copied address flops through x1 spares that cannot be resized, where
       the margin revision's worst path had +6.4 ps at SS, and the spare flop's leaf was never timed. FF hold on A0
       is +11.6 ps.
     - serious
     - The feasibility step reads the spare flops' clock arrivals at SS and FF and estimates setup and hold of the
       new paths before wiring; a staging flop may take the decode a cycle earlier.
     - run 23, slack before and after
     - set path +137.2 ps estimated, +161.2 ps extracted at SS, hold +42.1 ps at FF; read path +87.3 ps; no staging
       flop needed
   * - M4
     - The sign-off DRC draws 216 of 1,080 windows, so A1's rewired spare pins may never be checked by the deck.
     - serious
     - A1's record lists the windows that its rerouted nets cross, from the DEF difference, and draws seeds until
       each has been checked, or lists it as unchecked.
     - run 23, DRC section
     - 41 windows crossed; eight draws on A1's GDS, each with 0 violations, reached 31 of them, and the other 10
       were drawn by none of 20 draws and stay unchecked

Testbench runs
==============

The sign-off command's lock, design and bench stages ran on the RTL with all twelve runs passing.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it checks
     - Result
   * - workload
     - 60 rounds of four back-to-back candidates on alternating contexts, no conflict and no drop
     - BENCH PASS, 4.000 pairs per 32 cycles, latency 48
   * - conflicts
     - shared CTU and window reads without refusal, and a round with real bank conflicts
     - BENCH PASS
   * - order
     - pairs finishing out of order, a three-way tie
     - BENCH PASS
   * - contexts
     - two contexts, staggered drops, a context reused back to back, ``first_block`` resets, gaps inside rounds
     - BENCH PASS
   * - weights
     - every ``LOG2_DENOM`` with all pairs of weight entries, clipping at both ends
     - BENCH PASS
   * - backpressure
     - the contexts case with ``res_ready`` stalls, gaps in the window fill and a picture at the same time
     - BENCH PASS
   * - stats_small
     - one 480 x 272 picture, every statistics word read back
     - BENCH PASS
   * - stats_mid
     - three 712 x 400 pictures and two ``SOLVE`` writes, the second leaving out a slot that the first solved,
       statistics words and solver registers after each
     - BENCH PASS
   * - ahb
     - register map, reset values, field masks, unmapped addresses, ERROR responses
     - BENCH PASS
   * - reset_core
     - ``rst_n`` in mid-traffic with every valid held through the fall, then every link and a register access in
       the first cycles after it
     - BENCH PASS
   * - reset_ahb
     - ``hresetn`` at every phase of a register write, with the links running, and transfers at the first three
       ``hclk`` edges after the release
     - BENCH PASS
   * - reset_both
     - both resets at their minimum lengths, alone and together, and a core reset in every ``hclk`` cycle of a
       write
     - BENCH PASS

The new cases ride on these runs, since the sign-off command takes at most twelve. The conflicts run also plays the
refusals case (R3). The contexts run plays the handover case, a pair dropped in its last-position cycle while the
other context's pair waits on that engine, and the push tie of finding D1, held to 48 cycles. The stats_mid run
plays solve_overlap, a picture streamed into a free slot during a ``SOLVE`` (D3). The three reset runs sweep each
reset at its minimum length over every ``hclk`` edge of a register write and read, alone and together. Each new
check was seen to fail once, on an RTL copy with the fault or on a wrong expected value. The ECO revisions run the
same twelve runs on their patched copies, with the margin case after the ahb run and the rotate case after the
order run.
