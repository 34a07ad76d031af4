Run 25: release 1.2, make signoff from a clean checkout with A1
================================================================

Run 25 is ``make signoff`` as one call on a clean clone of commit e392981, with an empty build folder and an
empty HOME, as in runs 17 and 19. Since release 1.1 it adds A1 (run 23): its layout stage, its whole sign-off run
with ``--record`` and its own checks, and its views beside those of A0 and B0. The abstract of every revision now
leaves M1 to M4 open over the keep-out. The AHB unit bench runs on the base RTL and on A1's as two more steps.

The four routed DEFs are byte for byte those of the runs before: A0 those of runs 12, 13, 17 and 19, the margin
revision run 15's, B0 run 16's and A1 run 23's. A0's GDS differs from release 1.1's only in the dates that the
stream writes, and ``scripts/mask_list.py`` finds no layer that differs. ``--record`` wrote the same figures, so
``runs/signoff.csv`` did not change. The pictures are those of runs 19 and 23.

.. image:: 19_floorplan_units.png

.. image:: 23_a1.png

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``make flow gds``
     - passed
     - 469
   * - ``signoff run signoff/wpe.toml --record``
     - SIGNOFF PASS on ``wpe``
     - 5,034
   * - AHB unit bench on the base RTL
     - passed
     - 50
   * - own checks on the base (equivalence, X check on RTL and netlist, SLVT share, keep-out, scan shift, port
       spread)
     - 7 passed
     - 391
   * - ``make eco-sources``, AHB unit bench on A1's RTL
     - passed
     - 42
   * - ``make eco-layout-margin``
     - passed, 244 changed instances
     - 378
   * - ``signoff run signoff/wpe_margin.toml --record``
     - SIGNOFF PASS on ``wpe_margin``
     - 3,427
   * - ``make eco-checks-margin``
     - passed
     - 397
   * - ``make eco-layout-b0``
     - passed, 685 changed instances
     - 353
   * - ``signoff run signoff/wpe_b0.toml --record``
     - SIGNOFF OPEN on ``wpe_b0`` (slack and goals open, as listed)
     - 2,718
   * - ``make eco-checks-b0``
     - passed
     - 439
   * - ``make eco-layout-a1``
     - passed, the 25 touched nets routed again, no instance changed
     - 115
   * - ``signoff run signoff/wpe_a1.toml --record``
     - SIGNOFF PASS on ``wpe_a1``
     - 2,672
   * - ``make eco-checks-a1``
     - passed
     - 575
   * - ``make views``
     - passed: ten files each for A0, B0 and A1, one abstract LEF for all three
     - 222

Verdicts
--------

Base (A0), 28 checks::

    PASS  drc          3 of 3 items passed, 4013 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    PASS  faults       6 of 6 items passed, 460 s
    SIGNOFF PASS wpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Margin revision, 29 checks::

    PASS  frozen       9 of 9 items passed, 884 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS wpe_margin: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

B0, from the end of its log::

    OPEN  slack        35 of 36 items passed, 656 s
            fail setup/func/SS: -0.041762 ns (at least 0), g_engine[3].u_engine.u_address.state_q[42]$_DFFE_PP_/QN
            to g_engine[0].u_engine.g_slot[0].u_slot_gate.u_icg/ENA; 241 of 40347 endpoints miss, by 4.45 ns in all
    OPEN  goals        4 of 5 items passed, 0 s
            fail eco_changes: 685 (at most 300) [open: 685 instances changed (214 added, 295 resized, 176 moved; ...]
    SIGNOFF OPEN wpe_b0 (not signed off): 27 passed; open: slack, goals; not applicable: lock, antenna, rebuilt,
            levels, record

A1, 29 checks::

    PASS  frozen       10 of 10 items passed, 773 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 246 s
    SIGNOFF PASS wpe_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

B0 is not signed off. Its two failures are exactly the rows of ``signoff/pending``, with the figures of run 16, and
every other check passed. The figures of every revision are those of its earlier runs: setup at SS +5.8 ps on A0
and A1, +6.4 ps on the margin revision, hold at FF +11.6, +11.7 and +10.0 ps on A0, the margin revision and B0.

The lock check reads not applicable in all four runs, because the release's checkout stood in a folder with no
locked limits beside it. Each run therefore has one check fewer than in runs 19 and 23. ``signoff lock`` in the
working checkout, on the same ``signoff/`` files as commit e392981, read::

    pass files: 0 of 1 locked files are missing or changed
    LOCK PASS

Summary
-------

The call took 17,282 s (288 minutes), exited with 0 and ended::

    open (listed in signoff/pending): 0, left out: 0
    22 passed, 0 failed, 0 skipped

The count of open steps covers the own checks only. The B0 sign-off step passed because the command read SIGNOFF
OPEN (exit 0), with its open rows printed in the step's log.

The sign-off runs took longer than in run 19 (5,034 s for A0 against 2,804), because draws of the DRC check (A0's
seeds 8, 9 and 11 of run 24, A1's seeds 26 and 29 of run 23) and probes of A1's windows shared the machine. They
were set to the lowest scheduling priority during A0's run, and A1's seed 29 and the probes were stopped during the
margin revision's run.

The abstract LEF of A0, B0 and A1 is one file byte for byte, with M1 to M4 open over the keep-out, and
``make views`` checked it against the floorplan's keep-out. Each Liberty model was written in a session with its
corner alone loaded.
