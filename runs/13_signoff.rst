Run 13: make signoff from a clean checkout, SIGNOFF PASS on the base revision
=============================================================================

Run 13 is ``make signoff`` as one call on a clean clone of commit 483a9ed, with an empty build folder and an
empty HOME. Against run 12 it changes only the project's fault entry for the equivalence check and the echo of
that check's run line. The flow took 419 s, the whole sign-off command with ``--record`` 3,731 s, and the call
76 minutes, with other runs sharing the machine. The routed DEF is byte for byte run 12's (and run 11's), and
every figure of the sign-off report equals run 12's but the bench's simulation time, so the figures and worst
endpoints of ``12_signoff.rst`` hold for this run.

::

    PASS  drc          3 of 3 items passed, 2813 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 3301 s
    PASS  faults       6 of 6 items passed, 416 s
    SIGNOFF PASS wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    9 passed, 0 failed, 0 skipped

The nine steps are the flow to GDS, the sign-off command, and the project's equivalence, X checks on the RTL and
the netlist, SLVT share, keep-out, scan shift and port spread. ``runs/signoff.csv`` holds this run's figures.

The DRC deck reads a drawn fifth of the die's windows. The same GDS was run again with ``--only drc --seed 2``
(216 more windows, 0 violations, 142,979 markers in 15 stock-block rules). Seeds 3 to 5 were not
run to the end. Seeds 3 and 4 were started twice and stopped, once to leave memory for this run and once to leave
the machine to the landing test, after 16 of their windows each, and seed 5 was not started. The two draws together
cover at most 432 of the 1,080 windows, since their overlap was not counted.

This layout, commit 483a9ed's, is the base revision's closed database, from which the ECOs start.
