Runs
====

One row per layout or sign-off run that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty) unless a column says
otherwise, and hold is the worse of SS and FF. Figures from the flow's own reports are
marked *flow*, figures from the sign-off command *sign-off*. Overflow counts tracks
beyond a gcell edge's physical capacity. The top's global routes since Q4 also use part
of the 25% of tracks that the layer adjustment keeps in reserve (see R3). Area is the placed
standard-cell area without fill, taps and SRAMs. Records of the runs are in this
folder, one page per decision.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - both
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 4,492 and 6,005 with SRAMs
     - :doc:`s1_sizing`
   * - Q1
     - ``lta_quad``
     - GDS
     - +95.9 *flow*
     - 0
     - -13.0 at FF *flow*
     - 0
     - 0
     - 2,410 (with taps, as its utilization gives)
     - :doc:`q1_first_partition`
   * - Q2
     - ``lta_quad``
     - GDS, views
     - +29.8 *flow*, +53.8 *sign-off*
     - 0
     - +15.0 at FF *sign-off*
     - 0
     - 0
     - 2,379
     - :doc:`q2_partition_closure`
   * - T1
     - ``lta_top``
     - GDS
     - -18.3 *flow*
     - -50.8
     - +14.2 at FF *flow*
     - 0
     - 0
     - about 62,000 incl. partitions
     - :doc:`t1_first_top`
   * - T2
     - ``lta_top``
     - GDS, views
     - +11 to +22 *sign-off*
     - 0
     - +4 *sign-off*
     - 0
     - 0
     - about 62,000 incl. partitions
     - :doc:`t2_top_clock`
   * - Q3
     - ``lta_quad``
     - sign-off
     - +69.9 *sign-off*
     - 0
     - +8.2 *sign-off*
     - 0
     - 0
     - 2,366
     - :doc:`q3_sram_clock_slew`
   * - T3
     - ``lta_top``
     - sign-off
     - met *sign-off* (-10.5 *flow*)
     - 0
     - met *sign-off*
     - 0
     - 0
     - about 62,000 incl. partitions
     - :doc:`t3_top_ports`
   * - E1
     - ``lta_quad`` lock rule
     - sign-off
     - +69.9 *sign-off*
     - 0
     - +8.2 *sign-off*
     - 0
     - 0
     - 2,366
     - :doc:`e1_e2_late_changes`
   * - E2
     - ``lta_quad`` premature request
     - sign-off
     - +69.9 *sign-off*
     - 0
     - +8.1 *sign-off*
     - 0
     - 0
     - about 2,380
     - :doc:`e1_e2_late_changes`
   * - T4
     - ``lta_top``
     - sign-off
     - +22.9 *sign-off* (+7.7 *flow*)
     - 0
     - +10.0 *sign-off*
     - 0
     - 0
     - about 62,000 incl. partitions
     - :doc:`t4_top_power`
   * - Q4
     - ``lta_quad``, and the top on it
     - partition GDS and views; the top to detailed routing
     - +95.1 *flow*; top -253.5 *flow*
     - 0; top -10,983
     - +15.1 at FF *flow*; top -1.9
     - 0
     - 0; top 4,973 after detailed routing
     - as Q3 (5,085 um2 placed, SRAMs included)
     - :doc:`q4_lock_margin_trial`
   * - R1
     - all six configurations
     - sign-off, from a clean checkout
     - +69.9 partition, +22.9 top *sign-off*
     - 0
     - +8.1 partition, +10.0 top *sign-off*
     - 0
     - 0
     - 2,366 partition; 6,137 top's own
     - :doc:`r1_release`
   * - R2
     - all six configurations, with the lock path's margin and the top's new tree
     - sign-off, from a clean checkout
     - +103.6 partition, +24.7 top *sign-off*
     - 0
     - +11.5 partition, +9.7 top *sign-off*
     - 0
     - 0
     - 2,351 partition; 6,314 top's own
     - :doc:`r2_lock_margin`
   * - R3
     - all six configurations, repeat of R2 on a new machine
     - sign-off, from a clean checkout
     - +103.6 partition, +24.7 top *sign-off*
     - 0
     - +11.5 partition, +9.7 top *sign-off*
     - 0
     - 0
     - 2,351 partition; 6,314 top's own
     - :doc:`r3_repeat`
   * - V1
     - both levels, and the partition of revision 1
     - hand-off views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`v1_handoff_sdc`
   * - A1
     - both, on the partition floorplan re-derived for 46%
     - GDS of the partition, detailed route of the top
     - +54.7 partition, +38.0 top *flow*
     - 0
     - +16.5 partition, +10.7 top at FF *flow*
     - 0
     - 0
     - 2,385 partition
     - :doc:`a1_floorplan_46`
   * - A1b
     - ``lta_top``, stream through the north channel
     - detailed route
     - -41.9 *flow*
     - -50.5 (on global routes)
     - +9.8 at FF *flow*
     - 0
     - not read
     - not read
     - :doc:`a1_floorplan_46`
   * - A1c
     - both, register slices at the partitions' north ends, 55 um spine
     - global route of the top, stopped
     - +42.9 partition *flow*
     - 0
     - +16.5 partition at FF *flow*
     - 0
     - not reached
     - not read
     - :doc:`a1_floorplan_46`
   * - A2
     - ``lta_top``, east column rounded towards the die's edge, and four variants
     - GDS (A2), detailed route or global route (variants)
     - +31.3 *flow* (A2); -17.3 to -77.8 (variants)
     - 0 (A2)
     - +10.4 at FF *flow* (A2)
     - 0 (A2); global route failed (regions)
     - 0 (A2)
     - not read
     - :doc:`a2_top_closure`
   * - A3
     - ``lta_top``, 56 um spine
     - GDS, clock check
     - +15.9 *flow*
     - 0
     - +10.8 at FF *flow*
     - 0
     - 0
     - not read
     - :doc:`a2_top_closure`
   * - R4
     - all six configurations, release 1.0
     - sign-off and release bars, from a clean checkout
     - +66.2 partition, +5.4 top *sign-off*
     - 0
     - +10.1 partition, +10.6 top *sign-off*
     - 0
     - 0
     - 2,385 partition; 6,185 top's own
     - :doc:`r4_release`
   * - A4
     - both, spare cells; top closure with them (T1 to T10)
     - GDS of both levels, flat check
     - +39.7 partition *sign-off*; -717.9 to +19.0 top *flow*
     - 0 (T6, T9, T10)
     - +9.7 top at FF *flow* (T10)
     - 0
     - 0
     - not read
     - :doc:`a4_spares`
   * - R5
     - all eight configurations, release 1.1, first attempt
     - stopped at the lock-acquired revision's sign-off (no design files)
     - as R6
     - 0
     - as R6
     - 0
     - 0
     - as R6
     - :doc:`r6_release`
   * - R6
     - all eight configurations, release 1.1
     - sign-off and release bars, from a clean checkout
     - +39.7 partition, +35.8 top; -350.3 ``lta_top_eco3`` *sign-off*
     - 0 but ``lta_top_eco3``
     - +15.7 partition, +9.6 top *sign-off*
     - 0
     - 0
     - 2,412 partition; 6,158 top's own
     - :doc:`r6_release`
   * - R7
     - all eight configurations, release 1.1 with the lock-acquired top's exception
     - sign-off and release bars, from a clean checkout
     - +39.7 partition, +35.8 top, +35.8 ``lta_top_eco3`` *sign-off*
     - 0
     - +15.7 partition, +9.6 top *sign-off*
     - 0
     - 0
     - as R6
     - :doc:`r7_release`
   * - P1
     - both, release 1.1's layouts timed at 800 ps
     - timing only, by class
     - -49.2 partition, -48.5 top (*flow*, sign-off's parasitics)
     - -1,740 and -513 (endpoints under 50 ps)
     - n/a
     - 0
     - 0
     - as R7
     - :doc:`p1_p9_speed_grade`
   * - P2
     - both, 1.25 GHz grade, first build
     - partition GDS; top stopped after detailed routing
     - +32.3 partition *sign-off*
     - 0
     - +11.8 partition at FF *sign-off*
     - 0 (top: 5,713 edges in the reserve)
     - 0 partition; 19,091 top
     - 2,422 partition
     - :doc:`p1_p9_speed_grade`
   * - P3
     - top, the whole east middle channel capped
     - GDS, views, grade checks
     - +43.0 *flow*, +43.7 *sign-off*
     - 0
     - +6.4 at FF *sign-off*
     - 0 (4,253 edges in the reserve)
     - 0
     - not read
     - :doc:`p1_p9_speed_grade`
   * - P4
     - top, the final form of the RTL option
     - GDS, sign-off; clock check failed (693.8 ps)
     - +40.5 *flow*, +49.1 *sign-off*
     - 0
     - +9.9 at FF *sign-off*
     - 0 (2,159 edges in the reserve)
     - 0
     - 6,376 top's own
     - :doc:`p1_p9_speed_grade`
   * - P5 to P7
     - top, five attempts at the late gated branches
     - GDS, clock check failed (637.5 ps at best)
     - +11.1 to +50.1 *flow*
     - 0
     - +8.1 to +10.2 at FF *flow*
     - 0
     - 0
     - not read
     - :doc:`p1_p9_speed_grade`
   * - P8
     - top, the east channel capped beside the middle channel
     - GDS, views, clock check passed; flat check failed (-4.1 ps)
     - +40.9 *flow*
     - 0
     - +8.8 at FF *flow*
     - 0 (2,966 edges in the reserve)
     - 0
     - not read
     - :doc:`p1_p9_speed_grade`
   * - P9
     - top, 60 ps kept for the hand-off SDC
     - GDS, views, every grade check
     - +61.1 *flow*, +65.1 *sign-off*; flat +15.6
     - 0
     - +8.3 at FF *sign-off*
     - 0
     - 0
     - not read
     - :doc:`p1_p9_speed_grade`
   * - R8, R9
     - all ten configurations, release 1.2, first attempts
     - stopped by hand: P4's clock check, then P8's flat check
     - as P4 and P8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`p1_p9_speed_grade`
   * - R10
     - all ten configurations, release 1.2
     - sign-off of all ten and the grade's release bars, from a clean checkout
     - +32.3 partition, +65.1 top of the grade *sign-off*; release 1.1 as R7
     - 0
     - +11.8 partition, +8.3 top of the grade *sign-off*
     - 0
     - 0
     - 2,422 partition; 6,410 top's own
     - :doc:`r10_release`
   * - L0
     - both, release 1.1's layouts (R10)
     - power by unit and kind
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`l0_l11_power_recovery`
   * - L1
     - both, power-recovered, SRAM clock gates
     - GDS, views; partition sign-off, top's power, slack and clocks
     - +60.3 partition, +40.5 top *flow*
     - 0
     - +14.5 partition *sign-off*, +8.7 top at FF *flow*
     - 0
     - 0
     - 2,385 partition
     - :doc:`l0_l11_power_recovery`
   * - L2 to L9
     - top, merge-queue entries grouped with their gates
     - global route (L2 to L6), GDS (L7), detailed routing (L8), placement (L9)
     - L7 -88.3 *flow*
     - n/a
     - n/a
     - L2 to L4 failed global routing
     - L8 2,653, stopped
     - n/a
     - :doc:`l0_l11_power_recovery`
   * - L10, L11
     - both, lane word gates added (taken out again)
     - GDS, views, every target check (L11); sign-off of the partition
     - +48.4 partition, +11.2 top *sign-off*
     - 0
     - +16.0 partition, +6.7 top *sign-off*
     - 0
     - 0
     - 2,385 partition
     - :doc:`l0_l11_power_recovery`
   * - R11
     - all twelve configurations, release 1.3
     - sign-off of all twelve and the power-recovered build's release bars, from a clean
       checkout
     - +60.3 partition, +39.1 top of the build *sign-off*; releases 1.1 and 1.2 as R7
       and R10
     - 0
     - +14.5 partition, +5.4 top of the build *sign-off*
     - 0
     - 0
     - 2,385 partition; 6,026 top's own
     - :doc:`r11_release`
   * - K0
     - released tops, synthesis with the derivative's parameters
     - synthesis of ``lta_top``, ``lta_top_g1250`` and ``lta_top_lp``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - netlists equal release 1.3's byte for byte
     - :doc:`k0_k3_four_lane`
   * - K1
     - ``lta_top_kr4``, 46 um spine, laid clock trunk
     - GDS, views, sign-off in a folder of its own
     - +111.4 *sign-off*
     - 0
     - +7.3 at FF *sign-off*
     - 0, no reserve used
     - 0; sign-off drc and lvs failed on the GDS merge
     - 3,184 top's own
     - :doc:`k0_k3_four_lane`
   * - K2
     - ``lta_top_kr4``, 40 um spine (not taken)
     - GDS
     - +112.4 *flow*
     - 0
     - +8.1 at FF *flow*
     - 0; 935 gcell edges in the reserve
     - 0
     - n/a
     - :doc:`k0_k3_four_lane`
   * - K3
     - ``lta_top_kr4``, die from the partitions' edge, merge fixed
     - GDS, views, every target check, sign-off in a folder of its own
     - +114.5 *sign-off*
     - 0
     - +5.6 at FF *sign-off*
     - 0; 243 gcell edges in the reserve
     - 0
     - 3,264 top's own
     - :doc:`k0_k3_four_lane`
   * - R12
     - all thirteen configurations, release 1.4
     - sign-off of all thirteen and the derivative's release bars, from a clean checkout
     - +114.4 derivative *sign-off*; releases 1.1 to 1.3 as R7, R10 and R11
     - 0
     - +5.6 derivative at FF *sign-off*
     - 0
     - 0
     - 3,264 derivative's own
     - :doc:`r12_release`
   * - C1
     - the four tops from the repaired RTL (not taken)
     - GDS
     - -107.6 ``lta_top``, -36.7 grade, +1.8 power-recovered, +68.7 derivative *flow*
     - -11,381.9 ``lta_top``
     - +8.1 derivative at FF *flow*
     - grade: 9,516 tracks over the reserve-adjusted capacity
     - 0
     - n/a
     - :doc:`c1_c3_crossing_repair`
   * - C2
     - ``lta_top``, the clock gate moved for its late registers (not taken)
     - GDS
     - -123.8 *flow*
     - -1,315.9
     - -26.1 *flow*
     - n/a
     - 0
     - n/a
     - :doc:`c1_c3_crossing_repair`
   * - C3
     - the four tops, release 1.4's layouts with the crossing's repair by ECO
     - GDS, views, sign-off of ``lta_top`` and the target checks in the development folder
     - +19.0 ``lta_top``, +61.1 grade, +40.8 power-recovered, +106.1 derivative *flow*
     - 0
     - +8.0 derivative at FF *flow*
     - as release 1.4
     - 0
     - 22 cells added to each top
     - :doc:`c1_c3_crossing_repair`
   * - R13
     - all thirteen configurations, release 1.5
     - sign-off of all thirteen and every target check and proof, from a clean checkout
     - +35.8 ``lta_top``, +64.9 grade, +38.8 power-recovered, +112.5 derivative *sign-off*
     - 0
     - +5.2 power-recovered at FF *sign-off*
     - 0
     - 0
     - 6,161 top's own; 3,268 derivative's own
     - :doc:`r13_release`
