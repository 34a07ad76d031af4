Run 03: first routed layout
===========================

This run takes the committed RTL, with the shortened engine difference stage, through scan stitching, the clock
tree, routing and the GDS. It is the first full pass of the flow.

.. image:: 03_route.png

The flow's own final report, with extracted parasitics, reads::

    final: setup slow 0.6, hold slow 25.8, setup fast 145.5, hold fast 10.1 ps,
           106894 instances, SLVT 14.1 %, utilisation 59 %
    final: 0 wiring faults, 0 rule violations
    route: 0 router violations, 0 antenna nets

Sixteen scan chains hold 18,039 scan flops, and the floorplan check passed on the routed layout (pin sides,
keep-out, macro orientation, signals on M2 to M7). A whole sign-off run on the layout of the same scripts, made
just before the scan link nets were renamed, passed lock, size, placement, design, coverage, bench, grid, lvs,
electrical, slack, corners and macros. It could not read the final netlist back, because a scan link buffer and
its net had the same name, so rtl, structure, crossings, equiv, power, ir and gatesim ended in error and
parasitics missed those 377 nets. The scan script now names the nets apart. The whole run on this layout was
started and stopped unfinished at the end of the working session, so drc, the crossings list, power and IR drop
are still unjudged on it.
