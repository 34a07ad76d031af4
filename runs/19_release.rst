Run 19: release 1.1, make signoff from a clean checkout with B0's misses listed
==============================================================================

Run 19 is ``make signoff`` as one call on a clean clone of commit cbf70d8, with an empty build folder and an
empty HOME, as in run 17. The only change since release 1.0 that reaches the run is ``signoff/pending``, which
now lists B0's two misses with their best figures and causes: setup in the functional mode at SS and the ECO's
count of changed instances. Many well-founded trials of the rotating grant as an ECO have missed both (run 16
record), so they stand as open rows, and B0 is handed over from its best ECO layout without being signed off.

The three routed DEFs are byte for byte those of run 17 (and so of runs 11 to 13, 15 and 16), as are the
abstract LEF and B0's SS timing model. ``--record`` wrote the same figures, so ``runs/signoff.csv`` did not change.
The pictures are those of runs 12 and 16.

.. image:: 12_route.png

.. image:: 16_eco_b0.png

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make flow gds``
     - passed
     - 433
   * - ``signoff run signoff/wpe.toml --record``
     - SIGNOFF PASS on ``wpe``
     - 2,804
   * - own checks on the base (equivalence, X check on RTL and netlist, SLVT share, keep-out, scan shift, port
       spread)
     - 7 passed
     - 352
   * - ``make eco-layout-margin``
     - passed, 244 changed instances
     - 395
   * - ``signoff run signoff/wpe_margin.toml --record``
     - SIGNOFF PASS on ``wpe_margin``
     - 2,765
   * - ``make eco-checks-margin``
     - passed
     - 474
   * - ``make eco-layout-b0``
     - passed, 685 changed instances
     - 381
   * - ``signoff run signoff/wpe_b0.toml --record``
     - SIGNOFF OPEN on ``wpe_b0`` (slack and goals open, as listed)
     - 3,081
   * - ``make eco-checks-b0``
     - passed
     - 492
   * - ``make views``
     - passed: ten files each for A0 and B0
     - 155

Verdicts
--------

Base (A0), 29 checks::

    SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Margin revision, 30 checks::

    SIGNOFF PASS wpe_margin: 30 passed; not applicable: antenna, rebuilt, levels, record

B0, from its report and the end of its log::

    OPEN  slack        setup/func/SS: -0.041762 ns (at least 0), g_engine[3].u_engine.u_address.state_q[42]$_DFFE_PP_/QN
            to g_engine[0].u_engine.g_slot[0].u_slot_gate.u_icg/ENA; 241 of 40347 endpoints miss, by 4.45 ns in all
    OPEN  goals        4 of 5 items passed, 0 s
            fail eco_changes: 685 (at most 300) [open: 685 instances changed (214 added, 295 resized, 176 moved; ...]
    PASS  faults       1 of 1 items passed, 230 s
    SIGNOFF OPEN wpe_b0 (not signed off): 28 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, record

B0 is not signed off. Its two failures are exactly the rows of ``signoff/pending``, with the figures of run 16,
and every other check passed.

Summary
-------

The call took 11,332 s (189 minutes), exited with 0 and ended::

    open (listed in signoff/pending): 0, left out: 0
    17 passed, 0 failed, 0 skipped

The count of open steps covers the own checks only. The B0 sign-off step passed because the command read SIGNOFF
OPEN (exit 0), with its open rows printed in the step's log.
