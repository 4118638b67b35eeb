A1: the partition floorplan re-derived for 46%
==============================================

Run A1 is the first layout of both levels on the floorplan that the *Partition
floorplan* section of the specification derives: a core of 85.86 um by 129.6 um, a
43.74 um west band and 4.32 um pin aisles, in place of the first plan's 91.962 um by
138.78 um core with a 40.5 um band and 9 um aisles. It also carries the 24-bit
timestamp port (commit ``5ac1f9b``). The layouts were built with ``make route`` at eight
threads and then finished, and the commit of this floorplan (``dea7f91``) rebuilt them at
four threads with the same partition figures.

The RTL change (commit ``5ac1f9b``) has its reason in review finding F: each partition
records only timestamp bits 23:0, but the top staged all 48 bits to every partition, so
bits 47:24 of the first stage and of each partition's copy were 120 flops and 96 wires
that nothing read, half of them in the west column's channels. ``ts_value`` is now 24
bits wide and the lane stage carries only those bits; the top keeps its 48-bit count
for the events. The new ``timestamp`` run of the top-level bench records tap steps
across the wrap of bits 23:0 and passes; with bit 23 dropped from one partition's copy
it fails on the record read and on the missing bit. The top synthesizes to 16,867 cells
after the change.

.. image:: images/a1_lta_quad.png
   :alt: Routed partition of run A1
.. image:: images/a1_lta_top.png
   :alt: Routed top of run A1

The partition reached 46% on the first attempt, so no second floorplan was needed for
utilization. It routed with no violation and no global-route edge over its reserve, and
its placed lock path keeps 206.6 ps (10% of the period is 88.9 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (first plan)
     - A1
   * - Partition outline (um)
     - 94.122 by 140.94
     - 88.02 by 131.76
   * - Routed cells with taps, SRAMs (um2)
     - 2,413.4, 2,809.0
     - 2,443.6, 2,809.0
   * - Utilization of the routed partition
     - 40.92%
     - 47.20%
   * - Partition setup and hold after routing (ps, *flow*)
     - see R2
     - +54.7 at SS, +16.5 at FF
   * - Lock path at placement (ps)
     - 206.3
     - 206.6
   * - Top die (um)
     - 261.954 by 316.98
     - 249.75 by 298.62
   * - Top setup and hold after routing (ps, *flow*)
     - see R2
     - +38.0 at SS, +10.7 at FF
   * - Top global route over the reserve-adjusted capacity
     - 2,866 edges, 3,698 tracks
     - 2,314 edges, 2,531 tracks
   * - Top detailed-route violations
     - 0
     - 0

``scripts/floorplan_regions.py`` on A1's routed partition (columns at x = 44.82, 49.14
and 82.58 um, rows at the SRAM rows' inner edges) shows where the wire went. The west
aisle, which runs on between the SRAM rows as a vertical lane between the band and the
middle band, is the busiest place, with 37.7% of the M5 tracks there; beside the SRAMs
the aisles use at most 35% of a layer. The band and the middle band stay at or under
23%.

.. code-block:: text

   column  x from   x to     cells (um2)
        0    1.08   44.82       1503.2
        1   44.82   49.14        181.5
        2   49.14   82.58        600.0
        3   82.58   86.94        100.5
   region      M2      M3      M4      M5      M6   (% of tracks)
   x0 y1    14.4%   13.1%   12.7%    3.0%    1.9%
   x1 y1    11.0%   27.6%   15.0%   37.7%    4.8%
   x1 y2     6.8%   24.8%    7.1%   34.7%    3.0%
   x2 y1    12.5%   18.4%   23.2%   20.3%   10.9%

The top's global route still uses part of the 25% reserve, almost all of it in the
east column's middle channel and where it meets the spine (x = 140 to 180 um, y = 140
to 160 um), but no edge exceeds its physical tracks and detailed routing ends with no
violation. Two changes of the top were tried against that reserve use, each judged at
global route.

Stream through the north channel (A1b). With ``evt_valid``, ``evt_ready`` and ``evt_data`` at
the north end of the east edge, the reserve use fell to 237 edges and 247 tracks. The
capture FIFO's head logic takes ``evt_ready`` without a register, though, and the input
then crossed about 240 um from the north-east corner to the FIFO at the spine's middle.
After the clock tree that path missed setup by 78.9 ps into ``u_fifo.u_head_gate``, and
by 41.9 ps after routing. The stream therefore stays in the middle channel, next to the
FIFO, as the plan has it.

.. image:: images/a1b_lta_top_stream_north.png
   :alt: Top with the stream through the north channel

Register slices at the north end, 55 um spine (A1c). With the partition's ``rs_*`` pins at the
north end of its east edge, the north-east partition's slice would leave through the
north channel. The south-east partition's slice then had to run the whole length of the
middle channel to reach the north end of that partition, and the reserve use rose to
6,357 edges and 9,859 tracks, all along the middle channel. The partition's own setup
slack also fell from +54.7 to +42.9 ps. This run was stopped before detailed routing.

.. image:: images/a1c_lta_top_slices_north.png
   :alt: Top placement with the register slices at the partitions' north ends

With the register slices in the middle of the east edge, the router takes each east
partition's slice through the nearer channel, which no fixed pin place does better for
two partitions in R0. A1's arrangement stands. Not tried: a spine wider than 50 um
alone, and moving the FIFO's head logic, which would need an RTL change.
