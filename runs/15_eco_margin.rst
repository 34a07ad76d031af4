Run 15: the cost-margin ECO on the base layout
==============================================

The margin revision was made by ``make eco-layout-margin`` on the closed base database (the layout of runs 11 to
13) and signed off with ``signoff run signoff/wpe_margin.toml --record``. The method is the one given in the
specification (ECOs, Layout ECO). The same make call in a second build folder gave the same DEF and netlist byte
for byte.

.. image:: 15_eco_margin.png

The picture shows the macros and, in green, the cells that the ECO placed: the threshold adders of both contexts
left of the centre, and the margin flops and the read mux beside the register file on the right.

Cones
-----

The cones come from a synthesis of the patched RTL at 520 ps. The script found 45 registers whose next state
changed and 8 new ones.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Change
   * - ``u_dispatch.g_context[0..1].u_context.threshold_q``
     - 36
     - best plus 16 x ``MARGIN``, saturating
   * - ``u_ahb.u_crossing.rdata_q[15:8]``
     - 8
     - ``MARGIN`` in the read mux of ``DENOM``
   * - ``u_dispatch.u_result_fifo.g_entry[3].data_q[55]``
     - 1
     - none (see below)
   * - ``u_regs.margin_q``
     - 8, new
     - the field itself, on the free clock with an enable

The result-queue bit holds a rare net whose patterns the script could not tell apart from the patched one's, so
its cone was copied again. The equivalence proof below shows that the copy is equal, and it costs a few cells.
The edit list has 149 new gates (45 of them twins or covers of start nets) and the 8 flops, and 145 start nets
take new loads.

Figures
-------

The timing columns are the flow's own reports on extracted wires, at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (base)
     - After the ECO
   * - Setup WNS at SS / FF (ps)
     - 0.0 / +135.9
     - +1.8 / +135.8
   * - Hold WNS at SS / FF (ps)
     - +27.9 / +11.7
     - +27.9 / +11.8
   * - Instances added / resized / moved (at most 300 together)
     - \-
     - 176 / 48 / 20 (244)
   * - Instances removed, spares used
     - \-
     - 78, 23
   * - Cells added / resized by repair on extracted wires
     - \-
     - 10 / 59
   * - Nets routed again, router violations, final rule check
     - \-
     - 392, 0, 0
   * - Instances, SLVT share
     - 96,863, 16.7 %
     - 96,961, 16.8 %

The global route overflow of the ECO stage's figures (1,845 tracks) is the router's count as the last session of
the routed repair started: the global routes in memory, the base's own as its route stage left them in the
database and the ECO's reroutes, against the capacity that the 25 % layer adjustment leaves. The base's route
stage ended at 612 tracks on that count, and the repair's sessions reroute nets around the overflow. Every edge
still had free tracks, and detailed routing of the touched nets ended with no violation. The stage's first
figures also read 2 tracks added, which came from matching a message code inside the text of the overflow
warning itself; no warning of added overflow was given, and the corrected count reads 0 (commit f88b560, the
layout unchanged). The moves are neighbours that legalisation shifted by at most half a micron when repair resized cells.

Trials
------

Before this run the stage was tried on the same start:

* With cones from a synthesis at 572.4 ps the threshold adders were ripple adders and missed setup at SS by 24
  to 54 ps, with 212 to 243 changed instances. At 470 ps they met with 258 to 267 changed instances, at 520 ps
  with 233 to 244.
* An earlier version of the script reused start nets by their patterns alone. Its layout reused a write enable
  whose reset was lost while a read-back was pending, and the netlist check found the difference
  (``next:u_regs.margin_q[1]`` 0 in the synthesis, 1 in the layout). The reuse is now checked by leaves and by
  truth table, as the specification describes.
* Another reused a far copy of ``best_cost_q`` behind three repair inverters, and missed setup by 323 ps. Of
  equal nets the shallowest is now taken.

Equivalence and own checks
--------------------------

``make eco-checks-margin`` ran every own check on this layout against the patched RTL, and all passed:

* The equivalence checker proved the patched synthesis equal to the patched RTL (EQUIVALENT, exit 0).
* ABC's combinational check proved the layout netlist equal to that synthesis: ``Networks are equivalent``,
  23,626 points compared, 18,006 of them registers, with every clock source the same. A gate planted in the DEF
  (an AND made an OR) made the same check fail. Run directly against the patched RTL, the equivalence checker
  ended undecided (exit 2) on this layout and on every earlier trial, so it is not used for ECO layouts.
* The four-state X check passed (16 core and 2 AHB samples known), the SLVT share is 16.8 %, and the keep-out is
  clear.
* The scan shift passed through all 16 chains. The eight margin flops lengthen chains 7 to 11, and an added
  flop turns a chain's polarity, because the scan flops hold QN:

  .. list-table::
     :header-rows: 1

     * - Chains
       - Flops each
       - Polarity
     * - 0, 5
       - 1,196
       - upright
     * - 1 to 4, 6, 10, 12 to 14
       - 1,197
       - inverting
     * - 7, 8
       - 1,198
       - upright
     * - 9
       - 1,199
       - inverting
     * - 11
       - 1,200
       - upright
     * - 15 (``hclk``)
       - 98
       - upright

* Port spread passed at SS and FF: the worst ``clk`` port register is 20.4 ps late at SS and 24.0 ps late at FF
  against a limit of 30.0 ps.

Sign-off
--------

``signoff run signoff/wpe_margin.toml --record`` on this layout (51 minutes) gave the lines below. The layout
was made with the scripts of commit 84b965f and made again with those of commits 0c9860d and 44df402, which gave the same DEF
and netlist byte for byte.

::

    PASS  frozen       9 of 9 items passed, 790 s
    PASS  equiv        6 of 6 items passed, 544 s
    PASS  slack        36 of 36 items passed, 677 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 233 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wpe_margin: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off's own equivalence proved all 18,033 next states, 102 outputs and 5,244 macro inputs equal to the
patched synthesis. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 13)
     - Margin (this run)
   * - Setup slack, ``func``, SS / TT / FF (ps)
     - +5.8 / +97.2 / +140.4
     - +6.4 / +97.9 / +140.2
   * - Hold slack, ``func``, SS / TT / FF (ps)
     - +27.8 / +16.9 / +11.6
     - +27.8 / +16.9 / +11.7
   * - Shift setup / hold (ps)
     - +507.9 / +11.6
     - +507.9 / +11.7
   * - Port-register skew in ``func``, SS (ps, limit 33.7)
     - 13.0
     - 12.8
   * - Clock slew at TT (ps, limit 60)
     - 27.0
     - 30.3
   * - IR drop, VDD / VSS
     - 1.52 % / 1.56 %
     - 1.52 % / 1.56 %
   * - Power on the workload, TT
     - 284.7 mW
     - 284.8 mW
   * - Synthesised cells, placed instances
     - 77,605, 96,827
     - 77,798, 96,925
   * - Changed instances (the goal, at most 300)
     - \-
     - 244
   * - Mutants caught, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The worst setup path at SS now ends at the margin register itself (``u_ahb.u_crossing.copy_address_q[5]`` to
``u_regs.margin_q[5]``), because the margin flops take an early clock leaf for their launch. The margin's row in
``runs/signoff.csv`` comes from this run.
