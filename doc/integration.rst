=====================
WPE integration notes
=====================

WPE is a hard block of one flat ASAP7 level, ``wpe``, with a die of 395.28 x 263.52 um (104,164 um2) and its origin
at the lower-left corner. The core is 390.96 x 259.20 um, 2.16 um inside the die on every side. The block holds 36
SRAM macros (16 ``fakeram_256x128`` window banks, 12 ``fakeram_256x64`` statistics macros and 8 ``fakeram7_64x256``
CTU macros), routes its signals on M2 to M7 and carries only supply on M8 and M9. It is handed over in four
revisions with the same outline and pins. A0 is the base revision, the frozen RTL and its layout. The margin
revision adds the cost margin as an ECO, B0 adds the rotating priority on top of it, and A1 adds a status bit and a
new ``ID`` to A0 in metal alone. Every figure below comes from run 12, the base revision's closed database, which
one call of ``make signoff`` built and checked from a clean checkout of commit 6b06d75. Its routed layout is byte
for byte that of run 11. Releases 1.0 (commit e1e78c0, run 17), 1.1 (commit cbf70d8, run 19) and 1.2 (commit
e392981, run 25) made the layouts again from a clean checkout, byte for byte those of runs 12, 15, 16 and, in 1.2,
23. The release notes list what each release carries.

Pins
====

The block has 489 signal pins, 132 on the west edge, 228 on the south edge and 129 on the north edge. The east edge
has none. Each group of the table is placed in one piece, in the order of its port names sorted by bus name and then
by bit, running from south to north on the west edge and from west to east on the south and north edges. Pins are
0.024 um wide, reach 0.084 um into the die, and stand 0.096 um apart inside a group, one per routing track. The span
gives the pin centres that run 12 built. The allowed range comes from the pin plan, so a later layout can move a
group within it.

=====  =====  =======================  =======================  ==========================
Edge   Layer  Group (count)            Span in run 12 (um)      Allowed range (um)
=====  =====  =======================  =======================  ==========================
west   M4     ``cand_`` (66)           y 136.81 to 143.05       y 136.76 to 253.52
west   M4     ``res_`` (66)            y 75.56 to 81.80         y 10.00 to 126.76
south  M5     ``win_`` (143)           x 71.05 to 84.68         x 34.70 to 187.64
south  M5     ``clk``, ``rst_n``       x 195.66 and 199.64      fixed at the centre
south  M5     ``pic_`` (83)            x 334.48 to 342.35       x 294.96 to 385.28
north  M5     ``scan_`` (34)           x 184.43 to 187.60       x 97.64 to 187.64
north  M5     ``hclk``, ``hresetn``    x 203.63 and 207.66      fixed east of the centre
north  M5     ``ahb_`` (93)            x 302.12 to 310.96       x 217.64 to 360.28
=====  =====  =======================  =======================  ==========================

The west groups face the motion estimator and the south groups the DMA. Within ``ahb_`` the order is ``haddr``,
``hburst``, ``hprot``, ``hrdata``, ``hready``, ``hreadyout``, ``hresp``, ``hsel``, ``hsize``, ``htrans``,
``hwdata``, ``hwrite``, and within ``scan_`` it is ``scan_en``, ``scan_in[0:15]``, ``scan_mode``,
``scan_out[0:15]``. The supply pins are described under Supply.

Clocks
======

========  ================  =====================  =========  ==================================
Clock     Pin               ``func``               ``shift``  Mean arrival, SS / TT / FF (ps)
========  ================  =====================  =========  ==================================
``clk``   south, x 195.66   673.4 ps (1.485 GHz)   10 ns      265.4 / 209.0 / 179.8
``hclk``  north, x 203.63   2.5 ns (400 MHz)       10 ns      104.9 / 80.6 / 67.6
========  ================  =====================  =========  ==================================

The two clocks are asynchronous, and the block needs no phase relation between them. Every crossing inside is a
handshake through two-flop synchronisers, bounded to one core period. The arrivals are the mean clock latency from
the pin to the register clock pins, midway between early and late, as the sign-off run measured it on run 12's
routed layout with extracted wires.

The port budgets of ``func`` mode are external delays counted from that mean arrival and not from the clock pin:

==========================  ========  =====================  ======================  =====
Ports                       Clock     Input delay, max/min   Output delay, max/min   Load
==========================  ========  =====================  ======================  =====
``cand_``, ``res_`` (west)  ``clk``   270 / 0 ps             270 / 0 ps              4 fF
``pic_``, ``win_`` (south)  ``clk``   370 / 0 ps             370 / 0 ps              6 fF
``ahb_`` (north)            ``hclk``  1.25 / 0 ns            1.25 / 0 ns             4 fF
==========================  ========  =====================  ======================  =====

For the top this means that the block's ``clk`` pin should be balanced as a sink with an insertion delay equal to
the mean arrival, which the Liberty models carry as the clock tree path. A west input must then reach its pin within
270 ps of the clock edge at that time, counting the launching flop, the wire and any skew between the neighbour's
flop and the block's mean. An output leaves the block early enough to leave 270 ps for the wire, the capturing
flop's setup and that skew. With the minimum delays at 0, data must not change at a pin before the mean arrival of
the same edge. ``hclk`` and the AHB budgets work in the same way. The inputs are timed with a ``BUFx4_ASAP7_75t_L``
driver.

The budgets rely on every port register sitting near the mean, and sign-off allows 5 % of the period (33.7 ps). In
run 12 the worst of the 623 ``clk`` port registers in ``func`` (``u_stats.g_entry[0].sof``) is 13.0 ps late at SS,
and the 76 ``hclk`` port registers lie within 3.9 ps of their mean. The worst register clock slew is 27.0 ps at TT,
against a limit of 60 ps. The west and south budgets therefore hold as stated. Our own spread check, on its own
extraction, puts every port register within 20.4 ps of the mean at SS and 24.0 ps at FF.

With these budgets run 12 meets timing at every corner. In ``func`` the setup slack is +5.8 / +97.2 / +140.4 ps and
the hold slack +27.8 / +16.9 / +11.6 ps at SS / TT / FF. In ``shift`` the worst are +507.9 ps for setup and +11.6 ps
for hold.

``rst_n``, ``hresetn`` and, in ``func`` mode, ``scan_in`` are asynchronous to both clocks. In ``shift`` mode both
clocks run at 100 MHz and every port gets 2.0 ns. There the AHB ports, ``hresetn`` and chain 15 belong to ``hclk``,
and all other ports, ``rst_n`` and the scan controls included, to ``clk``.

Resets
======

Both resets are active low, asserted and released through three-flop synchronisers, so neither needs timing at the
top. Both clocks must run during either reset. In ``shift`` mode the synchronisers pass the raw reset through.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Reset
     - Minimum length
     - At the ports when it acts alone
   * - ``rst_n``
     - 16 ``clk`` and 4 ``hclk`` cycles
     - ``cand_ready``, ``pic_ready``, ``win_ready`` and ``res_valid`` are 0 from the fourth ``clk`` edge with
       ``rst_n`` low to the fourth with it high, and the first link transfer can take place at the fifth.
       Pairs and results in flight are lost and the memories keep their contents. ``ID`` and ``HSTAT`` answer
       throughout, and core-register accesses end with ERROR while ``HSTAT.core_in_reset`` is 1
   * - ``hresetn``
     - 4 ``hclk`` and 16 ``clk`` cycles
     - From the third ``hclk`` edge the slave drives ``ahb_hreadyout`` 1 with OKAY and takes no address phase.
       A waiting core-register access is dropped. After release, core-register and sub-word transfers at the
       first two edges end with ERROR. The links, statistics and solver carry on, and core registers keep
       their values

The edges are counted from the first one that samples the new reset level, as in the *WPE interface specification*,
Resets at the ports. The master on the AHB bus must drive ``IDLE`` while it is held in reset.

Supply
======

``VDD`` and ``VSS`` enter from above. The pins are the block's M9 straps, which run north to south over the whole
core height (y 2.15 to 261.37 um). There are 19 ``VSS`` straps at x = 3.36 + 21.6 k um (k = 0 to 18) and 18 ``VDD``
straps at x = 5.96 + 21.6 k um (k = 0 to 17), giving their left edges.

=====  ==========  ============  ==========  ==============================================
Layer  Width (um)  Spacing (um)  Pitch (um)  Direction and role
=====  ==========  ============  ==========  ==============================================
M9     1.6         1.0           21.6        vertical, the supply pins
M8     1.6         1.0           21.6        horizontal, joins M9 to the M7 straps below
=====  ==========  ============  ==========  ==============================================

The pitch is that of one net, so a ``VDD`` and a ``VSS`` strap fall into every 21.6 um. The static IR limit is 3 %
of the supply on each rail. The sign-off run on run 12 measured 1.52 % on ``VDD`` (10.7 mV) and 1.56 % on ``VSS``
(10.9 mV). The analysis puts an ideal supply on every M9 pin shape, so the chip's grid must contact each strap along
its length and not only at its ends. On the bench's workload run at TT the block draws 284.7 mW, 262.5 mW of it in
the SRAMs. That share is an estimate, because the SRAMs have typical-only views.

As a single level the block was given the whole 3 %. In the chip the drops of the top and the block add, so the
chip's limit is split between the levels, and the top must leave the block its share. The drop of the top's grid up
to the M9 pins plus the block's share must stay within the chip's limit. If that limit is also 3 % per rail, the
block's share has to be set below 3 % and its IR analysis run again against it.

Keep-out
========

A keep-out of 25 x 25 um at the north-east corner, x 370.28 to 395.28 and y 238.52 to 263.52 um, is reserved for the
die's thermal and process monitor. The block places no cells there and routes nothing on M1 to M4, and our keep-out
check passed on run 12. A scan of run 12's routed layout finds no cell and no signal wire on any layer inside it.
The block's supply straps on M5 to M9 do pass over it, so the monitor must use M1 to M4 only. No pin lies within
25 um of it. The pin plan bars the last 35 um of the north and east edges, and the nearest pin in run 12
(``ahb_hwrite``) is 59.3 um west of the keep-out.

The abstract leaves M1 to M4 open over the keep-out, so the top can place the monitor there without editing the
view. On each of these layers it holds two obstruction rectangles, from (0, 0) to (395.28, 238.52) um and from
(0, 238.52) to (370.28, 263.52) um, while M5 to M9 are obstructed over the whole outline. ``make views`` checks
the abstract against the floorplan's keep-out and fails if any obstruction on M1 to M4 covers part of it. Release
1.2 is the first to carry this abstract. Those of run 12 and of releases 1.0 and 1.1 obstruct every layer over the
keep-out, so a top that still uses them has to cut the obstruction back there.

Views
=====

``make views`` writes the hand-off views of A0 into ``build/flow/views``. They are built from the routed database
and never committed. Run 12's views were written from its own routed database and hold every change to the RTL and
the clock tree up to commit 6b06d75.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File
     - Contents
     - Corners and modes
   * - ``wpe.gds``
     - layout with the standard cells merged, the SRAMs as empty cells, since the PDK has no layout for them
     - none
   * - ``wpe.lef``
     - abstract with outline, signal pins, M9 supply pins and obstructions, with M1 to M4 open over the keep-out
     - none
   * - ``wpe.v``
     - layout netlist with scan chains and spare cells, without taps and fill
     - none
   * - ``wpe.spef``
     - parasitics of one extraction of the routed layout
     - SS and FF read the same file
   * - ``wpe_func.sdc``, ``wpe_shift.sdc``
     - constraints of each mode, written back from a session holding the layout, with the budgets' reference
       pins resolved
     - SS and FF
   * - ``wpe_func_slow.lib``, ``wpe_func_fast.lib``
     - timing models of ``func`` mode
     - SS 0.63 V 100 C, FF 0.77 V 0 C
   * - ``wpe_shift_slow.lib``, ``wpe_shift_fast.lib``
     - timing models of ``shift`` mode
     - SS 0.63 V 100 C, FF 0.77 V 0 C

Each timing model is written in a session that holds its own corner alone, because with both corners loaded the fast
model took the slow corner's minimum period. The models are written from copies of the SDC without its
``set_driving_cell`` (``model_func.sdc`` and ``model_shift.sdc`` in the same folder), since the writer can count the
clock pin's driver (about 25 ps) into every arc, and the top times its own drivers. The kit ships typical-only
Liberty for the SRAMs, which both corners read with a 10 % derate, so every SRAM timing figure in the models and in
this document is an estimate.

Scan
====

The block has 16 chains from ``scan_in[n]`` to ``scan_out[n]``. Chains never mix clock domains. Chains 0 to 14 serve
``clk`` and chain 15 serves ``hclk``. The lengths below are traced from the layout netlist of run 12 (18,050 scan
flops in all). An inverting chain delivers every bit inverted at ``scan_out``.

=========================================  ========  ==========  ==========
Chains                                     Clock     Flops each  Polarity
=========================================  ========  ==========  ==========
0, 5, 10                                   ``clk``   1,196       upright
1 to 4, 6 to 9, 11 to 14                   ``clk``   1,197       inverting
15                                         ``hclk``  98          upright
=========================================  ========  ==========  ==========

To shift, both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1, which opens every clock gate and
bypasses both reset synchronisers. The views time shift only, and a capture with ``scan_en`` at 0 and ``scan_mode``
at 1 is not constrained by either mode. In ``func`` mode the top must tie ``scan_en`` and ``scan_mode`` to 0 and
hold ``scan_in`` static. Every ``scan_out`` bit passes an AND gate with ``scan_mode``, so the scan outputs are 0 in
``func`` mode. A shift simulation through all 16 chains passed on run 12's netlist.

A0 and B0
=========

Both ECOs are made on the routed database of the base (the layout of runs 11 to 13, byte for byte the same), with
macros, pins, outline, power grid and clock tree frozen. The margin revision adds the cost margin to the base, and
B0 adds the rotating priority on top, as the *WPE block specification*, ECOs, describes. The revisions therefore
have the same pins, outline, clocks, budgets and resets.

* **Register map.** From the margin revision on, ``DENOM[15:8]`` is the field ``MARGIN``, read and write with
  reset 0, in units of 16 cost steps (*WPE interface specification*, Cost margin). In A0 these bits read 0 and
  ignore writes. ``MARGIN`` shares its register with ``LOG2_DENOM``, so software writes both together, while the
  solver writes ``LOG2_DENOM`` alone and leaves the margin as it is.
* **Cost margin.** The drop threshold is ``min(262,143, best + 16 x MARGIN)``. A margin of 0 gives A0's
  behaviour. With a larger margin, pairs within the margin of the best run to completion, so ``completed`` can
  rise. The best pair and its cost do not change.
* **Rotating priority.** In B0 the grant order rotates by one engine at every block, and block ``n`` after a
  core reset takes engine ``n mod 4`` first. Two engines reading one macro at different addresses are then
  served in the rotated order. The best pair and its cost do not change, because ties go to the candidate
  accepted first, but result timing and, within its range, ``completed`` can differ.
* **Scan.** The margin ECO adds eight flops (``u_regs.margin_q``) and B0 two more (``u_xbar.u_grant.lead_q``),
  each linked into an existing ``clk`` chain. A chain that gains an odd number of flops turns its polarity. In
  B0 (run 16's netlist) chains 2 and 9 hold 1,199 flops and invert, 7 and 8 hold 1,198 and 11 holds 1,200, all
  three upright, and chain 10 holds 1,197 and inverts. The other chains are as in A0. ``make eco-checks``
  traces and shifts every chain of each ECO layout.

``make views`` writes A0's views into ``build/flow/views``, B0's into ``build/eco/b0/flow/views`` from B0's ECO
layout, and A1's into ``build/eco/a1/flow/views``. The abstract matches A0's, since pins and outline stay, and
each mode's SDC keeps A0's budgets with its reference pins resolved again on B0's layout. The GDS, the netlist,
the SPEF and the four timing models differ. The margin revision is signed off by its own configuration (run 15). B0's layout misses setup at SS by
41.8 ps and its sign-off fails (run 16), so its views are for trial integration only and must not be used for
sign-off at the top.

A1
==

A1 is A0 with ``STATUS.solve_ignored`` (bit 4) and ``ID`` at 0x57504502 (*WPE interface specification*,
Register map). It was made on A0's released routed layout by wiring spare cells that were already placed, so its
cells, their places, fill and taps are A0's, and only wires and vias on M1 to M7 differ (*WPE block
specification*, Metal-only revision A1).

* **For the top.** Pins, pin order, outline, the clock tree, the supply grid on M8 and M9 and the keep-out are
  A0's. ``make views`` writes A1's views into ``build/eco/a1/flow/views``, and A1's abstract LEF is byte for byte
  A0's (run 23). The GDS, the netlist, the SPEF and the timing models differ, and the SDC of each mode keeps A0's
  budgets. A top built on A0's abstract takes A1's views without any change of its floorplan.
* **Masks.** Against A0's GDS, A1 differs on M1 to M7 and V1 to V6 and on no other layer (``make eco-masks-a1``,
  run 23), so its mask set is A0's base masks with these 13 metal and via masks made again.
* **Software.** ``ID`` tells the revisions apart: 0x57504501 on A0, the margin revision and B0, and 0x57504502 on
  A1. Only A1 has ``STATUS.solve_ignored``. On the others bit 4 reads 0.
* **Other revisions.** The margin revision and B0 do not carry A1's change. They are other steppings made from
  A0's layout, and a later ECO on them would take A1's change as an RTL patch.

Open items
==========

* B0 is not signed off: release 1.2 (commit e392981, run 25) hands it over with SIGNOFF OPEN on ``wpe_b0``, as
  release 1.1 did, its setup miss at SS and its count of changed instances standing as open rows in
  ``signoff/pending``. Its
  rotating grant lies on paths from the engines' request state through the clash terms and the grant to the
  macro address registers and the engines' slot clock-gate enables, which have 37 to 65 ps of setup slack at SS in
  the base. The ECO's grant logic adds 100 to 180 ps there, and no ECO within 300 changed instances has met setup
  at SS so far (runs 16, 17, 19 and 25: -41.8 ps at 241 endpoints, 685 changed instances; run 16's later trials, the
  hand-mapped grants among them, -36.6 ps at best). B0's timing models therefore hold paths that miss setup at
  SS, and its SS model is not fit for closing a top at the core clock. The same patched RTL laid out by the whole
  flow on A0's floorplan and pins (run 18, ``make b0-flow``) passes sign-off under ``signoff/wpe_b0_flow.toml``,
  setup +4.2 ps at SS; that layout is not an ECO and not part of a release. ``make b0-flow-views`` writes its
  views, and its abstract LEF is byte for byte A0's. B0's hand-off is the ECO layout. The whole-flow layout can
  take its place only where the B0 stepping may change every mask.
* The block does not check the region rule. A picture size that breaks it gives wrong weights without
  ``solve_error``, so software must program ``REGION`` by the rule (*Design review*, C3b).
* The four-state check after reset relies on the AHB-Lite master driving ``IDLE`` in reset.
