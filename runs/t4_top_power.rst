T4: top power mesh and port nets
================================

T3 failed sign-off on the top's static IR drop (4.15% on VDD, 4.04% on VSS against the
top's 2% share) and on one port buffer (``evt_ready``).

Most of the drop was in the M8 and M9 mesh around each bump. Both layers have 0.4 ohm
a square in the kit, and with one 1.6 um strap every 25 um for each rail the mesh
spread about 6 ohm a square to each rail. T3 also fed each bump at one 1.6 um point,
though a bump lands on a pad that joins the strap along its whole width. The worst point
was over the east column's partitions, where each partition draws 42 mA through its M6
pins.

Two changes were made. The mesh is now 2 um straps, the widest that the kit's rules
allow, every 10 um for each rail on both M8 and M9, so that each layer spreads 2 ohm a
square. The bumps are modelled as 16 um pads over one M9 strap of their rail, fed at
eight 2 um points along the strap. The bump plan moved so that every bump lands on a
strap of its rail and every pad stays inside the die: five columns 50 um apart, VDD and
VSS alternating every 25 um along a column (see the specification's power section).
A trial on the T3 layout with the pads alone gave 2.19% on VDD and 2.53% on VSS, so
the denser mesh was needed too.

``evt_ready`` lost its port buffer in the placement's setup repair, which replaced it,
and a later repair on the routed design hung a gate straight on the port. The port
nets of the top are now held (do not touch) from the port buffering on, so that every
port meets exactly one buffer. The clock ports are left free for the tree.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T3
     - T3 layout, pads
     - T4
   * - IR drop, VDD
     - 4.15% (29.0 mV)
     - 2.19% (15.3 mV)
     - 1.66% (11.6 mV)
   * - IR drop, VSS
     - 4.04% (28.2 mV)
     - 2.53% (17.7 mV)
     - 1.67% (11.7 mV)
   * - Port buffers
     - ``evt_ready`` without a buffer
     - n/a
     - passes
   * - Setup slack, func at SS (ps)
     - +15.4
     - n/a
     - +22.9
   * - Hold slack, worst corner (ps)
     - +9.4
     - n/a
     - +10.0

Both drops are static, at the workload's power of about 151 mW at the typical corner,
with each partition at its own run's power. The partition's own drop (within its 1%
share) comes on top of these figures.
