Run 21: the base laid out again with a reserve for B0's grant
=============================================================

The trials of runs 16 and 20 all changed the ECO side and started from a base whose grant and grant loads were
synthesised, placed and sized for A0's fixed order. In this run we built the base again from the frozen RTL
with B0's needs designed in, and then ran both ECOs on it, to see whether B0 comes within its limits as an ECO.
The means are the three settings of the flow that the specification describes under the grant reserve: the
blocked and clash terms kept as nets of their own in every synthesis, a reserve of slack beyond the clock on
every path through each grant in the base's synthesis, placement, clock tree and routing, and free sites around
the grant's cells. Each trial base went through the whole flow to routing and extraction in a build folder of its
own, then ``make eco-layout-margin eco-layout-b0`` ran on it. All figures are the flow's own reports on extracted
wires at SS and FF. No sign-off run was made on any of these layouts, since none of them got B0 within its limits,
and the base of release 1.1 stands.

.. image:: 21_b0_eco.png

B0's ECO layout on trial base r1, drawn by the ECO stage: in green the cells that the ECO placed, in the channel
between the first two window-bank columns of the southern row.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - A0 setup / hold at SS, hold at FF (ps)
     - Instances, SLVT
     - Margin ECO: setup at SS (ps), changed instances
     - B0 ECO: setup at SS (ps), TNS (ps), changed instances
   * - r1
     - terms kept, reserve 160 / 140 / 120 / 105 ps, terms also held by dont_touch in layout
     - +0.5 / +28.9, +12.0
     - 97,622, 15.3 %
     - +1.4, 276 (191 / 63 / 22)
     - -48.3, -4,032, 472 (99 / 162 / 211)
   * - r2
     - terms kept, reserve 160 / 140 / 120 / 105 ps (the committed files)
     - -0.4 / +30.3, +11.9
     - 98,352, 16.8 %
     - 0.0, 218 (184 / 29 / 5)
     - -96.5, -17,336, 331 (108 / 92 / 131)
   * - r3
     - terms kept, reserve 210 / 180 / 150 / 120 ps
     - -3.3 / +25.5, +9.7
     - 98,005, 20.5 %
     - not run
     - not run
   * - r4
     - as r3, and 210 ps through the terms themselves
     - -60.8 / +28.7, +10.9
     - 98,807, 17.1 %
     - not run
     - not run
   * - r5
     - as r1, and two free sites on either side of the 1,246 cells of the grant's fan-in (8 levels)
     - +0.3 / +29.0, +12.3
     - 100,340, 15.7 %
     - +1.4, 268 (189 / 57 / 22)
     - -99.3, -11,730, 255 (94 / 97 / 64)
   * - r6
     - as r1, and 160 ps through the terms themselves
     - +0.1 / +28.0, +11.6
     - 99,103, 26.1 %
     - +3.4, 364 (256 / 91 / 17)
     - -45.4, -1,700, 767 (111 / 160 / 496)

Release 1.1's base reads 0.0 / +27.9, +11.7 ps with 96,863 instances and 16.7 % SLVT on the same reports, its
margin ECO +1.8 ps with 244 changed instances, and B0 (run 16) -44.4 ps with 685. Changed instances are given as
added / resized / moved. In r1, r5 and r6 the layout stages also held the terms by dont_touch, which the ECO stage
cannot connect to (B0's first run on r1 stopped there), so for these three the flag was cleared on the start
database of each ECO by a one-off script that was not kept. The reserve files of r1 and r3 to r6 were trial
copies of ``flow/grant_reserve.sdc`` that differ only as the table says. r3 and r4 were stopped after their
base layouts, since A0 itself missed setup on them.

Reserve on the routed base
--------------------------

``make reserve`` on the routed bases. The columns are the setup slack of the paths through the grants at SS under
the clock, the same with the reserve, and the hold slack of those paths at FF. The loads are the 488 endpoints
behind the four grants, as many as the synthesis finds, so no load escapes the named grant nets through a repair
copy.

.. list-table::
   :header-rows: 1

   * - Load group
     - Loads
     - r1: clock / reserve / hold FF
     - r2: clock / reserve / hold FF
     - r3: clock / reserve / hold FF
     - r5: clock / reserve / hold FF
   * - window-buffer addresses and enables
     - 144
     - 119.2 / -1.4 / 96.2
     - 119.8 / -2.4 / 97.0
     - 72.7 / -78.0 / 87.8
     - 129.3 / +2.7 / 92.1
   * - CTU addresses and enables
     - 56
     - 138.3 / +7.0 / 119.0
     - 118.5 / +3.4 / 96.7
     - 75.2 / -65.4 / 98.0
     - 128.7 / +5.8 / 85.3
   * - engine request state and valid bits
     - 276
     - 129.7 / +3.0 / 77.8
     - 115.2 / -7.5 / 80.4
     - 73.8 / -77.4 / 80.5
     - 126.5 / +3.6 / 74.9
   * - engine clock-gate enables
     - 12
     - 112.9 / -6.8 / 130.8
     - 93.6 / -28.5 / 116.7
     - 33.9 / -137.7 / 120.1
     - 82.6 / -43.9 / 128.4

The reserve of 160 to 105 ps is met within 8 ps everywhere but at the clock-gate enables of r2 and r5 (-28.5 and
-43.9 ps), and hold at FF on the grant's loads is 75 ps or more, well above the 15 ps aimed at. Asking for 50 ps more (r3) was not met
anywhere, took A0 itself below 0 and left the grant paths with less slack under the clock than the smaller
reserve did (34 ps at the clock-gate enables against 113 ps).

What B0 gained and what bound it
--------------------------------

The kept terms did what they were meant to. B0's ECO built its grant on them with 83 new gates on r1 and 101 on
r2, against 194 on release 1.1's margin layout (run 16), and the cones found only the two lead flops and one or
two registers with new logic. The margin ECO stayed within its limit on r1, r2 and r5.

B0 still missed setup at SS, by 45.4 ps at best (r6) and 48.3 ps on r1, where run 16 missed by 44.4 ps on the
flow's reports. The worst path of r1's B0 ends at an engine's slot clock-gate enable:

::

    g_engine[3]...state_q[43]/CLK       270.8   launch, clock latency
    _144575_/Y (NAND2x2)                 541.2   clash term of engines 3 and 2, kept net
    eco_b0_156897/Y (OA211x2)            585.1   chain of a lead
    eco_b0_157545/Y (OA21x2)             610.5
    eco_b0_157955/Y (OA21x2)             633.9
    eco_b0_drive_n_091003/Y (BUFx6f)     661.5   driver of the moved loads
    rebuffer21487/Y (BUFx12f)            700.6   base's buffers of engine 0's grant
    _144258_/Y (AND2x4)                  769.8   start of engine 0's pair
    g_engine[0]...u_slot_gate.u_icg/ENA   774.1   required 725.8 (clock at 152.7 ps, setup 89.2 ps)

Three things bound it:

* The terms come 270 ps after the launching clock edge, through seven gate levels of bank decode and address
  compare from the engines' request registers across the central channel. The reserve on the grant did not make
  them earlier: synthesis and layout met it on the load side, and a reserve through the terms themselves (r4)
  could not be met at all and broke A0.
* The slot clock-gate enables sit on clock pins about 118 ps earlier than the registers that launch the terms,
  with 50 to 89 ps of setup. On r1 the grant paths to them had 113 ps of slack under the clock, which the rotated
  chain (three levels, a select and the driver, about 120 ps behind the terms) and the base's two buffers on the
  grant use up. The same endpoint's worst path in the base, which does not pass the grant, already had only
  47.6 ps.
* What the repair then does to close the rest costs instances. On r1 it resized 162 cells and legalisation
  shifted 211 start cells for the new ones. On r2 the repair undid a round for hold and ended short, with hold at
  9.5 ps at SS and 3.8 ps at FF, and the miss grew to 96.5 ps. The free sites of r5 cut the shifted cells to 64
  and the changes to 255, within 300, but there the ECO took a spare buffer of the grant island as the driver of
  engine 3's moved loads (17 loads, 32 fF, 56 ps), and B0 missed by 99.3 ps.

The spare islands were left as the base has them (ten gates each, two of them NAND2, two NOR2, one AOI22 and one
OAI22 beside the grant), so the trials did not test spare gates of the rotated chain's kinds within reach; the
ECO used at most two spares.

A milder reserve through the terms themselves (r6, 160 ps) brought B0's miss to 45.4 ps and its total to
-1.7 ns, the best of these trials, but took SLVT to 26 % of the instances, shifted 496 start cells and took the
margin ECO itself to 364 changed instances.

The trials also show how far the layout moves between two runs of nearly the same settings: r1 and r2 differ only
in whether layout held the terms by dont_touch, and their B0 misses are 48.3 and 96.5 ps.

Verdict
-------

The reworked base is not adopted. On r1, r2 and r5 A0's setup at SS comes within half a picosecond of release
1.1's flow figure (+0.5, -0.4 and +0.3 ps against 0.0) and the margin ECO stays within 300, but B0 misses setup by
48.3 ps at best on them (r1, 472 changed instances), and where it stays within 300 (r5, 255) by 99.3 ps. On r6 B0
missed by least, 45.4 ps, with 767 changed instances and the margin ECO over its limit at 364. The
base of release 1.1 therefore stands, and B0's open rows keep run 16's figures (setup -41.8 ps at SS at sign-off,
685 changed instances), which remain the best setup figure of all four attempts. The settings stay in the flow,
off, so that this run can be made again: ``make flow BUILD=build/reserve GRANT_TERMS=flow/grant_terms.sdc
GRANT_RESERVE=flow/grant_reserve.sdc`` gives r2, and ``make eco-sources eco-layout-margin eco-layout-b0
BASE_FLOW=build/reserve ECO_ROOT=build/reserve_eco`` with the same two settings its ECOs.

Closing B0 as an ECO would need the terms well earlier or the slot clock-gate enables off the early clock, both
changes of the frozen design beyond a reserve, or a decision on the requirements (a larger ECO budget, another
grant rule, or B0 by the whole flow as in run 18).
