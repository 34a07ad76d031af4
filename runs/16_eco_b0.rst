Run 16: the rotating-priority ECO (B0) on the margin layout
===========================================================

B0 was made by ``make eco-layout-b0`` on run 15's margin layout and judged by ``make eco-checks-b0`` and
``signoff run signoff/wpe_b0.toml --record``. The layout is logically right but misses setup at SS by 41.8 ps
(44.4 ps in the flow's own report) and changes 685 instances against the 300 allowed, so B0 is not signed off.

.. image:: 16_eco_b0.png

The picture shows the macros and, in green, the cells that the ECO placed: the rotated grant, the lead flops and
the buffers of the moved loads, in the channel between the second and third macro columns at the south. The
cells that repair resized keep their names and are not picked out.

Cones
-----

The cones come from a synthesis of the patched RTL at 380 ps, without covers of start terms. With the lead
register held at 0 the script found the start nets of the four grant signals (22 nets in both polarities, with
their repair copies) and moved their loads to the new grant nets, each polarity through one ``BUFx12f``. That
leaves the logic behind the grant as it stands: besides the 2 new lead flops only one histogram bit
(``u_stats.u_hist.added_count[110]``) was copied again, a rare net that the patterns could not tell apart, as in
run 15. The edit list has 202 new gates. Without the moves the cones of 490 registers would have needed 2,153 new
cells.

Figures
-------

The timing columns are the flow's own reports on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 15)
     - After the ECO
   * - Setup WNS at SS / FF (ps)
     - +1.8 / +135.8
     - -44.4 / +135.8
   * - Hold WNS at SS / FF (ps)
     - +27.9 / +11.8
     - +27.0 / +10.0
   * - Instances added / resized / moved (at most 300 together)
     - \-
     - 214 / 295 / 176 (685)
   * - Cells added / resized by repair on extracted wires
     - \-
     - 10 / 333
   * - Nets routed again, router violations, final rule check
     - \-
     - 421, 0, 0

The ECO stage's figures also give the global route overflow as 1,130 tracks, 4 added. The 1,130 is the router's
count as the last session of the routed repair started: the start's own global routes as they stand in its
database and the ECO's reroutes, against the capacity that the 25 % layer adjustment leaves, with free tracks on
every edge (the base's route stage ended at 612 tracks on the same count). The 4 added came from matching a
message code inside the text of the overflow warning, and no warning of added overflow was given; the corrected
count reads 0 (commit f88b560). Detailed routing ended with no violation.

Cause
-----

The grant lies on paths from the engines' address state through the clash terms and the grant to the macro
address registers of the window buffers and to the enables of the engines' slot clock gates. On the margin layout
these endpoints have 37 to 65 ps of setup slack at SS (``g_engine[3].u_engine.g_slot[1].u_slot_gate.u_icg`` +36.5,
``u_winbuf.g_l0[4].addr_q[3]`` +38.8, ``u_winbuf.g_l1[7].addr_q[1]`` +65.3). The rotated grant needs the priority
chain of each lead and a select by the lead register behind the clash terms, where the base has one chain:

::

    remap18194/Y (AND5x2)            555.6   start: last clash term
    eco_b0_inv_090737/Y (INVx1)      582.9
    eco_b0_157998/Y (AND2x4)         609.8   chain of lead 2
    eco_b0_158002/Y (OA21x2)         633.5
    eco_b0_158558/Y (OAI21x1)        670.8   select by lead
    eco_b0_inv_091336/Y (INVx3)      683.2
    eco_b0_drive_p_091336/Y (BUFx6f) 705.9   driver of the moved loads
    ...u_slot_gate.u_icg/ENA          787.5   required 740.3

That adds about 150 ps to the path, against the 37 ps there are. Repair on extracted wires then resized cells
all along the paths and recovered about 100 ps, which is where most of the 685 changes come from.

Trials
------

Every trial started from run 15's layout. The netlist check is ABC's combinational check against the patched
synthesis.

.. list-table::
   :header-rows: 1

   * - Cones (ps)
     - Covers
     - Buffered moves
     - Setup WNS at SS (ps)
     - Changed instances
     - Netlist check
   * - 520
     - yes
     - no
     - -115.2
     - 345
     - not run
   * - 430
     - yes
     - no
     - -139.7
     - 270
     - differs (42 points, lead 2)
   * - 380
     - yes
     - no
     - -67.9
     - 434
     - differs (40 points)
   * - 380
     - no
     - no
     - -69.4
     - 546
     - equivalent
   * - 450
     - no
     - no
     - -90.4
     - 585
     - not run
   * - 430
     - yes
     - yes
     - -47.0
     - 548
     - not run
   * - 380
     - no
     - yes
     - -44.4
     - 685
     - equivalent (this run)

A repair that may also clone gates gave the same result as the third row. The covers of the clash terms read more
than 22 leaves, so their truth tables were not checked, and the netlist check found two of them wrong. B0 now
builds no covers, so it costs more cells but is right.

Equivalence and own checks
--------------------------

``make eco-checks-b0`` ran every own check on this layout against the patched RTL, and all passed:

* The equivalence checker proved the patched synthesis equal to the patched RTL (EQUIVALENT, exit 0), and ABC's
  combinational check proved the layout netlist equal to that synthesis (``Networks are equivalent``, 23,628
  points, 18,008 of them registers, every clock source the same).
* The four-state X check passed (16 core and 2 AHB samples known), the SLVT share is 17.0 %, and the keep-out is
  clear.
* The scan shift passed through all 16 chains. Both lead flops went into chain 2, which now holds 1,199 flops
  and still inverts.
* Port spread passed at SS and FF (worst ``clk`` port register 20.4 ps late at SS and 24.0 ps at FF, limit 30.0
  ps).

Sign-off
--------

``signoff run signoff/wpe_b0.toml --record`` on this layout (53 minutes) gave::

    FAIL  slack        35 of 36 items passed, 777 s
            fail setup/func/SS: -0.041762 ns (at least 0), g_engine[3].u_engine.u_address.state_q[42]$_DFFE_PP_/QN
            to g_engine[0].u_engine.g_slot[0].u_slot_gate.u_icg/ENA; 241 of 40347 endpoints miss, by 4.45 ns in all
    PASS  frozen       9 of 9 items passed, 849 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail eco_changes: 685 (at most 300)
    PASS  faults       1 of 1 items passed, 276 s
    SIGNOFF FAIL wpe_b0 (not signed off): 28 passed; failed: slack, goals; not applicable: antenna, rebuilt, levels, record

Every other check passed, the sign-off's own equivalence with the patched synthesis and the bench among them
(4.000 pairs per 32 cycles, latency 48). Setup is +97.1 ps at TT and +139.8 at FF, hold +26.9 / +15.4 / +10.0 ps
at SS / TT / FF, IR drop 1.52 % and 1.56 %, power 284.8 mW. The mutants check caught 27 of 30 and 17 of 20 in
control logic, within its limits. B0's row in ``runs/signoff.csv`` comes from this run.

Later trials
------------

After this run more trials were made on run 15's layout, each a copy of the repository with trial edits of the
rotation patch, the cone script or the ECO stage, routed and repaired by ``make eco-layout-b0``. None of these edits
was kept, since none closed the ECO. The figures are the flow's own reports on extracted wires after repair.

* *One-hot lead:* three lead flops, engine 0 leading when none is set (so that the flops at rest keep the base
  order), selecting each engine's grant in an AND-OR.
* *First nets only:* a grant's loads move from the start nets that its logic drives, and the repair inverters behind
  them keep their loads; the moved loads read the new net directly, through no buffer.
* *Earliest nets:* of equal start nets the one with the earliest arrival on the start layout is reused, in place
  of the shallowest.
* *Kept terms:* the clash and blocking terms, or also the chain of each lead, are kept as nets of the patched
  synthesis, so that the script can reuse the base's nets for them.
* *Flat grant:* with the one-hot lead, each engine's grant is written out as a sum of eight products, each of an
  early factor (the lead and the other engines' free requests) and one to three clash terms, with the factors,
  the products and the grants kept as nets. A script that compared all 4,096 combinations of the lead, the free
  requests and the six clash terms found it equal to the chain (and 8 differences with one factor left short), and
  the bench passed on it (16 of 16 items). With
  the factors kept, many nets equal a base grant at rest, so the script needed 16 partners for each base signal in
  place of 6 to pair the grants.

.. list-table::
   :header-rows: 1

   * - Lead
     - Trial edits
     - New gates
     - Setup WNS at SS (ps)
     - Added / resized / moved
   * - 2 flops
     - first nets only
     - 193
     - -45.3
     - 200 / 430 / 188
   * - one-hot
     - first nets only
     - 261
     - -39.5
     - 272 / 493 / 298
   * - one-hot
     - first nets only, earliest nets
     - 261
     - -36.6
     - 277 / 502 / 374
   * - 2 flops
     - earliest nets
     - 204
     - -51.8
     - 212 / 262 / 142
   * - one-hot
     - first nets only, earliest nets, kept clash terms
     - 187
     - -73.4
     - 192 / 136 / 78
   * - 2 flops
     - first nets only, earliest nets, kept clash terms and chains
     - 97
     - -46.3
     - 108 / 231 / 157
   * - 2 flops
     - cones at 300 ps
     - 202
     - -50.5
     - 213 / 216 / 157
   * - 2 flops
     - cones at 250 ps
     - 366
     - -56.1
     - 380 / 280 / 266
   * - one-hot
     - flat grant
     - 357
     - -79.6
     - 380 / 259 / 266
   * - one-hot
     - flat grant, kept clash terms
     - 309
     - -85.8
     - 324 / 218 / 150
   * - one-hot
     - flat grant, kept free requests
     - 231
     - -59.3
     - 244 / 301 / 248

Keeping the chains lets the script reuse the base grant for lead 0 and halves the new gates, but no trial came
within 36 ps of setup or within 300 changed instances. A setup repair of the new cells alone before routing was
also tried and stopped: it resized 790 start cells that were marked to be left alone, and buffered 990 nets.

The worst paths of these trials show the cause. In the last kept-chain trial the last clash term comes from a
start net at 564 ps at SS (``_141166_``, an AND4 of the base), and the rotated grant follows it through an
inverter and four AND-OR gates to 670 ps, where the loads that move need it by about 640 ps. The base grant of
engine 3 takes two gates from its clash terms, which it never forms as nets of their own. At 300 and 250 ps the
cone synthesis misses its clock everywhere (by 333 and 370 ps in its own estimate) and aims at what is in reach,
so a shorter cone period does not make the grant faster.
The flat grant did not give the two or three levels it was written for: the synthesis built its sum as a NAND3
behind each product, then an OR2, a NAND2 and an OR4, and the base's clash term that it reused drove twelve loads
(``remap20230``, 555 ps), so the grant came at 703 ps.

Hand-mapped grant
-----------------

A third set of trials, again on run 15's layout, gave the grant its depth by hand. The rotation patch wrote the
grant as a few levels of inverting gates over kept nets (the free requests, the clash terms, the lead and the
terms between them), and a netlist step between the cone synthesis and the cone script drove each kept net of the
grant with one cell: the NAND, NOR, AND or OR of the nearest kept nets, with an inverter for an input taken
inverted, the synthesised gates behind it removed. ABC's combinational check found the rewritten cone netlist
equal to the cone synthesis (23,645 points). Each patch passed the bench (16 of 16 items) and matched the chain on
all 4,096 combinations of the lead, the free requests and the clash terms. The step and the patches were not
kept.

* *Factor form:* for engine ``e`` and the engines ``a``, ``b``, ``c`` after it, eight products of a factor (the
  lead and the free requests) and one to three clash terms, three NANDs of three, and a NOR.
* *Stop form:* stop terms ("engine x asks and clashes with engine y", one gate behind the free requests and clash
  terms), seven products of a lead and one to three stop terms, two NAND4 and a NOR2, with the grant's complement
  as an OR2 beside it.
* *Strict precedence:* not the rule of the specification. An engine waits for every engine ahead of it that asks
  for the macro at another address, granted or not; each engine's grant is an AND4 of its free request and three
  NAND3 of a lead, a free request and a clash term. Where an engine is refused, A0's chain lets an engine behind
  it through, and this rule does not, so it gives fewer grants than A0 in such cases. It was run to find where
  the time goes.

.. list-table::
   :header-rows: 1

   * - Grant
     - Mapping
     - New gates
     - Setup WNS at SS (ps)
     - Added / resized / moved
   * - factor form
     - synthesis of the kept nets
     - 347
     - -76.9
     - 362 / 247 / 329
   * - factor form
     - one cell a net
     - 168
     - -62.8
     - 184 / 306 / 241
   * - stop form
     - one cell a net (drive 1)
     - 124
     - -45.7
     - 136 / 391 / 299
   * - stop form
     - one cell a net (drive 2)
     - 124
     - -42.1
     - 139 / 393 / 328
   * - strict precedence
     - one cell a net
     - 93
     - +0.5
     - 103 / 168 / 124

What the trials show:

* The base holds the clash terms and the free requests only in parts, merged into its chain, so the script builds
  each again from those parts. In the strict-precedence trial that took five gates (461 to 589 ps at SS) before
  the grant's two; in the stop-form trial a clash term came from a base net at 539 ps through an inverter (the
  script's ``INVx1`` of LVT, 28 ps) and then four inverting gates of 20 to 32 ps each, their inputs' slews at 40
  to 70 ps, to 670 ps at the grant and 701 ps behind the buffers of the moved loads.
* The loads take a rotated grant that comes as early as the base's grant of engine 3. A timing check on run
  15's layout with placement estimates moved the loads of the 22 start nets, one ``BUFx12f`` for each grant and
  polarity, to a signal that arrives as the base's grant of engine 3 does (11 ps later on those estimates): setup
  WNS went from -42.7 ps (the unchanged layout on the same estimates) to -45.0 ps, and the failing endpoints from
  44 to 62. With the signal 15 ps later still, the WNS was -59.9 ps at 91 endpoints. The obstacle is the grant's
  own depth, not the loads.
* Before the repair on extracted wires the strict-precedence trial missed setup by 109 ps at 391 endpoints; the
  repair on extracted wires resized 193 cells. Even with a grant two gates deep, the changes came to 395.
* The moved instances are legalisation shifts beside resized cells: in the strict-precedence trial the median
  shift is one site and the largest 0.86 um, and none of the 124 could go back to its place, as each place is
  taken.

What would close it
-------------------

The rotated grant in the specified rule needs its clash terms and free requests as nets of their own and four
inverting gates behind them. At the slew and drive of the trials' cells that is about 130 ps after the base's
parts of the clash terms, where the loads need the grant within about 75 ps, and the repair that makes up the rest
changes 730 to 940 instances. No trial of the specified rule came within 36 ps of setup or within 300 changed
instances. The rule of strict precedence meets setup but still changes 395 instances, and it gives fewer grants
than A0. What is left is a decision on the requirements: a larger ECO budget for the rotation, a B0 made again by
the whole flow from the patched RTL (no longer an ECO; run 18 made one on A0's floorplan and pins, and it passes
sign-off with 4.2 ps of setup slack at SS), or a different grant rule for B0.

Since run 19 both misses stand in ``signoff/pending`` with this run's figures and the cause above, so that the
same sign-off of this layout reads SIGNOFF OPEN. B0 is still not signed off.
