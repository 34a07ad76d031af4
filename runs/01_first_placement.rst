Run 01: first placement of the full design
==========================================

This was the first time the whole RTL went through synthesis, floorplan and placement. It decided the engine
count and showed that the floorplan of the plan holds.

Synthesis at the SS corner with LVT and SLVT gave 78,699 cells (36 macros, 18,042 registers, 155 clock gates)
and 13.2 % SLVT. The count by unit, from a run that kept the units apart, was 80,835: engines 29,202 (four),
crossbar 23,845, statistics 9,702, window buffers 8,230, solver 5,079, dispatch 3,515, registers 697, crossing
261, AHB slave 185, top 119. One more engine with its crossbar ports costs more than 10,000 cells and one more
cycle of latency (49, over the bound of 48), so we keep ``ENGINES`` at 4, the nearest count to 85,000.

The floorplan script placed all 36 macros by query. The core is 390.96 x 259.20 um in a die of 395.28 x 263.52
um (1.5:1), at 55.45 % utilisation. The west strip came out at 32.5 um and the central channel at 71.2 um.

Placement with timing repair met the clock with ideal clocks::

    worst slack max 36.7
    tns max 0.0
    Startpoint: g_engine[0].u_engine.predicted_q[30]  Endpoint: g_engine[0].u_engine.partial_sum_q[7]
    SLVT 17413 of 104559 instances (16.7 %)
    Design area 56952 um^2 56% utilization.

A trial global route (not part of the flow) found 262 gcell edges over the derated capacity, all with free
tracks, so nothing over the real capacity. Placement also put 1,180 buffers behind tie cells, which drive widely
fanned-out constant inputs. Scan, the clock tree, hold and routing were not run.
