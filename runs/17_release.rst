Run 17: release 1.0, make signoff from a clean checkout with both ECOs
======================================================================

Run 17 is ``make signoff`` as one call on a clean clone of commit e1e78c0, with an empty build folder and an
empty HOME. It builds the base layout, signs it off, runs the own checks on it, makes the margin revision and B0
with the ECO stage, signs each off under its own configuration with ``--record``, runs the own checks on each
against its patched RTL, and writes the hand-off views of A0 and B0. It is the run behind release 1.0.

The three routed DEFs are byte for byte those of the earlier runs: the base layout of runs 11 to 13, the margin
layout of run 15 and the B0 layout of run 16, and so are their pictures and the figures that ``--record`` wrote to
``runs/signoff.csv`` (the file did not change). The records of those runs give the paths, cones and figures.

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
     - 366
   * - ``signoff run signoff/wpe.toml --record``
     - SIGNOFF PASS on ``wpe``
     - 3,053
   * - own checks on the base (equivalence, X check on RTL and netlist, SLVT share, keep-out, scan shift, port
       spread)
     - 7 passed
     - 416
   * - ``make eco-layout-margin``
     - passed, 244 changed instances
     - 427
   * - ``signoff run signoff/wpe_margin.toml --record``
     - SIGNOFF PASS on ``wpe_margin``
     - 2,994
   * - ``make eco-checks-margin``
     - passed
     - 414
   * - ``make eco-layout-b0``
     - passed, 685 changed instances, setup -44.4 ps at SS in the flow's report
     - 351
   * - ``signoff run signoff/wpe_b0.toml --record``
     - SIGNOFF FAIL on ``wpe_b0`` (slack, goals)
     - 2,651
   * - ``make eco-checks-b0``
     - passed
     - 399
   * - ``make views``
     - passed: GDS, abstract LEF, netlist, SPEF, SDC of both modes and Liberty at SS and FF of both modes,
       for A0 and B0
     - 112

Verdicts
--------

Base (A0), 29 checks::

    PASS  drc          3 of 3 items passed, 2222 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    PASS  faults       6 of 6 items passed, 437 s
    SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Margin revision, 30 checks::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 170 s
    SIGNOFF PASS wpe_margin: 30 passed; not applicable: antenna, rebuilt, levels, record

B0::

    FAIL  slack        35 of 36 items passed, 606 s
            fail setup/func/SS: -0.041762 ns (at least 0), g_engine[3].u_engine.u_address.state_q[42]$_DFFE_PP_/QN
            to g_engine[0].u_engine.g_slot[0].u_slot_gate.u_icg/ENA; 241 of 40347 endpoints miss, by 4.45 ns in all
    FAIL  goals        4 of 5 items passed, 0 s
            fail eco_changes: 685 (at most 300)
    PASS  faults       1 of 1 items passed, 193 s
    SIGNOFF FAIL wpe_b0 (not signed off): 28 passed; failed: slack, goals; not applicable: antenna, rebuilt, levels, record

B0 is not signed off. It fails setup at SS and the ECO's limit of 300 changed instances, as in run 16, for the
cause given there (the rotated grant adds gate levels on paths that had 37 to 65 ps of setup slack). Every other
check of B0 passed.

Summary
-------

The call took 11,183 s (186 minutes) and ended::

    open (listed in signoff/pending): 0, left out: 0
    16 passed, 1 failed, 0 skipped

It exits with an error, since the B0 sign-off step fails as the command reads SIGNOFF FAIL. ``signoff/pending`` is
empty, so no step counted as open. The sixteen steps that passed are the flow to GDS, the base sign-off, the seven
own checks on the base, the patched sources, the margin layout, its sign-off and own checks, the B0 layout and
own checks, and the views.

The hand-off views were written into ``build/flow/views`` (A0) and ``build/eco/b0/flow/views`` (B0), ten files
each. Each Liberty model was written in a session with its corner alone loaded: the clock-to-output table of the
first clock-to-output arc starts at 183.7 ps in B0's SS model and at 112.2 ps in its FF model.
