Run 02: placement of the committed RTL
======================================

This run repeats run 01 on the committed RTL, which now has the three-flop reset synchroniser, the port
handshake flops on its second stage and the AHB slave's reset response. Nothing else changed in the logic.

.. image:: 02_placement.png

The picture shows the CTU macros in two columns on the west, the L0 window row above and the L1 row below the
central channel, and the statistics macros in three columns in the south-east below the keep-out (green).

Synthesis gave 79,154 cells and met its own estimate of the clock with 0 ps to spare. Placement ended 5.2 ps
short on two endpoints, both in an engine's absolute-difference and partial-sum stage::

    worst slack max -5.2
    tns max -6.6
    g_engine[3].u_engine.predicted_q[40] -> g_engine[3].u_engine.partial_sum_q[6]
      logic 540.5 ps, wire 48.4 ps, 16 gates, setup 17.9 ps
    SLVT 14045 of 104988 instances (13.4 %)
    Design area 56944 um^2 56% utilization.

The miss is within the 5 % of the period (34 ps) that the trial netlist may leave. The stage is all logic, so the
fix belongs in the RTL (split the absolute difference from the partial sum, which the latency budget does not
allow at four engines, or a faster compressor), not in the flow. The floorplan check passed: outline and
utilisation 56.2 %, keep-out free, 491 ports on their edges, no macro turned, signals on M2 to M7, chains not yet
stitched. The early sign-off run on this DEF passed lock, placement (taps), constrained, exceptions and sdc in
both modes. Scan, the clock tree, hold and routing were not run.
