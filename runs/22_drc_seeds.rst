Run 22: more DRC windows on A0's release GDS
=============================================

The sign-off's DRC check runs the kit's deck on a drawn fifth of the die's 1,080 windows of 10 um, 216 of them,
and ``--seed`` draws others. Release 1.1's run (run 19) drew the default set, and run 13 drew seed 2 on the same
layout. In this run we drew seeds 1, 3 and 4 on the GDS of release 1.1's A0 (commit cbf70d8, the layout of runs 12
and 13 byte for byte), each in a run of its own with ``signoff run signoff/wpe.toml --only drc --seed N -j 4 --out
FOLDER``, and seed 2 once more, since run 13 had not kept its windows. Each run read PASS with 0 violations:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Violations
     - Markers in stock-block rules
     - Windows not drawn by the draws above it
   * - default
     - 19 (release 1.1)
     - 0
     - 139,284
     - 216
   * - seed 2
     - 13, and again here
     - 0
     - 142,979
     - 100
   * - seed 1
     - 22
     - 0
     - 140,383
     - 59
   * - seed 3
     - 22
     - 0
     - 139,190
     - 57
   * - seed 4
     - 22
     - 0
     - 141,918
     - 31

From the report of seed 3::

    PASS  drc          3 of 3 items passed, 4045 s
    note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    note: 139190 markers lie in 14 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` counts the windows that the runs drew, from the window layouts that each run leaves in
its ``drc`` folder. A window layout keeps whole the shapes that cross its window, so the script knows a window by
the extent of its layers that stay within 30 um, which is the same in every run of the same GDS. It fails on a
folder without window layouts (seen on an empty folder). The five draws together cover 463 of the 1,080
windows. The draws overlap far more than independent draws of a fifth would (about 43 windows between two), so
the rest of the die would take many more seeds. The other windows were not checked.

Each run took 66 to 69 minutes, against 32 minutes for the same check in run 19's whole sign-off run, since two
of them and the layout trials of run 21 shared the machine.
