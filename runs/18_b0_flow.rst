Run 18: B0 made by the whole flow on A0's floorplan
====================================================

As an ECO on the margin layout, B0's rotating grant misses setup at SS and the 300-instance limit (run 16 and its
later trials). Run 18 lays out the same patched RTL of both ECOs with the whole flow instead, from synthesis, on
A0's floorplan: the outline, the macro places and the supply grid come from the same floorplan script, and the pins
are copied from A0's routed DEF (``PIN_PLACES_DEF``). It was made by ``make b0-flow`` (commit 9276749), judged by
``signoff run signoff/wpe_b0_flow.toml --record`` and by ``make b0-flow-checks``.

This layout is not an ECO: its cells, placement and clock tree are new, and it is not a revision of release 1.0.
It is here for a decision on B0's ECO limits: it shows that B0's RTL, the rotating grant with the fixed chain's
rule, closes timing at the mission clock when synthesis and placement see the grant.

.. image:: 18_b0_flow.png

The picture is the routed layout, as the flow draws it.

Flow
----

The timing is the flow's own report at each stage (SS unless named).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
     - SLVT share
   * - placement
     - +4.9
     - +9.6 (ideal clocks)
     - 87,695
     - 13.3 %
   * - clock tree
     - -2.1
     - +16.8, +5.2 at FF
     - 93,871
     - 24.0 %
   * - global route
     - +2.7
     - +17.6, +5.8 at FF
     - 97,324
     - 23.2 %
   * - final (extracted)
     - +2.1, +125.7 at FF
     - +27.9, +11.2 at FF
     - 98,402
     - 22.9 %

Synthesis gave 77,414 cells (18,008 registers). Detailed routing ended with 0 router violations and 0 antenna
nets, and the final check found 0 wiring faults and 0 rule violations. The flow took 388 s. Against A0 (run 12)
the layout has 1,539 instances more and a higher SLVT share (22.9 % against A0's 16.7 %, both in the flow's
count), under the specification's limit of 32 %.

The pins are A0's: the PINS sections of the two DEFs are the same text. The 36 macros stand in the same places
and orientations, and the supply layers M8 and M9 are the same, as the frozen check below confirms for the pins,
outline and supply layers.

Sign-off
--------

``signoff run signoff/wpe_b0_flow.toml --record`` (2,581 s) gave::

    PASS  frozen       7 of 7 items passed, 640 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  clocks       16 of 16 items passed, 2425 s
    PASS  drc          3 of 3 items passed, 2188 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    PASS  faults       1 of 1 items passed, 139 s
    SIGNOFF PASS wpe_b0_flow: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures from its report (the rows of ``wpe_b0_flow`` in ``runs/signoff.csv``):

* setup slack in the functional mode +4.2 / +83.8 / +120.4 ps at SS / TT / FF, hold +27.8 / +16.7 / +11.1 ps;
  shift mode setup +493.9 ps at SS, hold +11.1 ps at FF;
* clock latency 258 ps, skew 48.3 ps, port-register skew 23.5 ps, clock slew 28.4 ps;
* bench 4.000 pairs per 32 cycles, 4 engines, latency 48 cycles; coverage 99.2 % of lines and 99.0 % of
  branches; mutants 90 % (27 of 30) and 85 % of control mutants (17 of 20);
* IR drop 1.52 %, power 286.0 mW on the workload at TT (262.5 mW of it in the SRAMs);
* DRC 0 violations on the drawn windows, 0 router violations.

The frozen table holds the ports, the pins and their order, the outline and the layers M8, V8 and M9 against A0's
layout; it has no ECO goal, since nothing of A0's placement is kept. Against A0 the command counted 12,309 cells
added, 10,770 removed, 64,939 resized and 86,029 moved.

Own checks
----------

``make b0-flow-checks`` (426 s) ran the ECO layouts' own checks on this layout against B0's patched RTL, and all
passed:

* the equivalence checker proved the flow's synthesis equal to the patched RTL (EQUIVALENT, exit 0), and ABC's
  combinational check proved the layout netlist equal to that synthesis (``Networks are equivalent``, 23,628
  points, 18,008 of them registers);
* the four-state X check (16 core and 2 AHB samples known), the SLVT share (22.9 %, limit 32 %) and the keep-out;
* the scan shift through all 16 chains (18,060 scan flops, at most 1,198 in a chain);
* port spread at SS and FF (worst ``clk`` port register 22.4 ps late at SS and 17.7 ps at FF, limit 30 ps).

What it means for B0
--------------------

The rotating grant with the fixed chain's rule meets the mission clock with 4.2 ps to spare when the whole flow
builds it, where every ECO on the margin layout missed by 36 ps or more. The difference is that synthesis and
placement here build the clash terms, the free requests and the grant together, and size and place the grant's
loads for it. B0 as specified, an ECO of at most 300 instances on the frozen margin layout, stays not signed off.
If B0 may be a layout of its own on A0's floorplan and pins, this one is signed off, and it would then take B0's
place in a release.

Views
-----

``make b0-flow-views`` (the same rules as ``make views``, 88 s) wrote its GDS, abstract LEF, netlist, SPEF, SDC of
each mode and Liberty models of both modes at SS and FF into ``build/b0flow/views``. The abstract LEF is byte for
byte A0's. Nothing built is committed.
