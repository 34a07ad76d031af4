Run 09: scan chains along the clock tree, spare flops on the free clock
=======================================================================

Run 09 is the layout of commit ce0c7a8, the frozen RTL of run 05 with two changes to the layout scripts. The
clock tree stage stitches the scan chains again along the tree's leaves, and the spare flops take the free clock
with their data input tied low. The figures below come from ``scripts/hold_buffers.py`` on the final netlist
and the hold slack of every endpoint at SS and FF (``scripts/hold_endpoints.tcl``), for run 08 and run 09.

Hold buffers
------------

Run 08 carried 14,771 hold buffers, 14 % of its 103,703 routed instances. Each buffer is counted once, at the
endpoint behind it with the least slack, and every one of them binds at FF, in both runs. By path class::

    class                      run 08   run 09
    scan link (QN to SI)        10264      911
    register to register         2530     2786
    input port to register        999     1255
    SRAM input                    977     2136
    clock gate enable               1        0
    total                       14771     7088

Two thirds sat on shift links. In run 08 the chains followed a serpentine of the flops' places, cut across the
tree's leaves, and 8,317 of the 18,041 links joined flops of two different leaves. Those links took 10,044
buffers, against 199 on the 8,436 links inside one leaf. A shift link has no logic, so it misses hold at FF
whenever its capture flop is clocked later than its launch flop by more than the flop's clock-to-output delay
less the hold time and the 8 ps uncertainty.

The clock tree stage (``flow/cts.tcl``) now takes the chains apart after the tree is built and the port
registers are balanced. It takes the leaves along a serpentine of their centres in groups of eight, orders each
group by the leaves' mean clock arrival, latest first, and links the flops leaf by leaf. A link between two
leaves of a group then goes from a later clock to an earlier one, and only the link into the next group can miss.
The 15 core chains keep equal lengths, and no chain is turned round to start near its pin, since that would
turn every link the wrong way. In run 09, 16,850 links lie inside one leaf (510 buffers), 159 join leaves
under one buffer (1 buffer) and 954 join other leaves (420 buffers). The chains have 1,532 links over 10 um,
each with its own link buffer, against 700 in run 08.

Hold buffers at SRAM inputs went the other way, from 977 to 2,136. The SRAM clock buffer copies the leaf buffer
nearest the SRAM's clock pin and is fed from the net one stage above it. In run 09 that feed lies far from some
pins: ``sram_clock_buffer_16`` of CTU macro 4 takes 70.8 ps at FF, most of it in its input wire, so the macro is
clocked at 213 ps against 169 ps at the registers that write it, and its 50 ps hold requirement is met by
buffers. The cause is the choice of feed, which does not look at the wire to the pin. It was not changed in this
run, and stays listed as a weakness of the clock tree stage.

Tie cells
---------

The 1,180 buffers behind tie cells that run 01 showed after placement are gone. The layout's repair gives each
constant load its own tie cell. Run 09 has 1,095 tie cells. Of them, 1,084 drive one load each and no buffer.
The other 11 are the spare islands' ties, each on the inputs of its island's spare gates and the data inputs of
its spare flops, and 33 of those loads are the spare inverters and buffers, whose inputs are tied by design.

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Run 08
     - Run 09
   * - Setup WNS at SS / FF (ps)
     - +10.1 / +135.3
     - +3.8 / +127.8
   * - Hold WNS at SS / FF (ps)
     - +28.6 / +11.3
     - +30.0 / +12.0
   * - Routed instances (without taps and fill)
     - 103,703
     - 97,117
   * - SLVT share
     - 14.4 %
     - 16.9 %
   * - Utilisation of the core
     - 59 %
     - 58 %
   * - Router violations, antenna nets, overflow
     - 0, 0, 0
     - 0, 0, 0

Spare flops
-----------

With the spare flops on clock-gate leaves, the sign-off equivalence check left 27 of them undecided in run 08,
because a gated flop keeps its state while its gate is closed. A trial on run 08's layout, with the same flops
moved to free-clock leaves, left none of those undecided, while the flops whose clock pin was tied low as well
stayed undecided. Run 09 hangs all 52 spare flops on the free clock with the data input tied low, eight each
beside the threshold registers and in the register file and four in each other island.
