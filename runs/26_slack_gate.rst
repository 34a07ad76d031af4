Run 26: the slack gate on every routed layout
=============================================

The landing test is to fail on a routed layout whose slack is negative and not listed in ``signoff/pending``.
Until commit 0a1dc97 no step of ``make ci`` compared a slack with 0: the final stage printed its worst slack of
each corner, its rule-check hook stopped on wiring faults and router violations alone, the early sign-off run
judges no slack, and only the whole sign-off run outside CI did. A layout at -20 ps setup at SS would have passed
``make ci``.

Since 0a1dc97 (output file renamed in f3f0cfd), ``flow/final_slack.py`` is the last step of ``make flow`` (``make
final-slack``), of each ECO layout (``eco-final-slack-margin``, ``eco-final-slack-b0``), of the metal-only layout
(``eco-final-slack-a1``) and of ``make b0-flow``. It reads the final stage's own reports on extracted wires,
``reports/final_SIDE_CORNER.txt`` (the worst slack of each path group, the maximum-delay group ``path delay``
among them), and fails where the worst setup or hold slack of a corner is below 0, unless ``signoff/pending`` lists
the item as ``final_slack:LEVEL:SIDE/func/CORNER``. The final stage times one mode, the layout constraints (``func``
with the scan paths open to repair). Its lines go to ``reports/final_slack_gate.txt``.

No RTL, constraint or layout script changed, so no layout was made for a new reason. The machine was new and the
build folder empty, so the layouts were made again for the gate to read: ``make flow``, ``make eco-sources``,
``make -k eco-layout``, ``make eco-layout-a1`` and ``make b0-flow``. Every picture drawn from them is byte for byte
that of its earlier run (``12_route.png``, ``19_floorplan_units.png``, ``15_eco_margin.png``, ``16_eco_b0.png``,
``23_a1.png``, ``18_b0_flow.png``), and the final stage's figures are those that runs 15, 16 and 18 recorded (run
23 recorded none of them). ``make flow`` took 293 s from the empty folder, the margin ECO stage 253 s and
``make b0-flow`` 324 s.

.. image:: 12_route.png

The gate on each layout
-----------------------

Worst slack in ps from the final stage's own reports (setup at slow, hold at slow, setup at fast, hold at fast):

.. list-table::
   :header-rows: 1

   * - Layout (level)
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Gate
   * - A0 (``wpe``)
     - 0.0
     - 27.9
     - 135.9
     - 11.7
     - 4 passed
   * - margin (``wpe_margin``)
     - +1.8
     - 27.9
     - 135.8
     - 11.8
     - 4 passed
   * - B0 (``wpe_b0``)
     - -44.4
     - 27.0
     - 135.8
     - 10.0
     - 3 passed, 1 open (listed)
   * - A1 (``wpe_a1``)
     - 0.0
     - 27.9
     - 135.9
     - 11.7
     - 4 passed
   * - B0 by the whole flow (``wpe_b0_flow``)
     - +2.1
     - 27.9
     - 125.7
     - 11.2
     - 4 passed

A0's setup at slow reads 0.0 in the final stage's report, which writes one decimal; the sign-off command reads
+5.8 ps on its own extraction (run 12). The gate counts a figure written as -0.0 as below 0.

B0's setup miss at slow failed ``make eco-layout-b0`` until ``signoff/pending`` listed it::

    FAIL  setup slack, mode func, corner slow: -44.4 ps, below 0
    final slack of wpe_b0: 3 passed, 0 open (listed), 1 failed
    make: *** [eco/layout.mk:133: eco-final-slack-b0] Error 1

With the row ``final_slack:wpe_b0:setup/func/slow`` (the miss that ``wpe_b0:slack:setup/func/SS`` lists for the
sign-off command, whose two rows stay as they were)::

    OPEN  setup slack, mode func, corner slow: -44.4 ps, below 0, listed in signoff/pending (final_slack:wpe_b0:setup/func/slow)
    final slack of wpe_b0: 3 passed, 1 open (listed), 0 failed

Bad inputs
----------

In a clone of f3f0cfd with a copy of A0's build folder, the final stage ran again on A0's routed database against
copies of the constraints, with ``make final-slack LAYOUT_SDC=COPY -o build/flow/route.sum -o
build/flow/5_route.odb`` (the routed database and the stages before it taken as they stand):

.. list-table::
   :header-rows: 1

   * - Input
     - Final stage's figures (ps)
     - Gate
   * - core clock 30 ps shorter (``create_clock -name clk -period 643.4``)
     - setup slow -30.0, setup fast 105.9, hold as before
     - ``FAIL  setup slack, mode func, corner slow: -30.0 ps, below 0``, exit 2
   * - ``clk`` hold uncertainty 28 ps instead of 8
     - hold slow 7.9, hold fast -8.3, setup as before
     - ``FAIL  hold slack, mode func, corner fast: -8.3 ps, below 0``, exit 2
   * - the constraints of the flow
     - 0.0, 27.9, 135.9, 11.7
     - 4 passed, exit 0

The script alone, on saved reports:

* the 30 ps trial's reports with a row ``final_slack:wpe:setup/func/slow`` in a copy of the pending list: OPEN,
  exit 0;
* the flow's reports with that row: FAIL, "meets 0, but ... still lists ...: remove the row";
* a row ``final_slack:wpe:setup/func/typical``: FAIL, "which the final stage does not time";
* a missing report, a line "No paths found." and a worst slack written as -0.0: one FAIL each;
* reports with the header and no path group: FAIL on all four items.

Landing test
------------

``CI=true .ci/run`` on a clean clone of 0a1dc97 with an empty HOME and an empty build folder took 1,640 s (27
minutes) and ended ``18 passed, 0 failed, 0 skipped``. Its flow step (326 s) ended with the gate::

    PASS  setup slack, mode func, corner slow: 0.0 ps
    PASS  hold slack, mode func, corner slow: 27.9 ps
    PASS  setup slack, mode func, corner fast: 135.9 ps
    PASS  hold slack, mode func, corner fast: 11.7 ps
    final slack of wpe: 4 passed, 0 open (listed), 0 failed

Its routed DEF is byte for byte the one made in the working build folder for this run. The sign-off command's
bench runs of the ECO revisions passed with the new row in ``signoff/pending``. f3f0cfd changed only the file that
the gate writes.

Not done
--------

* The gate reads the one mode that the final stage times. Shift mode and the TT corner are judged by the whole
  sign-off run alone, as before.
* The final reports write one decimal, so a slack between -0.05 and 0 ps reads -0.0 and fails, and one between 0
  and +0.05 ps reads 0.0 and passes.
