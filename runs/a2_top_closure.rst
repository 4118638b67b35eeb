A2 and A3: closing the top on the smaller partition
===================================================

Run A1 routed the top on the re-derived partition with no violation and +38.0 ps of
setup slack, but its east edge channel was 12.26 um wide, over the 12 um limit,
because the east partitions were rounded away from the die's edge onto the 0.432 um
grid. Rounding them towards the edge (commit ``8db3868``) moves the east column by
0.43 um, and the layouts that followed turned out to differ far more than that move.
Each run below is the top alone, from the floorplan, at four threads, on the same
partition views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from A1
     - Result
   * - A2
     - East column rounded towards the die's edge (spine 50.22 um)
     - Setup +31.3 ps, hold +10.4 ps (*flow*), flat timing and scan pass, but the
       clock check fails: insertion 609.5 ps (595) and skew across the
       hierarchy 171.9 ps (100) at SS
   * - A2, taller die
     - As A2, with the die 299.16 um tall instead of 298.62 um
     - Setup -77.8 ps, from ``evt_ready`` into the FIFO's head clock gate
   * - A2, narrower die
     - A1's partition places, with the die trimmed to an 11.83 um east channel
     - Setup -17.3 ps on the same path
   * - A2, stream data north
     - ``evt_valid`` and ``evt_data`` through the north channel, ``evt_ready``
       at the middle
     - Reserve use down to 302 gcell edges, but setup -77.2 ps on the same
       path
   * - A2, merge queues held by regions
     - The merge queues, with or without their logic, kept in the spine or out
       of the east edge channel
     - None reached detailed routing: global routing failed in each
   * - A3
     - As A2, with a 56 um spine
     - Setup +15.9 ps, hold +10.8 ps (*flow*), clock check passes: insertion
       589.2 ps, skew 69.6 ps at SS

.. image:: images/a2_lta_top.png
   :alt: Top of run A2
.. image:: images/a3_lta_top.png
   :alt: Top of run A3

In A2 the clock check put the top's sinks between 459.0 and 609.5 ps at SS. All but
ten lie within 47 ps of each other; those ten, in two gated branches of the event
merge's queues for lanes 9 and 11, are the late ones. The queues of
the east column's lanes are placed partly in the east edge channel, next to the event
registers at the partitions' east edges (31 of the 80 flops of each entry of lanes 8 to
11 and 14). One branch then has a leaf buffer there and the rest in the spine, and the
net between them, from the middle channel at (182, 153) um to (239, 171) and (147, 190),
routed 488 um round the north-east partition, since the middle channel's horizontal
tracks were taken. Its leaf stage took 191 ps.

The ``evt_ready`` path is set by a clock gate: the FIFO's head gate takes ``evt_ready``
without a register, and its clock arrives about 200 ps before the mean arrival that
the 445 ps budget counts from. It passes when placement puts the gate and its logic at
the middle channel near the pin (A1, A2, A3: 75 um away), and fails when the gate
follows the stream's output registers elsewhere (the taller and narrower dies, and the
stream through the north channel, where it sat at (175, 289) um).

Holding the queues by placement regions did not work. The spine's east and west edges
meet other logic only in the channels, where 2,728 horizontal tracks cross them, and
with the queues held in the spine 5,187 to 12,521 nets had to cross; held out of the
east edge channel instead, placement itself ended 814 ps short.

A3 gives the spine 6 um of the width that the die-area goal leaves in hand (76,386 um2
against 78,000 um2). The merge queues then stayed within reach of their gates, and
every sink of the top lies between 519.6 and 583.0 ps at SS, with the partitions'
latest at 589.2 ps. Its global route uses more of the reserve than A1 (3,938 edges and
5,224 tracks) but exceeds no edge's physical tracks, and detailed routing ends with no
violation. The insertion delay has 5.8 ps in hand. The run that the release rests on
(R4) rebuilt this layout from a clean checkout.

Not tried: a wider middle channel, which the 12 um channel limit rules out, and a
register on ``evt_ready``, which would change the RTL and the stream's timing.
