Run 20: the rotated grant mapped again against the start layout's timing
========================================================================

Run 16's B0 cones came from a synthesis of the patched RTL with ideal clocks and wires, so the mapping of the
rotated grant never saw when its inputs arrive on the margin layout. In this trial we took run 16's edit list
(made again by release 1.1, commit cbf70d8), cut out its 194 gates of new logic, and synthesised that logic again
as one small module. Its 196 inputs are the base nets that the edit list reads, each with its arrival at SS on run
15's layout (margin revision, extracted wires), and its outputs are the four grants and their complements, each
required by the time that its loads need it. The new gates went back into the edit list in place of the old ones,
and the ECO stage placed, routed and repaired them on run 15's layout as in run 16. The trial's scripts were not
kept, and no sign-off run was made on its layout.

.. image:: 20_b0_remap.png

In green: the new cells, again in the channel between the second and third macro columns at the south.

Budget on the start layout
--------------------------

Timing of run 15's layout at SS, for the loads that keep the grant once the base grant logic is swept (the loads of
run 16's grant drivers). The earliest required time of a load pin is given for each grant and polarity.

.. list-table::
   :header-rows: 1

   * - Grant
     - Loads (true / complement)
     - Earliest required time (ps, true / complement)
     - Arrival of the base grant nets that serve them (ps)
   * - Engine 0
     - 8 / 24
     - 611 / 622
     - 535 to 599
   * - Engine 1
     - 9 / 4
     - 705 / 637
     - 555 to 632
   * - Engine 2
     - 26 / 3
     - 686 / 678
     - 616 to 674
   * - Engine 3
     - 2 / 6
     - 659 / 696
     - 625 to 712

The inputs of the grant logic (free requests and the base's parts of the clash terms) arrive by 573 ps, and the
four later inputs (684 to 789 ps) feed only the copied histogram bit. Engine 0's grant is its free request in A0,
and its loads leave it about 40 ps beyond that. Under rotation engine 0 can be last in line, and its grant then
also waits for the grants and clash terms of the three engines ahead of it.

Mapping
-------

The mappings were timed by the synthesis's own estimate (no wires) against the requirements above, less 22 ps for
each grant driver. Engine 0's earliest load of each polarity was left out of them (the next need the grant by 676
and 668 ps).

.. list-table::
   :header-rows: 1

   * - Mapping
     - Gates
     - Worst slack of a grant output (ps)
   * - Run 16's gates, as in its edit list
     - 194
     - -76.2
   * - Mapped again against the arrivals
     - 152
     - -29.2
   * - Mapped again, every requirement 80 ps earlier
     - 158
     - -34.2 against the real requirements

The second mapping is 47 ps faster on paper and 42 gates smaller. Asked for 80 ps more, the synthesis found no
faster form: the grant still needs five to six gate levels behind its latest inputs.

Layout
------

The flow's own reports on extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 20
     - Run 20, repair with a 5 ps hold margin
   * - Setup WNS at SS before repair (ps)
     - not recorded
     - -150.0 at 483 endpoints
     - as run 20
   * - Setup WNS at SS after the stage (ps)
     - -44.4
     - -134.9
     - -45.9
   * - Instances added / resized / moved
     - 214 / 295 / 176 (685)
     - 162 / 12 / 16 (190)
     - 167 / 355 / 304 (826)
   * - Hold WNS at FF (ps)
     - +10.0
     - +10.2
     - +9.3
   * - Router violations, final rule check
     - 0, 0
     - 0, 0
     - 0, 0

The worst path goes from an engine's address register through the new grant to a window-buffer address
register::

    g_engine[0].u_engine.u_address.state_q[29]/QN   350.5
    _094199_/Y (INVx2, 11 loads)                     393.6
    eco_b0_g28 ... eco_b0_g147 (ten new gates)       732.6   engine 0's grant
    eco_b0_drive_p_090053/Y (BUFx12f)                757.6
    _137472_/Y (NOR2x1, 8 loads, 136 ps slew)        818.4
    ... four AND-OR gates of LVT ...
    u_winbuf.g_l1[7].addr_q[0]/D                    1022.5   required 887.6

On the layout each gate level of the new logic costs about 34 ps, where the synthesis counted 25, since its 196
inputs lie spread over the engines and the window buffers. On this path the grant came out 65 ps later than the
estimate. The routed repair's first round took setup to -57.0 ps with 192 resized cells (119 larger, 67 of
another Vt, 6 smaller), and was undone because hold at FF fell to 9.9 ps, under the stage's 10 ps margin. Its
later rounds left the worst ends as they stood. Run again with a hold margin of 5 ps, the repair kept its rounds
and reached -45.9 ps with 826 instances changed, no better than run 16. That run's hook edit was not kept either.

Outcome
-------

Mapping the grant for its real arrival times does not close B0 as an ECO. No mapping that we found brings the
rotated grant within the 40 ps that engine 0's loads leave behind its free request. In run 16 and in this run,
engine 0's rotated grant reached its loads at about 700 ps and later, where the earliest need it by 611 ps.
Closing it needs changes behind the grant, where the window buffers' address selection takes the grant five gate
levels ahead of each address register, in gates of its own for each bit, and those are too many for the
300-instance limit. Run 16 stays B0's best ECO layout, and both of its misses stay listed.
