P1 to P9: the 1.25 GHz grade's closure
======================================

The grade closes the design at an 800 ps core clock in the same outline, die, pins and
floorplan (specification, *Speed grade 1.25 GHz*). Run P1 timed the 1.125 GHz layouts
at 800 ps to find what would fail and why. P2 built both levels of the grade, P3 cured
the top's routing, and P4 built the top again from the final form of the FIFO's RTL
option, which failed the insertion-delay limit. P5 to P8 were the attempts at that, and
P8's cap on the east channel is the grade's. P9 then kept more setup margin for the
hand-off SDC's output paths. Figures are the flow's final report at SS (*flow*), the sign-off command's
(*sign-off*), or the project's checks where named. Paths that touch an SRAM rest on its
typical-only view with a 10% derate and are estimates.

P1: release 1.1's layouts at 800 ps
-----------------------------------

``flow/common/classify_paths.tcl`` read each level's routed database from run R7 with
sign-off's slow-corner parasitics and the grade's functional constraints, and sorted
the worst path of every endpoint under 50 ps of slack by class. The partition was
timed with the grade's budgets as first drafted (430 ps in, 370 ps out), the top with
the release 1.1 partition's views.

.. list-table::
   :header-rows: 1

   * - Class
     - ``lta_quad`` endpoints failing, worst
     - ``lta_top`` endpoints failing, worst
   * - Port inputs
     - 19, -41.4 ps (``rs_req`` into the slice's load enables)
     - 2, -17.4 ps (``evt_ready`` into the FIFO head's clock gate)
   * - Port outputs
     - 0
     - 2, -8.2 ps (partition scan outputs to the top's in ``func``)
   * - Paths through partition pins
     - n/a
     - 2, -27.0 ps (``write_data_q[11]`` into ``u_quad1/rs_wdata[11]``)
   * - Lock path
     - 2, -35.2 ps (``lock_offset`` to ``miss_count``, fanout 52)
     - n/a
   * - SRAM, clock-gate enables, crossings
     - 0
     - 0 (the merge queues' gates keep +8.7 ps)
   * - Other register paths
     - 59, -49.2 ps (pair checker's 24-bit ``remaining`` count, a ripple of 17 ANDs)
     - 24, -48.5 ps (merge ``select_q`` to ``record_q``), -44.3 ps (reset fan-out
       into the lane stage)

Each class was read for its cause. The counters, the lock path and the merge's
multiplexer were synthesized for 888.9 ps and placed at that clock, so synthesis and
layout at 800 ps are their fix. ``rs_req``'s path held three hold buffers (about 130 ps)
before its fan-out of 70 load enables, so its budget had to be its own. ``evt_ready``
loses at the clock gate, which checks its enable against the gate's early clock: that
needs the RTL option (review finding R19). The write data into ``u_quad1`` are long top
nets, which a top laid out at 800 ps must repair. The partition's budgets were then
derived from the top's arrival at each partition pin against the partition's mean
clock arrival: lane words up to 521 ps (into ``u_quad3``), write data up to 539 ps (into
``u_quad1``), ``rs_req`` 349 ps, timestamp 213 ps. The grade gives the top 520 ps on every
input but ``rs_req`` (380 ps), and keeps 370 ps on the outputs, whose partition paths
kept at least 121.8 ps.

P2: both levels at 800 ps
-------------------------

The partition closed at its first build. Synthesis met 800 ps by its estimate with 2 ps
to spare and rebuilt the counters; the lock path kept 106.3 ps and the aligner 202.0 ps
at placement, against 80 ps. Setup +27.1 ps and hold +15.4 ps at FF (*flow*); a partial
sign-off read +32.3 ps and +11.8 ps and failed only ``structure``, since the eight
``unread_input`` entries of ``rs_wdata[31:24]`` now match nothing, the spare flops reading
those pins. The grade's configuration lists them no more.

The top, built on that partition, failed in detailed routing: 14,642 violations after
ten rounds, then 19,091 after the hold round, all in the east column's middle channel
(x 140 to 220 um, y 140 to 160 um), shorts and end-of-line spacing on M2 and M4. Its
first global route used the 25% reserve on 5,713 gcell edges by 9,787 tracks, against
3,729 and 4,987 for release 1.1's top. Placement timed at 800 ps had pulled the merge
queues of the east column's lanes and the FIFO's two output entries toward the
partitions' event pins and the stream's pins, into the channel:

.. list-table::
   :header-rows: 1

   * - Placed in the east middle channel
     - Release 1.1 top
     - P2
   * - Flops (merge queues, FIFO)
     - 257 (200, 54)
     - 552 (364, 168 of the output entries)
   * - All cells but fill and taps
     - 871
     - 1,473

The 30% density cap that the top sets over the channel's first 22 um from the spine
left the rest of the channel at the global density. The run was stopped in its finish
stage.

P3: the whole channel capped
----------------------------

The grade's top sets the 30% cap over the channel's whole length (``mouth_reach`` in
``flow/lta_top_g1250/setup.tcl``). The first global route then used the reserve on
4,253 edges by 5,472 tracks, detailed routing ended with 0 violations, and no port
register had to be hung higher on its clock tree. Setup +43.0 ps, hold +25.1 ps at SS
and +8.3 ps at FF (*flow*); a partial sign-off read +43.7 ps and +6.4 ps and passed every
timing, layout and logic check that it ran. All of the grade's own target checks passed
on P2's partition and P3's top (``make signoff-checks-g1250``):

.. list-table::
   :header-rows: 1

   * - Check
     - Required
     - P2 and P3
   * - Partition utilization
     - 46% to 48%
     - 47.54%
   * - Lock path and aligner at placement
     - 80 ps
     - 106.3 ps and 202.0 ps
   * - Skew in a partition, across the hierarchy
     - 80 ps, 100 ps
     - 48.2 ps, 68.3 ps at SS
   * - Insertion delay
     - 595 ps
     - 533.6 ps
   * - SLVT share
     - 32%
     - 5.31% partition, 10.06% top, 7.32% in all
   * - Flat timing, func at SS and FF
     - at least 0
     - setup +21.8 ps (``evt_data[102]`` from the read pointer), hold +8.3 ps
   * - Scan flush, reset check, views
     - pass
     - 20 chains flush; known after reset on RTL and netlists; views within 0.5 ps

P4: the final RTL option
------------------------

The FIFO's option first came as a parameter with a generate block, which renamed the
1.125 GHz grade's head register and gate. It became an ``ifdef`` on ``LTA_READY_SKID``,
and release 1.1's top synthesized from the new RTL to a netlist identical to R7's, file
for file; the partition's netlist, synthesized again by the changed make include, equals
R6's. The grade's top was built again from synthesis: reserve use 2,159 edges by 2,328
tracks at the first global route, 0 violations, setup +40.5 ps, hold +26.1 ps at SS and
+10.2 ps at FF (*flow*). Built at eight threads and again at four, the final DEF came
out the same. The 32 pins of ``rs_wdata[31:24]`` on the four
partitions are all timed at one cycle, worst +146.8 ps
(``build/lta_top_g1250/6_final_spare_inputs.rpt``). The classes of P1, read again on P4
with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - Class
     - ``lta_quad_g1250`` worst
     - ``lta_top_g1250`` worst
   * - Port inputs
     - +33.2 ps (``rs_wdata[13]``)
     - +46.5 ps (``lane_data``; ``evt_ready`` above +46 ps)
   * - Port outputs
     - over +60 ps
     - +47.1 ps (``evt_data[3]`` from the read pointer)
   * - Paths through partition pins, lock path
     - none under +60 ps
     - none under +60 ps
   * - Other register paths
     - +29.5 ps (PRBS octet count)
     - +40.9 ps (reset into the lane stage)

``make prove-grade`` proved the grade partition's final netlist equal to the RTL, and
``make prove-ready-skid`` showed the two output entries equal to the output register at
the FIFO's ports for 14 cycles from reset, with its bad case failing (2 min 22 s). On
the first, parameterized form of the RTL the same comparison passed to 16 cycles in
11 min 20 s.

Whole sign-off runs on P2's partition and P4's top passed every check but ``record``
(no row yet) and, at the top, ``levels`` (the partition's run had failed ``record``):
partition setup +32.3 ps, hold +11.8 ps; top setup +49.1 ps, hold +9.9 ps.

But the project's clock check failed P4's top. One merge queue entry of lane 9 reached
693.8 ps at SS, against the 595 ps limit, and the skew across the hierarchy was 160.6 ps.
P3, whose RTL differed only in the names of the FIFO's output stage, had read 533.6 ps.
The entry's 79 gated flops lay in two groups 100 um apart, bits 0 to 29 in the east
channel beside ``u_quad2`` and ``u_quad3`` and the rest in the spine, with the clock gate
between them in the middle channel. One ``BUFx8`` there drove both halves over 51 fF of
wire, and the next stage took 153.5 ps:

::

    u_merge.g_queue[9].u_queue.g_entry[0].u_gate.u_cell/GCLK (ICGx1)   1120.9
    clkbuf_0__10188_/Y (BUFx12)                                  43.6   1164.5
    clkbuf_3_3_0__10188_/Y (BUFx8)        2 loads, 51.2 fF       55.2   1219.6
    clkbuf_4_5__f__10188_/Y (BUFx6f)                            153.5   1373.1
    clkbuf_leaf_6__10188_/Y (BUFx6f)                             27.5   1400.6

Every entry of the east column's lanes was split so, in release 1.1's top too, but there
its branches kept within 562 ps. The data bits follow the merge's registers of the
partitions' event ports (``u_merge.event_fields_q``), which placement at 800 ps put near
the partitions' pins: 142 of them lay in the east channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from P4, and the reason
     - Latest clock sink at SS, skew across the hierarchy
   * - P5
     - Cap the east channel at 40% for 60 um south and north of the middle channel, to
       keep the entries' flops out of it
     - 645.8 ps, 154.2 ps: the cap still let the event registers in
   * - P6
     - No cap; every wire of the tree under 50 um (``-distance_between_buffers``), for
       the long stage
     - 719.6 ps already at the tree's estimate, every branch later: stopped there
   * - P7a
     - No cap; buffer clock wires over 100 um after the tree (``repair_clock_nets``)
     - 637.5 ps, 114.3 ps; 13 wires buffered, setup +26.7 ps
   * - P7b
     - No cap; gated branches more than 10 ps late at the tree's estimate hung one
       buffer higher (25 ps before)
     - 693.6 ps, 164.4 ps: only two gates were late by the estimate
   * - P7c
     - P7a and P7b together
     - 692.9 ps, 185.3 ps
   * - P8
     - Cap the east channel at 20% for 60 um south and north of the middle channel
     - 577.8 ps, 78.8 ps; setup +40.9 ps, hold +27.3 ps at SS (*flow*), reserve use
       2,966 edges by 3,379 tracks, 0 violations
   * - P8, with P7a
     - Both
     - 632.5 ps, 112.3 ps
   * - P8 at 10%, with P7a
     - Both, tighter
     - setup -153.6 ps (*flow*): the event registers too far from their pins

P7a to P8's variants ran side by side in folders of their own at four threads each. The
grade takes P8's cap alone: ``east_reach_south``, ``east_reach_north`` and
``east_density`` in ``flow/lta_top_g1250/setup.tcl``, where the 1.125 GHz top keeps 40%
over 13 and 12 um.

P9: the hand-off SDC's margin
-----------------------------

On P8's layout every grade check passed up to the flat timing run, which read -4.1 ps at
SS in ``func``, at ``evt_data[15]`` from the output stage's read pointer. The flat run
times the top's ports against the hand-off SDC, whose output budgets can't carry the
router's clock credit; on the grade's top that takes up to 49.4 ps (P4), where the top's
last routed repair kept 40 ps, as at 1.125 GHz for 35 ps. The grade's top now keeps 60 ps
there (``handoff_margin``). P9, built so from the route stage on P8's clock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - Setup at SS, *flow*
     - +40.9 ps
     - +61.1 ps
   * - Flat check, ``func`` at SS, setup and hold
     - -4.1 ps
     - +15.6 ps (``evt_data[75]`` from the read pointer), +27.3 ps
   * - Flat check, hold at FF
     - not reached
     - +8.8 ps
   * - Latest clock sink at SS, skew across the hierarchy
     - 577.8 ps, 78.8 ps
     - 577.8 ps, 78.8 ps
   * - ``rs_wdata[31:24]`` into the partitions, worst
     - not read
     - +104.5 ps

The release run (R10) builds the grade's top with both settings from a clean checkout.
Run R8 was the first release attempt, on P4's settings; it was stopped once P4's clock
check had failed, and R9, on P8's, once P8's flat check had.
