Run 14: trial of the margin ECO on a routed layout
==================================================

The ECO stage (``eco/layout.mk``, ``flow/eco.tcl``, ``scripts/eco_cones.py``) was tried on the margin revision
with a copy of run 09's routed layout as its start, before the base closed on run 13. Its patched sources also
hold commit 0ed38ee, which came after run 09, so this trial carries that change too. It is a trial and not the
ECO's run: the ECO must start from run 13's layout, and has not.

Method
------

The patched RTL is synthesised by the flow's own rule, which the equivalence check compares against, and again at
572.4 ps, which supplies the new logic. Copied from the flow's synthesis, the threshold adders missed setup by
365 ps once routed, and repair needed about 1,800 changed cells. The script compares the start layout's netlist
with the patched one by Liberty function over random patterns, because synthesis does not keep unchanged logic in
the same form: compared by structure, 8,258 registers looked changed for a two-register edit. On run 09, 316 nets
that kept their synthesised name carry its complement, so nets are not reused by name. Logic behind a new
register is always rebuilt, and the loads of a base net move to new logic where that leaves fewer registers
different.

Changed cones: both contexts' ``threshold_q`` (36), the result queue's entries (248, through 0ed38ee), read data
``u_ahb.u_crossing.rdata_q[15:8]`` (8), two histogram bits, and the new registers ``u_regs.margin_q`` (8, linked
into the chains) and ``u_dispatch.newest_ctx_q`` (spare ``spare_results_flop_3``). 148 new gates and 3 nets whose
loads moved.

.. list-table::
   :header-rows: 1

   * - Figure (flow's reports, extracted)
     - Start (run 09)
     - After the ECO
   * - Setup WNS at SS / FF (ps)
     - +3.8 / +127.8
     - +5.3 / +127.6
   * - Hold WNS at SS / FF (ps)
     - +30.0 / +12.0
     - +25.5 / +11.7
   * - Instances added / resized / moved (limit 300 together)
     - \-
     - 169 / 33 / 15 (217)
   * - Instances removed, spares used
     - \-
     - 95, 16
   * - Cells added / resized by repair
     - \-
     - 9 / 53
   * - Nets rerouted, router violations, final rule check
     - \-
     - 641, 0, 0

The project's own checks on the result: X check on the netlist, SLVT share (17 %), keep-out and scan shift
(18,057 flops, 16 chains) passed. Port spread failed at -74.5 ps, as on run 09 itself. The equivalence check with
the patched RTL ended undecided (exit 2), with ``u_ahb.hreadyout_q``, ``u_ahb.hresp_q`` and a result queue entry
as suspects, none of whose nets the edit list touches. The margin patch alone on the pre-0ed38ee RTL also ended
undecided, and a small edit of the same kind (a 2-bit register ORed into the threshold) was proved equal with the
same scripts. Whether the undecided result is an error in the reuse of rare decodes or a limit of the check is
not known, so the ECO is not proved.

B0 was not built. The rotation changes every grant net, and its cones need 400 to 495 changed registers and about
1,950 new cells, far over the 300 allowed. The rotation as written in ``eco/rotate`` therefore cannot be made as an
ECO by this method, and either the patch must keep the base grant nets (rotating the requests before the fixed
grant and the grants back after it) or the method must cut the cones at the grant's outputs.

No sign-off run was made on an ECO layout.
