Run 23: A1, the metal-only revision of A0
=========================================

A1 adds ``STATUS.solve_ignored`` (bit 4) and reads ``ID`` as 0x57504502. It is made on A0's routed layout of
release 1.1 (the layout of runs 12 and 13, which ``make flow`` rebuilds byte for byte) by wiring spare cells that
are already placed. This record starts with the feasibility step, which ran before any wire was drawn.

Feasibility
-----------

``make eco-feasibility-a1`` writes A0's layout netlist into ``build/eco/a1/feasibility``, looks up the terms that
the patch needs by function (``scripts/a1_terms.py``), and estimates the slack of the edit list
(``eco/a1/edits.txt``) on A0's database (``flow/metal_estimate.tcl``).

The term search evaluates every net of the layout netlist over 4,096 rows, in which the copied address and the AHB
address mostly hold the decoded addresses and their one-bit neighbours, so that a decode is not a rare pattern.
A net whose rows equal a term's, or their complement, carries that term. The layout equivalence proof below settles
each of them.

.. list-table:: Terms in A0's layout netlist
   :header-rows: 1

   * - Term
     - Net
     - Driver and place (um)
   * - write strobe (``access`` and ``write``)
     - ``net19746``
     - BUFx6f, (310.4, 155.5)
   * - ``SOLVE`` address with the core out of reset
     - ``_071068_``
     - AND4x1, (333.9, 181.7)
   * - solver idle (complement of ``solver_busy``)
     - ``_074525_``
     - AND2x2, (310.7, 134.7)
   * - ``STATUS`` address, complement
     - ``_058359_``
     - NAND2x1, (334.7, 183.1)
   * - ``copy_wdata_q[4]``
     - ``net16765``
     - BUFx3, (329.0, 203.9)
   * - core reset, active high
     - ``net10669``
     - BUFx2, (335.0, 173.6)
   * - read-data bit 4 into ``rdata_q[4]``
     - ``_059084_``
     - INVx2, (333.8, 182.0)
   * - local read of ``ID``
     - ``_059018_``
     - INVx2, (306.1, 256.0)
   * - local read of ``ID``, complement
     - ``_059017_``
     - OR4x1, (305.6, 256.8)
   * - next ``hrdata_q[0]`` and ``hrdata_q[1]``
     - ``_058330_``, ``_058331_``
     - INVx1 (305.8, 253.5), AO32x1 (315.6, 234.9)

No net carries a ``SOLVE`` or ``STATUS`` write alone, nor the ``SOLVE`` address without the reset term, as the
design review expected (M2). The ``STATUS`` write exists only with ``wdata[3]``. The patch therefore builds its
terms from the write strobe and the address nets above.

Gates
~~~~~

The next state of ``solve_ignored_q`` is ``set | (q & !clear)`` with the reset in front, where ``set`` is a
``SOLVE`` write while the solver is busy and ``clear`` a ``STATUS`` write with ``wdata[4]``. Five gates of the regs
island make it, since the reset and the ``SOLVE`` address come in one net and the solver's idle term is at hand:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_regs_nand2x1_3``
     - ``!(write & SOLVE address)``
   * - ``spare_regs_nand2x1_4``
     - ``!(write & wdata[4])``
   * - ``spare_regs_nor2x1_5``
     - ``q & !reset`` (from the flop's QN)
   * - ``spare_regs_aoi22x1_7``
     - complement of ``q & !reset & !clear``
   * - ``spare_regs_oai22x1_8``
     - next state, into D
   * - ``spare_regs_flop_0``
     - the register, renamed ``u_regs.solve_ignored_q``

Read-data bit 4 of ``STATUS`` adds ``q`` under the ``STATUS`` address (``spare_regs_nor2x1_6``). A0's read data bit
4 is 0 at that address, so an XOR2 serves as the OR (``spare_regs_xor2x1_9``), and the island's BUFx4 drives the
65 um back to ``rdata_q[4]``. ``ID`` changes bits 1:0 from 01 to 10 on a local read of ``ID``: bit 0 is the old next
state XOR the read term (``spare_solver_xor2x1_9``, exact since the old bit is 1 there), and bit 1 is the old OR the
read term (``spare_solver_invx2_0`` and ``spare_solver_nand2x1_3``).

That is 8 spares of the regs island (all but its two inverters) and 3 of the solver island, 11 gates and one flop.
The AHB slave has no island near it (it sits at the top edge, about 110 um from both), so the ``ID`` wires run
to the solver island and back in the ``hclk`` domain, whose paths have over 500 ps to spare.

Spare flop
~~~~~~~~~~

The regs island's eight flops hang on two free-clock leaves. On A0's extracted wires:

.. list-table:: Clock arrival (ps)
   :header-rows: 1

   * - Clock pin
     - SS, late
     - FF, early
   * - ``spare_regs_flop_0, 3, 4, 6`` (leaf 127)
     - 275.8
     - 162.8 to 162.9
   * - ``spare_regs_flop_1, 2, 5, 7`` (leaf 130)
     - 277.5
     - 163.4 to 163.5
   * - ``copy_address_q[0]`` (launch of the set path)
     - 270.2
     - 159.3
   * - ``rdata_q[4]`` (capture of the read path)
     - 279.1
     - 165.6

The two leaves are 1.7 ps apart, far less than the paths' margins, so ``spare_regs_flop_0`` was taken: the read
path from it gains the earlier edge, and it sits next to the island's gates. No staging flop is needed.

Slack before wiring
~~~~~~~~~~~~~~~~~~~

The estimate edits A0's database in memory and times it on wires estimated from placement, at each corner in a
session of its own. The same estimate on the unedited base shows its bias against the extracted wires.

.. list-table:: Slack (ps), setup at SS and hold at FF
   :header-rows: 1

   * - Endpoint
     - A0 extracted
     - A0 estimated
     - A1 estimated
   * - ``u_regs.solve_ignored_q`` D, setup
     - (tied low)
     - (tied low)
     - 137.2
   * - ``u_regs.solve_ignored_q`` D, hold
     - (tied low)
     - (tied low)
     - 41.1
   * - ``rdata_q[4]`` D, setup
     - 142.5
     - 96.4
     - 25.7
   * - ``rdata_q[4]`` D, hold
     - 61.6
     - 65.9
     - 64.0
   * - ``hrdata_q[0]`` D, setup / hold
     - 536.8 / 19.7
     - 535.3 / 19.7
     - 188.4 / 165.1
   * - ``hrdata_q[1]`` D, setup / hold
     - 539.0 / 47.0
     - 538.8 / 48.3
     - 245.2 / 154.2

The estimate reads ``rdata_q[4]`` 46 ps worse than the extraction on A0 itself, so about 70 ps are expected
there once A1 is extracted. In a first version of the edit list the XOR2x1 drove the 65 um alone, with a slew of
193 ps at ``rdata_q[4]`` and -8.5 ps of estimated slack; the BUFx4 was added for that. The estimate reports no
slew, capacitance or fanout miss. The set path's worst start is the core reset's synchroniser, through its
buffer tree to ``net10669``.
