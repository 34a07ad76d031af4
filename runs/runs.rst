Runs of the wpe level
=====================

Every run is at full size with the mission clock (673.4 ps). Timing is at the SS corner with 5 % derates and
20 ps setup uncertainty. Before the clock tree it uses ideal clocks, and hold is not repaired. Cell area excludes
taps and macros. Overflow is from a trial global route where one was made. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Instances
     - Cell area (um2)
     - Record
   * - 01
     - RTL before the three-flop reset synchroniser (not committed as run), flow as in 757b606
     - placement
     - +36.7
     - 0
     - not repaired
     - 0 over real capacity (trial route)
     - \-
     - 104,559
     - 56,952
     - ``01_first_placement.rst``
   * - 02
     - adae695 (RTL), 757b606 (flow)
     - placement
     - -5.2
     - -6.6
     - +1.1 (ideal clocks, no repair)
     - not routed
     - \-
     - 104,988
     - 56,944
     - ``02_placement.rst``
   * - 03
     - c06c08e (RTL, flow and checks)
     - detailed routing and GDS
     - +0.6
     - 0
     - +10.1 at FF, +25.8 at SS
     - 0
     - 0
     - 106,894
     - 59,786 (with macros)
     - ``03_route.rst``
