Runs 10 and 11: port registers on buffers of their own, and the result order fix
================================================================================

The whole sign-off run of run 09 (``signoff run signoff/wpe.toml``, 62 minutes at 8 jobs) failed its clocks
check, while every other design check passed::

    fail port_skew/func/SS/clk: 0.068083 ns (at most 0.03367), u_dispatch.in_data_q[58]$_DFF_P_/CLK at 0.1987,
         mean 0.2668; 8 of 623 port registers over
    fail slew/func/TT: 131.47 ps (at most 60), u_dispatch.in_data_q[4]$_DFF_P_/CLK; 8 of 18049 pins over

The project's own port spread check failed on the same layout (``in_data_q[58]`` at -74.5 ps at SS). The clock tree
stage had moved late ``cand_`` port registers up onto the net that feeds their leaf buffer, and in run 09 that net
was a trunk (``clknet_6_0__f_clk``). Eight registers hung on it made its wire slow at their pins, and in the
second round ``in_data_q[58]`` moved once more, from +36.4 ps to -74.7 ps. Run 08 had met both limits with the same
rule, on a tree that differed because its spare flops sat on clock-gate leaves.

The same run also showed two faults of the new fault list that did not work. The port-register fault could not
fail a check that already failed, and the equivalence fault was matched by its own text in the recipe that make
prints. Its ``says`` now names the exit that the check prints.

Run 10 (commit 3560092's flow, run 09's placement) took back every move that left a register further from the mean
or its clock pin above the tree's 70 ps sink slew aim. Ten registers went back, and ``in_data_q[4]`` ended at
+58.1 ps at SS, so the rule was not kept.

Run 11 (commit afdfffc) hangs each group of late port registers that share a feed net on a copy of their leaf
buffer, placed at their centre and fed from that net, so that the trunk takes one buffer input and not the
registers' clock pins. A register that ends further from the mean goes back to its leaf. In run 11 the buffer
served the ``u_stats`` registers at the south edge (three on one buffer, one on another) and did not help the two
west registers, which went back. The run also carries the RTL fix of review finding D1 (commit 0ed38ee), so
synthesis ran again (77,641 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
     - Run 11
   * - Port registers from the mean, worst at SS (own check)
     - -74.5 ps (west)
     - +58.1 ps (west)
     - +20.4 ps (south), +19.5 ps (west)
   * - Same at FF
     - -49.5 ps (west)
     - +48.4 ps (west)
     - +24.0 ps (south)
   * - Setup WNS at SS, flow's final report
     - +3.8 ps
     - +7.9 ps
     - +0.0 ps
   * - Hold WNS at SS / FF, flow's final report
     - +30.0 / +12.0 ps
     - +27.4 / +12.0 ps
     - +27.9 / +11.7 ps
   * - Routed instances
     - 97,117
     - 96,234
     - 96,863
   * - Hold buffers (``scripts/hold_buffers.py``)
     - 7,088
     - not counted
     - 6,037, of them 800 on scan links

On run 11 the sign-off command's equiv and slack checks passed (``--only``). Sign-off reads setup +5.8 / +97.2 /
+140.4 ps and hold +27.8 / +16.9 / +11.6 ps at SS / TT / FF in func, against the flow's 0.0 ps at SS. The project's
own checks all passed: equivalence with the RTL, the X check on the netlist, SLVT share, keep-out, scan shift and
port spread.
