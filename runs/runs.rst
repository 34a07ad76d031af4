Runs of the wpe level
=====================

Every run is at full size with the mission clock (673.4 ps). Timing is the flow's own report at the SS corner with
5 % derates and 20 ps setup uncertainty (from run 03 on, after routing with extracted parasitics). Before the clock tree it uses ideal clocks, and hold is not repaired. Cell area excludes
taps and macros. Overflow is from a trial global route where one was made, and otherwise counts tracks over the
real capacity of the gcell edges. Against the capacity that the 25 % layer adjustment leaves, the flow's global
routes do overflow: on run 12's layout by 612 tracks on 526 edges as the route stage ended, every edge with free
tracks. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Instances
     - Cell area (um2)
     - Record
   * - 01
     - RTL before the three-flop reset synchroniser (not committed as run), flow as in 757b606
     - placement
     - +36.7
     - 0
     - not repaired
     - 0 over real capacity (trial route)
     - \-
     - 104,559
     - 56,952
     - ``01_first_placement.rst``
   * - 02
     - adae695 (RTL), 757b606 (flow)
     - placement
     - -5.2
     - -6.6
     - +1.1 (ideal clocks, no repair)
     - not routed
     - \-
     - 104,988
     - 56,944
     - ``02_placement.rst``
   * - 03
     - c06c08e (RTL, flow and checks)
     - detailed routing and GDS
     - +0.6
     - 0
     - +10.1 at FF, +25.8 at SS
     - 0
     - 0
     - 106,894
     - 59,786 (with macros)
     - ``03_route.rst``
   * - 04
     - 4cb1bcc (RTL, constraints, outline frozen)
     - detailed routing and GDS
     - +9.0
     - 0
     - +11.1 at FF, +29.1 at SS
     - 0
     - 0
     - 106,164
     - 59,822 (with macros)
     - ``04_route.rst``
   * - 05
     - 3aca284 (AHB reset fix, RTL frozen)
     - GDS and a whole sign-off run
     - +9.3
     - 0
     - +10.1 at FF, +27.5 at SS
     - 0
     - 0
     - 103,443
     - 59,589 (with macros)
     - ``05_signoff.rst``
   * - 06
     - a9b661c (port registers balanced)
     - detailed routing and GDS
     - +0.5
     - 0
     - +10.3 at FF, +29.0 at SS
     - 0
     - 0
     - 104,191
     - 59,657 (with macros)
     - ``06_port_balance.rst``
   * - 07
     - bb9f6bc (port balance in rounds)
     - GDS and a whole sign-off run
     - +7.2
     - 0
     - +11.9 at FF, +26.1 at SS
     - 0
     - 0
     - 103,830
     - 59,687 (with macros)
     - ``06_port_balance.rst`` (whole sign-off run failed the clock slew limit)
   * - 08
     - 3a27024 (port balance onto buffer-driven nets)
     - GDS and a whole sign-off run
     - +10.1
     - 0
     - +11.3 at FF, +28.6 at SS
     - 0
     - 0
     - 103,703
     - 59,610 (with macros)
     - ``06_port_balance.rst``, ``08_signoff.rst``
   * - 09
     - ce0c7a8 (scan chains along the tree, spare flops on the free clock)
     - GDS and a whole sign-off run
     - +3.8
     - 0
     - +12.0 at FF, +30.0 at SS
     - 0
     - 0
     - 97,117
     - \-
     - ``09_scan_order.rst``, ``10_port_buffers.rst`` (sign-off failed the clocks check)
   * - 10
     - 3560092 (port register moves taken back)
     - detailed routing and GDS
     - +7.9
     - 0
     - +12.0 at FF, +27.4 at SS
     - 0
     - 0
     - 96,234
     - \-
     - ``10_port_buffers.rst`` (port spread failed, +58.1 ps)
   * - 11
     - afdfffc (RTL fix D1, port registers on buffers of their own)
     - GDS, sign-off equiv and slack
     - +0.0
     - 0
     - +11.7 at FF, +27.9 at SS
     - 0
     - 0
     - 96,863
     - \-
     - ``10_port_buffers.rst``
   * - 12
     - 6b06d75 (make signoff from a clean checkout)
     - GDS and a whole sign-off run
     - +0.0 (sign-off +5.8)
     - 0
     - +11.7 at FF, +27.9 at SS (sign-off +11.6, +27.8)
     - 0
     - 0
     - 96,863
     - 15,311 (cells alone, sign-off)
     - ``12_signoff.rst``
   * - 13
     - 483a9ed (make signoff from a clean checkout, SIGNOFF PASS)
     - GDS and a whole sign-off run
     - +0.0 (sign-off +5.8)
     - 0
     - +11.7 at FF, +27.9 at SS (sign-off +11.6, +27.8)
     - 0
     - 0
     - 96,863
     - 15,311 (cells alone, sign-off)
     - ``13_signoff.rst``
   * - 14
     - 9300c19 (ECO stage, trial on a copy of run 09's layout)
     - margin ECO, routed
     - +5.3
     - 0
     - +11.7 at FF, +25.5 at SS
     - \-
     - 0
     - 217 changed
     - \-
     - ``14_eco_trial.rst``
   * - 15
     - 84b965f (margin ECO on the base layout; made again byte for byte at 44df402)
     - margin ECO, routed, and a whole sign-off run
     - +1.8 (sign-off +6.4)
     - 0
     - +11.8 at FF, +27.9 at SS
     - 2 added
     - 0
     - 96,961 (244 changed)
     - \-
     - ``15_eco_margin.rst``
   * - 16
     - 44df402 (B0 ECO on run 15's layout)
     - B0 ECO, routed, and a whole sign-off run
     - -44.4 (sign-off -41.8)
     - -6,286.4
     - +10.0 at FF, +27.0 at SS
     - 4 added
     - 0
     - 97,122 (685 changed)
     - \-
     - ``16_eco_b0.rst``
   * - 17
     - e1e78c0 (release 1.0: make signoff from a clean checkout, all three revisions)
     - A0, margin revision and B0, routed, three whole sign-off runs and the views
     - A0 +5.8, margin +6.4, B0 -41.8 (sign-off)
     - B0 -4,450 (sign-off)
     - +11.6 / +11.7 / +10.0 at FF (sign-off)
     - as runs 13, 15 and 16
     - 0
     - 96,863 / 96,961 / 97,122
     - 15,311 / 15,324 (A0 / margin, sign-off)
     - ``17_release.rst``
   * - 18
     - 9276749 (B0's patched RTL by the whole flow on A0's floorplan and pins; not an ECO)
     - B0 by the whole flow, routed, a whole sign-off run
     - +2.1 (sign-off +4.2)
     - 0
     - +11.2 at FF, +27.9 at SS (sign-off +11.1, +27.8)
     - 0
     - 0
     - 98,402
     - 15,717 (cells alone, sign-off)
     - ``18_b0_flow.rst``
   * - 19
     - cbf70d8 (release 1.1: make signoff from a clean checkout, B0's misses listed as open rows)
     - A0, margin revision and B0, routed, three whole sign-off runs and the views
     - A0 +5.8, margin +6.4, B0 -41.8 (sign-off, open row)
     - B0 -4,450 (sign-off)
     - +11.6 / +11.7 / +10.0 at FF (sign-off)
     - as runs 13, 15 and 16
     - 0
     - 96,863 / 96,961 / 97,122
     - 15,311 / 15,324 (A0 / margin, sign-off)
     - ``19_release.rst``
   * - 20
     - 8c7678a (B0 trial: run 16's new logic mapped again against run 15's arrival times; not kept)
     - B0 ECO trial, routed, no sign-off run
     - -134.9
     - -33,135.1
     - +10.2 at FF, +27.1 at SS
     - 7 added
     - 0
     - 97,070 (190 changed)
     - \-
     - ``20_b0_remap.rst``
   * - 21
     - 7577755 (base laid out again from the frozen RTL with the grant terms kept and a grant reserve, six trial
       settings; not adopted)
     - A0, margin revision and B0 routed on each trial base, no sign-off run
     - A0 +0.5 / -0.4 / -3.3 / -60.8 / +0.3 / +0.1; B0 best -45.4 (r6)
     - B0 -1,700 (r6)
     - +12.0 / +11.9 / +9.7 / +10.9 / +12.3 / +11.6 at FF (A0)
     - not counted
     - 0
     - 97,622 / 98,352 / 98,005 / 98,807 / 100,340 / 99,103 (A0); B0 767 changed (r6)
     - \-
     - ``21_grant_reserve.rst``
   * - 22
     - cbf70d8 (release 1.1's A0 GDS; the sign-off's DRC check alone with seeds 1 to 4)
     - DRC on 216 windows in each of four draws, 463 windows drawn in all with run 19's
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 0 in every draw
     - as run 19
     - as run 19
     - ``22_drc_seeds.rst``
   * - 23
     - 040d55e (A1: spares of A0's release layout wired by an explicit list, 25 nets routed again)
     - A1, routed in metal alone, a whole sign-off run, DRC seeds on its GDS
     - +5.8 (sign-off, as A0)
     - 0
     - +11.6 at FF, +27.8 at SS (sign-off)
     - not counted (incremental route of the 25 touched nets)
     - 0
     - 96,863 (0 changed)
     - 15,311 (sign-off)
     - ``23_a1.rst``
   * - 24
     - cbf70d8 (release 1.1's A0 GDS; the sign-off's DRC check alone with seeds 5 to 9 and 11)
     - DRC on 216 windows in each draw
     - as run 19
     - as run 19
     - as run 19
     - as run 19
     - 0 in every draw (seeds 5 to 9 and 11), 582 windows drawn in all
     - as run 19
     - as run 19
     - ``24_drc_seeds.rst``
   * - 25
     - e392981 (release 1.2: make signoff from a clean checkout, A1 beside the three revisions of release 1.1)
     - A0, margin revision, B0 and A1, routed, four whole sign-off runs and the views
     - A0 +5.8, margin +6.4, B0 -41.8 (sign-off, open row), A1 +5.8
     - B0 -4,450 (sign-off)
     - +11.6 / +11.7 / +10.0 / +11.6 at FF (sign-off)
     - as runs 13, 15, 16 and 23
     - 0
     - 96,863 / 96,961 / 97,122 / 96,863
     - 15,311 / 15,324 (A0 / margin, sign-off)
     - ``25_release.rst``
   * - 26
     - f3f0cfd (the slack gate on the final stage's reports; layouts made again in an empty build folder)
     - A0, margin revision, B0, A1 and B0 by the whole flow, routed, each judged by the gate; the final stage timed
       against two faulty copies of the constraints
     - A0 0.0, margin +1.8, B0 -44.4 (listed), A1 0.0, B0 by the whole flow +2.1
     - not read
     - +11.7 / +11.8 / +10.0 / +11.7 / +11.2 at FF
     - as runs 12, 15, 16, 23 and 18
     - 0
     - 96,863 / 96,961 / 97,122 / 96,863 / 98,402
     - as runs 12, 15, 16, 23 and 18
     - ``26_slack_gate.rst``

B0 as an ECO
------------

B0 (the rotating grant on the margin revision) has not met its limits as an ECO in four attempts, and its two
misses stand in ``signoff/pending`` with the figures of run 16, the best of them.

* Run 16 (``16_eco_b0.rst``): the loads of the four grant signals move to the rotated grant, which keeps every
  register behind it, and the layout netlist is proved equal to the patched synthesis. The rotated grant adds about
  150 ps to paths that have 37 to 65 ps to spare, so the layout misses setup at SS by 41.8 ps at sign-off, and
  repair's resizing takes the changes to 685 instances. Later trials with a one-hot lead, a grant written out as a
  flat sum of products, kept terms and shorter cone periods missed setup by 37 to 86 ps or changed more than 400
  instances. A grant mapped by hand into one gate for each kept net missed by 42 to 63 ps with 730 to 860 changed
  instances, since the base holds the clash terms and free requests only in parts. A grant rule of strict
  precedence, which is not the specified rule, met setup but changed 395 instances.
* Run 20 (``20_b0_remap.rst``): the grant's logic mapped again for the arrival times of its inputs on the margin
  layout was 47 ps faster by the synthesis's estimate but missed setup by 135 ps once routed, and by 46 ps with 826
  changed instances where its repair kept every round. Engine 0's loads need its grant 40 ps after its free
  request, and the rotated grant takes five or more gate levels beyond it.
* Run 21 (``21_grant_reserve.rst``): the base laid out again from the same RTL with the clash terms kept as nets of
  their own and a reserve of 105 to 160 ps on the grants. A0 closed within a picosecond of its released figure and
  the margin ECO within 300, and B0's new logic fell to 83 gates, but B0 still missed setup at SS by 45.4 ps at best
  (767 changed instances) and by 99.3 ps where it stayed within 300. The terms come 270 ps into the cycle, and the
  slot clock-gate enables sit on clock pins 118 ps early, so the base of release 1.1 stands.
* Run 18 (``18_b0_flow.rst``): the same patched RTL laid out by the whole flow on A0's floorplan and pins passes
  sign-off under ``signoff/wpe_b0_flow.toml`` (setup +4.2 ps at SS). That layout is not an ECO, and ``make signoff``
  leaves it out.

Closing B0 as an ECO would need a larger ECO budget or another grant rule. The other way is B0 made again by the
whole flow, where the B0 stepping may change every mask.
