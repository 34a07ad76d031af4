Run 24: more DRC windows on A0's release GDS
=============================================

Run 22 drew seeds 1 to 4 of the sign-off's DRC check on the GDS of release 1.1's A0 (commit cbf70d8, the layout of
runs 12 and 13 byte for byte), which with run 19's default draw covered 463 of the die's 1,080 windows. This run
drew seeds 5, 6 and 7 on the same GDS, each alone with ``signoff run signoff/wpe.toml --only drc --seed N -j 4
--out FOLDER``, while A1's runs (run 23) shared the machine. Each read PASS with 0 violations:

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

From the report of seed 7::

    PASS  drc          3 of 3 items passed, 4982 s
    note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    note: 139333 markers lie in 15 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` counts 532 of the 1,080 windows drawn by the eight draws together. Each new seed adds
fewer windows (216, 97, 62, 57, 31, 24, 23, 22), so the draw favours some windows over others, and the rest of the
die would take many more seeds. The 548 other windows were not checked.

The script now also places each drawn window on the die's grid of 40 x 27 windows (9.882 x 9.760 um), from the
extent of its via layers V2 to V6, which the supply grid puts across every window. The first version placed them by
the cells' extent, which put two windows beside a macro on one place of the grid, and the script failed on that.

Eight more draws on A0 were planned here, but only these three ran to the end. Seed 8 was started twice and
stopped both times, after 20 and 11 minutes, since beside A1's draws of run 23 it would not have ended within the
session. Seeds 8 to 12 have not been drawn on A0.
