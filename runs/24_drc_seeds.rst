Run 24: more DRC windows on A0's release GDS
=============================================

Run 22 drew seeds 1 to 4 of the sign-off's DRC check on the GDS of release 1.1's A0 (commit cbf70d8, the layout of
runs 12 and 13 byte for byte), which with run 19's default draw covered 463 of the die's 1,080 windows. This run
drew seeds 5 to 9 and 11 on the same GDS, each with ``signoff run signoff/wpe.toml --only drc --seed N -j 4
--out FOLDER`` (``-j 3`` for seeds 9 and 11), while A1's runs (run 23) and later release 1.2's run (run 25) shared
the machine. Release 1.2's A0 GDS is release 1.1's on every layer (run 25), so the draws hold for both. Each read
PASS with 0 violations:

.. list-table::
   :header-rows: 1

   * - Draw
     - Violations
     - Markers in stock-block rules
     - Windows not drawn by the draws before it
     - Time (s)
   * - seed 5
     - 0
     - 142,576
     - 24
     - 4,056
   * - seed 6
     - 0
     - 144,091
     - 23
     - 3,962
   * - seed 7
     - 0
     - 139,333
     - 22
     - 4,982
   * - seed 8
     - 0
     - 140,071
     - 18
     - 3,415
   * - seed 9
     - 0
     - 142,468
     - 13
     - 4,495
   * - seed 11
     - 0
     - 140,824
     - 19
     - 4,329

From the report of seed 7::

    PASS  drc          3 of 3 items passed, 4982 s
    note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    note: 139333 markers lie in 15 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` counted 532 of the 1,080 windows drawn by the eight draws up to seed 7. Each new seed
adds fewer windows (216, 97, 62, 57, 31, 24, 23, 22, and then 18, 13 and 19 for seeds 8, 9 and 11), so the draw
favours some windows over others, and the rest of the die would take many more seeds.

The script now also places each drawn window on the die's grid of 40 x 27 windows (9.882 x 9.760 um), from the
extent of its via layers V2 to V6, which the supply grid puts across every window. The first version placed them by
the cells' extent, which put two windows beside a macro on one place of the grid, and the script failed on that.

Seeds 8, 9 and 11 ran later, beside release 1.2's run (run 25), with ``-j 4`` or ``-j 3`` and at the lowest
scheduling priority, so that the release kept the machine. Each read PASS with 0 violations. From the report of
seed 11::

    PASS  drc          3 of 3 items passed, 4326 s
    note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    note: 140824 markers lie in 15 rules that stock blocks break too, and are not judged

The eleven draws (the default and seeds 1 to 9 and 11) cover 582 of the 1,080 windows. The other 498 have not been
checked. Eight draws beyond run 22's were planned, and six ran (seeds 5 to 9 and 11). Seed 8 was started twice
beside A1's runs and stopped after 20 and 11 minutes, and seeds 10 and 12 were not started, since the release's
run needed the machine.
