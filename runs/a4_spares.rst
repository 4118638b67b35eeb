A4: spare cells, and the top's closure with them
================================================

Spare sets (specification, *Spare cells*) went into both levels of the base. The
partition took them without trouble. The top did not, because its setup slack on the
paths around the capture FIFO's head moves by tens of picoseconds with any change of
its placement or of the partition's views. Each run below is the top alone from its
placement or clock tree, at six to eight threads, on one partition build with spares.
Figures are the flow's final report at SS (*flow*), and the flat check's where named.

Partition
---------

Eight sets of 24 cells went in after the first global placement, held in place while
the rest was placed again. The routed partition read setup +48.0 ps (*flow*) and failed
sign-off's slew check on 57 scan enable pins (463 ps against 320 ps at SS): setup repair
at the clock tree step had hung 52 of them on one rebuffer, and the enable, held by case
analysis, showed no slew for the repair to see. Holding the enable tree as stitched
(``dont_touch`` on its nets) cleared it: 16 loads a leaf, electrical passes, setup
+39.6 ps in sign-off. The spare cells' supply pins were joined at placement too, which
the placement check of CI had found open.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 (no spares)
     - With spares
   * - Setup at SS, sign-off
     - +66.2 ps
     - +39.6 ps (partial run on the same layout)
   * - Lock path at placement
     - 206.6 ps
     - 192.9 ps
   * - Utilization, routed
     - 47.20%
     - 47.35%

Top
---

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - T1
     - Partition with spares; top sets at the register decode's and the event merge's
       centres, made after the first global placement
     - Setup -472.8 ps (*flow*). Sets landed over partitions and in the merge
       queues; the merge's select paths detoured.
   * - T2
     - Eighteen top sets kept in the spine and out of the middle channel's mouth, made
       after the timing-driven placement
     - Setup -62.9 ps (*flow*), on the FIFO head's outputs, the decode's writes into
       the partitions and the merge
   * - T3
     - No top sets, partition with spares
     - Setup -31.2 ps (*flow*), from ``evt_ready`` into the FIFO head's clock gate
       (-17.1 ps) and the head's outputs
   * - T4
     - T2, with the head gate split into eight gates by bands of its flops
     - Setup -162.3 ps (*flow*). The clones' clocks came as early as the single
       gate's, and their enable net took two more buffers.
   * - T5
     - T3, with the root buffer of the gate's branch taken out and a like buffer put
       ahead of the gate
     - Setup -133.6 ps (*flow*). The gate then drove fifteen leaves across the middle
       channel, and its flops came 240 ps late.
   * - T6
     - T3, with the head gate in SLVT (``ICGx1_ASAP7_75t_SL``), whose enable needs
       about 20 ps less setup
     - Setup +11.9 ps, hold +9.7 ps (*flow*)
   * - T7
     - T2 with the SLVT head gate
     - Setup -717.9 ps (*flow*). The tree left the head's flops 43 ps late, the
       routed step hung 83 of them one buffer higher, and hold repair then filled the
       slot-to-head paths with delay buffers.
   * - T8
     - T6, with eight top sets added to the routed top before fill, their flops on the
       nearest free-running leaf and linked behind the nearest chain flop
     - Setup +11.9 ps (*flow*) as T6, but hold -12.7 ps on the chain links, which
       crossed leaves
   * - T9
     - T8, each spare flop joining a chain just ahead of a flop on its own leaf
     - Setup +11.9 ps, hold +9.7 ps (*flow*); flat check -17.4 ps at SS on
       ``evt_data[15]``
   * - T10
     - T9, with the last routed setup repair keeping 40 ps
     - Setup +19.0 ps, hold +9.7 ps (*flow*); flat check +9.1 ps (func SS)

The spares cost no slack at the top once they went in after routing (T6 against T9),
and they use no routing reserve of the middle channel, whose global route is made
before they exist. The flat check reads the hand-off SDC, which gives the output paths
no credit for the clock path that launch and reference share (up to 35 ps), so the
last repair keeps that much in hand (T10). Before and after the spares, from the same
global route:

Reserve use counts the gcell edges in the congestion report of the repaired global
route and the tracks by which they pass into the reserve; by this count R4's flow,
rebuilt without spares on this machine, reads 2,984 edges and 7,711 tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6, no top spares
     - T10, with top spares
   * - Setup at SS (*flow*)
     - +11.9 ps
     - +19.0 ps, after the 40 ps repair
   * - Reserve use (gcell edges, tracks)
     - 2,510 and 6,394
     - the same route
   * - Spare nets' detailed routing
     - n/a
     - 0 violations

The release run R5 builds T10's flow from a clean checkout (``runs/r5_release.rst``).

Not checked: the ICG split and the branch-root change were not tried with the
partition's views of R4, and the top sets were not tried at other spots than the
emptiest one near each band's centre.
