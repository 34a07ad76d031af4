=================
WPE release notes
=================

Each release is one call of ``make signoff`` on a clean checkout of the commit named, with an empty build folder.
It builds every revision from the committed sources, runs the sign-off command on each configuration in
``signoff/`` and the own checks on each layout, and writes the hand-off views (*WPE integration notes*, Views).
Only SIGNOFF PASS is signed off.

Release 1.2
===========

Commit e392981, run 25 (``runs/25_release.rst``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Verdict
   * - A0
     - ``wpe``
     - SIGNOFF PASS
   * - margin
     - ``wpe_margin``
     - SIGNOFF PASS
   * - B0
     - ``wpe_b0``
     - SIGNOFF OPEN on its two rows in ``signoff/pending``, not signed off
   * - A1
     - ``wpe_a1``
     - SIGNOFF PASS

New in 1.2:

* **A1**, a metal-only revision of A0 with ``STATUS.solve_ignored`` (bit 4) and ``ID`` 0x57504502 (*WPE interface
  specification*, Register map). It is made on A0's routed layout from spare cells already placed, and only M1 to
  M7 and V1 to V6 differ from A0's masks. Its pins, outline, clock tree and abstract are A0's. The
  *WPE integration notes*, A1, say what it changes for the top and for software.
* **The abstract leaves M1 to M4 open over the keep-out**, so the top can place the die's monitor there without
  editing the view. The abstracts of releases 1.0 and 1.1 obstructed every layer over the whole outline.
  ``make views`` now fails an abstract that obstructs the keep-out on those layers. The abstracts of A0, B0 and A1
  are the same file.
* The AHB unit bench (``make ahb-unit``) passes on the base RTL and on A1's and is part of ``make ci`` and ``make
  signoff``. Its earlier failures were the bench's own: it reset the slave one ``hclk`` edge longer than the top
  does.
* Run records of the DRC draws on A0's and A1's GDS (runs 22 to 24), and a README cut down to the hand-off.

Unchanged from 1.1: A0's routed DEF is byte for byte that of releases 1.0 and 1.1, and its GDS differs from release
1.1's on no layer. The margin revision and B0 are made by the same ECO stage on it and do not carry A1's change.
The flow's settings for B0's grant terms and grant reserve (run 21) are left off for the released base.

Open:

* B0 misses setup at SS by 41.8 ps and changes 685 instances against at most 300 (``signoff/pending``). The
  *WPE integration notes*, Open items, give the cause.
* Each DRC draw checks 216 of the die's 1,080 windows. The draws on A0's GDS have covered 582 of them, and 9 of the
  41 windows that A1's new wires cross have not been drawn (runs 23 and 24).

Release 1.1
===========

Commit cbf70d8, run 19 (``runs/19_release.rst``). A0 and the margin revision SIGNOFF PASS, B0 SIGNOFF OPEN. The
layouts are byte for byte those of release 1.0. B0's two misses stand in ``signoff/pending`` with their figures and
cause, so its verdict reads OPEN and the call of ``make signoff`` passes.

Release 1.0
===========

Commit e1e78c0, run 17 (``runs/17_release.rst``). A0 and the margin revision SIGNOFF PASS, B0 SIGNOFF FAIL on setup
at SS and on its count of changed instances.
