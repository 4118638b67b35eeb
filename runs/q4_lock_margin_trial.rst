Q4: placement repair margin trial
=================================

The lock path kept 52.5 ps of setup slack at placement in Q3, against the plan's 10%
of the period (88.9 ps). The partition's placement repaired setup only to a 10 ps
margin, so nothing pushed the lock path further. Q4 raised that margin to 95 ps at
placement alone, leaving the later stages at 10 ps.

The partition improved everywhere at no cost in area. The repair moved 1,743 cells to
a faster threshold voltage and rebuilt 178 small cones of logic. SLVT cells rose from
1.3% to 2.0% of the partition's cells.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Q3
     - Q4
   * - Lock path slack at placement (ps)
     - +52.5
     - +206.3
   * - Aligner slack at placement (ps)
     - +172.8
     - +256.2
   * - Placed cell area (um2)
     - 5,086
     - 5,085
   * - Final setup WNS, SS (ps)
     - +61.5
     - +95.1
   * - Final hold WNS, FF (ps)
     - +15.9
     - +15.1

The top, rebuilt on the new partition's views, did not route. The views moved the
partition's output arcs by about 10 ps, and the top's synthesis and placement came out
different (17,391 cells after synthesis against 17,128). Detailed routing left 4,973
violations, most of them where the east column's middle channel meets the spine
(x 156 to 164 um, y 153 to 165 um), with the router reporting more nets than tracks
there. Hold repair on that layout then inserted its limit of 8,000 buffers and broke
setup by 253 ps.

The trial was dropped, and the partition keeps its Q3 layout, on which the top closes
(T4). The lock path's item stays open. The trial shows that the top's middle channel
has little room in hand: global routing of the closed top already exceeds the adjusted
capacity of 5,046 gcell edges (with free tracks on all of them), and a small change of
the partition's timing was enough to tip detailed routing there. Partition changes
that alter its views should be judged at the top's detailed routing, not at the
partition alone.

A second trial kept the Q4 partition and capped the top's placement density at 50%
in the spine's east part beside the middle channel (x 134 to 156 um, y 140 to 177 um)
and at 30% in the channel's mouth (x 156 to 178 um, y 152 to 165 um), by soft
placement blockages during global placement. The channel's mouth then routed (15
violations after the first detailed routing, against 4,363), and the repairs on the
routed top reached +10.9 ps of setup and +3.3 ps of hold at FF. The last routing after
the port-register moves and the hold repair left 2,350 violations, now at the stream's
pins on the east edge (x 250 um, y 154 to 164 um), so that trial was not taken either.
A third trial added a 40% cap where the east channel meets the middle channel
(x 236 to 261 um, y 140 to 177 um). Detailed routing then closed with no violation in
every call, but the hold buffers on the capture FIFO's head registers (whose clock pins
the port-register step had moved one buffer up) left setup at -38.5 ps. A fourth trial
ran the repair on extracted routes once more after that step. It closed at the flow's
own figures.

.. list-table::
   :header-rows: 1

   * - Figure (flow, top on the Q4 partition)
     - Q4
     - Caps at the spine and the channel's mouth
     - All three caps
     - All three caps, repair again
   * - Router violations after the last routing
     - 4,973
     - 2,350
     - 0
     - 0
   * - Final setup WNS, SS (ps)
     - -253.5
     - +8.2
     - -38.5
     - +14.2
   * - Final hold WNS, FF (ps)
     - -1.9
     - +6.7
     - +7.4
     - +10.2

Sign-off's slack, electrical, routing and clocks checks pass on the fourth trial's
top (setup +20.7 ps, hold +9.9 ps); its other checks were not run.

These changes (the three density caps, the second repair on extracted routes, and the
95 ps placement margin of the partition) were not in the flow of run R1. They were taken
into the flow for run R2, which also had to change the top's clock tree
(:doc:`r2_lock_margin`).

