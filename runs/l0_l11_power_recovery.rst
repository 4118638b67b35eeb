L0 to L11: the power-recovered build
====================================

The power-recovered build keeps the 1.125 GHz grade's function, outline, pins and
timing targets and must take a tenth less power on the bench's workload: at most
26.8 mW for the partition and 135.9 mW for the top with its partitions
(specification, *Power recovery*). L0 took release 1.1's power apart, L1 built both
levels with the SRAM clock gates that the breakdown asked for first, L2 to L9 were the
attempts at the review's finding R20 on the top's merge queues, and L10 and L11 added lane
word gates, which were taken out again. Figures are sign-off's where
marked *sign-off*, else the flow's final report at SS (*flow*). Power is at TT on the
bench's workload run, and rests on the SRAM model's Liberty and the fixed allowance.

L0: where release 1.1's power goes
----------------------------------

``scripts/power_breakdown.py`` read sign-off's instance report, clock groups and the
final netlist of run R10's ``lta_quad`` and ``lta_top``, whose layouts are byte for
byte release 1.1's (run R7). It gives each unnamed cell to the units whose registers it
feeds, and its parts add up to sign-off's eight power figures to 0.001 mW. The tables
are ``runs/power/r10_lta_quad.txt`` and ``runs/power/r10_lta_top.txt``.

.. list-table::
   :header-rows: 1

   * - Share (mW)
     - ``lta_quad``
     - ``lta_top``, partitions apart
   * - SRAMs' fixed allowance
     - 12.00
     - 10.00
   * - SRAMs' Liberty power
     - 12.63 (12.11 internal, 0.52 leakage)
     - 6.35
   * - Clock tree
     - 1.33
     - 3.95
   * - Registers
     - 3.01
     - 6.93
   * - Combinational cells and hold buffers
     - 0.80
     - 4.71
   * - Four partitions at their own figure
     -
     - 119.06
   * - Total, as sign-off
     - 29.77
     - 150.99

The plan took the SRAMs' share as fixed, but sign-off adds the allowance to the
model's own Liberty power, and the model's clock pin takes 1.345 pJ at every edge,
3.03 mW for each SRAM at 1.125 GHz, whether the SRAM is enabled or not. In the workload
a history SRAM's chip enable is high in 0.98% of the cycles and a capture bank's in
19.1% (sign-off's activity file). The SRAMs' clock pins are therefore 41% of the
partition's power, and the largest share that the design can change. Everything else
in the partition is 5.14 mW, no unit of it above 1.2 mW: the lane pipeline's registers
1.17 mW (most of it ``stage1_word``, 256 ungated flops that take a word in every cycle),
the aligner 0.84 mW, the marker search 0.57 mW, the PRBS checker 0.38 mW, precoding
0.27 mW. At the top the lane staging takes 7.64 mW and its repeaters into the
partitions 1.64 mW, the merge queues 1.63 mW, and the 11,229 hold buffers 0.53 mW.

L1: SRAM clock gates
--------------------

``LTA_SRAM_GATE`` puts a clock gate in front of each SRAM's clock, opened by the SRAM's
own chip enable: ``sram_enable`` in the history, each bank's write-or-read condition in
the capture FIFO. The partition was built from commit ``33a39fc`` and signed off; the top
was built from the same RTL and the settings of commit ``d5d206e`` (its final DEF is byte
for byte the same from both builds of it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R7)
     - L1
   * - ``lta_quad`` power *sign-off*
     - 29.77 mW
     - 17.67 mW
   * - ``lta_quad`` SRAMs' Liberty power, four
     - 12.63 mW
     - 0.64 mW
   * - ``lta_quad`` setup and hold slack *sign-off*
     - +39.7 ps, +15.7 ps
     - +60.3 ps, +14.5 ps
   * - ``lta_quad`` skew *sign-off*
     - 32.1 ps
     - 36.5 ps
   * - ``lta_top`` setup and hold *flow*
     - +19.0 ps, +9.7 ps
     - +40.5 ps, +8.7 ps
   * - ``lta_top`` setup and hold *sign-off*
     - +35.8 ps, +9.6 ps
     - +39.1 ps, +5.4 ps (at FF, ``lane_data[923]`` into the staging register)
   * - ``lta_top`` cells' power, partitions and allowance apart
     - 21.93 mW
     - 16.95 mW (capture SRAMs' Liberty power 6.35 to 1.43 mW)
   * - ``lta_top`` with its partitions *sign-off*
     - 150.99 mW
     - 97.61 mW
   * - Insertion delay at SS, ``check-clock``
     - 561.0 ps
     - 584.1 ps at a merge-queue register
   * - Flat check, func setup and hold
     - +9.1 ps, +9.7 ps
     - +35.8 ps, +8.3 ps
   * - Capture banks' gate enables at SS
     - chip enables +174.7 and +238.7 ps
     - gate enables +287.7 and +261.6 ps

The saving is what the model charges for the edges that the gates now hold back. The
rest of the partition (logic and clock, 5.03 mW against 5.14 mW) and of the top's own
cells hardly moved. A compiled SRAM whose clock power follows its chip enable would show
little of this saving, which is why L10 also looked for a saving in the logic.

L2 to L9: merge-queue entries and their clock gates
---------------------------------------------------

Finding R20 asks that each merge-queue entry be placed with its clock gate as one group.
In release 1.1's top a median entry's registers reach 82 um from their median and the
widest 147 um, and each gate stands where its enable logic is, 67 um from its registers'
median in a median entry and up to 92 um. The entries' 83 data bits come from a
partition's event pins and go to the merge in the spine, so placement strings each entry
out between them. Each attempt started from L1's floorplan and was judged at global
route, or at the finish where it got there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change after timing-driven placement
     - Result
   * - L2
     - Registers farther than 10 um from their entry's median pulled to 10 um (4,571 moved)
     - Global routing failed: 621% of capacity asked near (156, 186) um, the spine's east side
   * - L3
     - The same within 25 um (3,877 moved)
     - Global routing failed: 753% near (194, 141) um, in the east middle channel
   * - L4
     - The same within 50 um (2,731 moved)
     - Global routing failed: 507% near (241, 266) um
   * - L5
     - L2's pull, then incremental placement for density and routes
     - Widest entry 143.2 um again (median entry 74.0 um against 93.5 um in L1); stopped at
       -10.0 ps after the repair on global routes
   * - L6
     - L3's pull, then incremental placement
     - Widest entry 148.2 um; stopped at -5.7 ps setup and -157.0 ps hold before routing
   * - L7
     - Each gate moved to its registers' median (commit ``aa018d3``)
     - Routed with no violation, but the finish read -88.3 ps of setup, from
       ``u_core_reset.out_n`` into the FIFO's control and from the merge's select into
       its record: the reset and the queue selects reach every gate's enable from the
       spine, and the gate's clock arrives early
   * - L8
     - L7 without the three density caps
     - Detailed routing kept 2,283, then 2,653 violations; stopped
   * - L9
     - Timing-driven placement without its register spreading
     - The same layout as L1, figure for figure

The build therefore places the merge queues as release 1.1 does (commit ``d5d206e``), and
the insertion delay is held by the clock check alone. L8 is the report that keeps the
density caps. R20 stays open.

L10: lane word gates
--------------------

The breakdown's next shares that load in every cycle are the lane words. Sign-off's
workload run lasts 11,653 ns, and ``lane_valid`` is high in 31% of it (the bench's
4,096 cycles of traffic among reset and the other phases), while ``lane_data`` toggles in
every cycle. The top's 2,048 staging registers (4.65 mW) and each lane's 64-bit input
register (0.66 mW a partition) took the data in every cycle. ``LTA_WORD_GATE`` stages
and takes each lane's word through a clock gate opened by its valid bit: 32 new gates
in the top and four in each partition. Commit ``8df8f07`` built both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L10 and L11
   * - ``lta_quad`` power *sign-off*
     - 17.67 mW
     - 16.95 mW
   * - ``lta_quad`` logic and clock, SRAMs apart
     - 5.03 mW
     - 4.32 mW (lane pipeline registers 1.15 to 0.62 mW, search 0.57 to 0.45 mW)
   * - ``lta_quad`` setup and hold *sign-off*
     - +60.3 ps, +14.5 ps
     - +48.4 ps, +16.0 ps
   * - ``lta_top`` cells' power, partitions and allowance apart
     - 16.95 mW
     - 11.64 mW
   * - ``lta_top`` with its partitions *sign-off*
     - 97.61 mW
     - 89.46 mW
   * - ``lta_top`` setup and hold *sign-off*
     - +39.1 ps, +5.4 ps
     - +11.2 ps at SS, +6.7 ps at FF (L11)
   * - Insertion delay at SS, ``check-clock``
     - 584.1 ps
     - 678.9 ps (L10), 564.0 ps (L11)
   * - Flat check, setup and hold (func)
     - +35.8 ps, +8.3 ps
     - +3.9 ps, +7.4 ps (L11)

In L10 placement put 30 of the 79 registers of lane 9's first merge-queue entry in the east
channel beside the partition's event pins and 49 in the spine, and that entry's clock came
to 678.9 ps against the 595 ps limit. L11 added the 1.25 GHz top's caps on the east middle
channel and the east channel (commit ``235c0a1``), and the top then met the clock check
and every other target, with less setup in hand than L1.

The lane's proof (``make prove-lp-lane``) ties the two lanes' registers name for name and
needs each tie to merge. A held input word in invalid cycles changes the match vector in
those cycles, and the lock state's next-state logic reads it, so those registers no longer
merge, although no valid word ever sees the difference. Extending the proof to carry that
argument did not fit the release's time, and the build ships only what is proved: commit
``142f64a`` takes the word gates out, and the build is L1 again. The top's lane staging
(7.64 mW in release 1.1) remains the largest share of the top's own power that a
later build can take in the logic.
