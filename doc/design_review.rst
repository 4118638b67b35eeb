Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives a failing case that was shown on the plan, its
severity, the fix now in the plan, and the test or run that covers it. Bench
runs are named by their plusarg, and layout runs by their record in ``runs/``.
A row marked *open* has a run whose result misses its target. Rows G1 to
G17 come from the review of the re-derived floorplan and the 24-bit timestamp
port, worked on the requirements and the changed plan alone. Rows S1 to S11
come from the review of the spare cells and the lock-acquired change (C
stepping), worked the same way, and rows H1 and H2 from the review of release
1.0. Rows R18 and R19 come from reading release 1.1's records and working the
1.25 GHz grade's budgets on its figures, and rows W1 to W14 from the review of the
1.25 GHz grade, worked on the requirements, the plan's section on the grade and the
specification's new section alone. Runs P1 to P9 are the grade's closure runs
(``runs/p1_p9_speed_grade.rst``). Rows R20 and R21 come from reading release 1.2's records
for the power-recovered build, and rows X1 to X14 from the review of that build, worked on
the requirements, the plan's section on power recovery and the specification's section
*Power recovery* alone. Runs L0 to L11 are that build's runs
(``runs/l0_l11_power_recovery.rst``) and R11 its release run. Rows R22 to R24 come from
reading release 1.3's records for the four-lane derivative, and rows Y1 to Y14 from the
review of the derivative, worked on the requirements, the plan's section on the derivative
and the specification's and the *Interface* page's new sections alone. Runs K0 to K3 are
the derivative's runs (``runs/k0_k3_four_lane.rst``) and R12 its release run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 8 offsets per cycle with the marker at offset 13, the first match
       makes a candidate, the search then moves on to the next group, and the
       confirming marker is never tested. The candidate is cleared and the
       cycle repeats, so the lane never locks. The same happens at 16.
     - serious
     - Hold the group while a candidate is confirmed, and step only after a
       frame period without a match. Lock then takes at most three frames
       longer at 8 than at 32.
     - ``lane_search`` at 8, 16 and 32 offsets with the marker in the last
       group, at 2 markers in the base and 3 in the lock-rule revision (passes)
   * - R2
     - Software reads the low word of the oldest history entry, a tap step
       ends and overwrites that entry, and the high-word read returns half of
       the new record.
     - serious
     - The low-word read loads all 64 bits into a holding register that
       serves the high-word read.
     - ``test=history``, a step ending between the two reads (passes)
   * - R3
     - Partner B steps partner A's taps while A holds its own request. Lane 0
       (A's transmitter) writes no record and mixes four tap settings in one
       count, and lane 1 writes records for taps that never moved.
     - serious
     - A lane's tap step ends when its own status field reports a coefficient
       update.
     - ``test=handshake`` (passes)
   * - R4
     - The core raises the register acknowledge, ``clk_reg`` samples it, and
       ``rst_core_n`` falls 1 ns later. The read-data register clears, and
       the register side completes the read with zero. In the same window a
       write that the core served just before its internal reset is cleared
       by the reset and still acknowledged, and an acknowledge already in the
       synchronizer rises while ``rst_core_n`` is low.
     - serious
     - The crossing's acknowledge flag and read-data register are reset only
       by the register-port reset. The register side follows ``rst_core_n``
       through its own synchronizer with asynchronous clear, raises no
       ``reg_ack`` from the pin's fall, withdraws a request that it has not
       acknowledged and raises it again once the core is out of reset and a
       busy flag from the core side shows the request fallen and the flag
       clear. The request is then served against the reset values.
     - ``test=core_reset_sweep``, the core reset at every core cycle of
       writes, reads and a history record's two reads, with no ``reg_ack``
       while the core is in reset, and ``test=core_reset`` (both pass, on the
       RTL and in sign-off's gate-level runs)
   * - R5
     - During a core reset with ``lane_valid`` low and no register write, a
       flop behind a closed clock gate gets no edge and keeps its shifted or
       power-up value.
     - serious
     - Reset forces every clock-gate enable on.
     - ``test=both_resets`` from a random start state, and the four-state
       reset simulation after a scan shift with ``lane_valid`` low (passes)
   * - R6
     - After 300 tap steps and a core reset, five new records go to entries 0
       to 4, and entries 5 to 255 still hold old records with larger
       timestamps, which software takes as new.
     - serious
     - A per-lane record count, cleared by reset and saturating at 256, is
       read beside the write pointer.
     - ``test=history``, a reset after more than 256 steps (passes)
   * - R7
     - Two 16.72 um SRAMs with a 9 um aisle before each need 51.44 um,
       against a 46 um east half, and the eastern SRAM's pins would face its
       neighbour's back.
     - serious
     - Back-to-back pairs from x = 40.5 um to the east edge, the western SRAM
       in R0 facing the lane logic, the eastern one mirrored and facing an
       east strip.
     - Partition runs Q1 to Q3 and CI's floorplan check (passes)
   * - R10
     - A 256x128 SRAM is 84 um long with all its pins on that edge, so in a
       45 um spine it can only face a partition or lie across the spine.
     - serious
     - Each capture SRAM stands upright against one side of the spine with
       its pins toward the spine's logic column.
     - Top runs T1 and T2, and the floorplan check of the top (passes)
   * - R10
     - 26,000 cells and four SRAMs fill 45.7% of a 92 um by 138 um core
       before taps (73 um2), port buffers (39 um2) and SRAM hold buffers
       (108 um2), so the placed partition reads 47.4%.
     - serious
     - Utilization is measured on the routed partition, and the top's die is
       built from the partition's outline. Synthesis gives about 12,500 cells
       instead of 26,000, which left the first plan's 40.5 um band and 9 um
       aisles at 40.9%. The outline is re-derived from 46%: each pin aisle
       from its SRAM's 139 pins (4.32 um) and the band from what the SRAM
       pairs leave (43.74 um), in an 85.86 um by 129.6 um core.
     - Utilization check of the floorplan script on the routed partition:
       40.92% in run R2 on the first plan, 47.20% in run A1 and in the
       sign-off run R4 on the re-derived floorplan (passes)
   * - R10
     - Entries 0 and 1 are stored and entry 2 is written, so the read of
       entry 0 and the write of entry 2 meet in the even bank, and the stream
       loses a cycle whenever the backlog is even.
     - minor
     - Writes have priority in a bank, and each bank reads ahead into buffer
       slots in every cycle without a write, which makes up the lost slot
       (see E).
     - ``test=stream``, ``evt_ready`` gaps of odd and even length with the
       drain rate measured (passes)
   * - R11
     - A lane's queue is full, events e3 and e4 are dropped, and e5 enters
       without the overflow flag, so the second drop is never reported.
     - minor
     - A sticky per-lane overflow bit, cleared when an event that carries it
       enters the queue.
     - ``test=stream``, several drops in a row (passes)
   * - R12
     - Each west-column channel carries about 210 signals, not 175, once the
       timestamp and scan signals are counted.
     - minor
     - The channel counts are corrected in the plan. Since the timestamp port
       carries 24 bits (F), each west-column channel carries about 194.
     - Top runs T1 and T2: the crowded middle channel was relieved by spreading the east ports over three channels. Since Q4 the top routes with no violation only with three density caps at the middle channel (R2, A1)
   * - A
     - A lane locks, steps through three tap settings and then drops lock.
       Records exist for the first two steps only, so the errors counted at
       the last setting are lost.
     - serious
     - The open step is closed when lock drops, and its record has bit 32
       set.
     - ``test=history``, the final step written when lock drops (passes)
   * - B
     - ``rst_core_n`` falls shortly before a ``clk_core`` edge. The
       synchronizer's output falls at once through its asynchronous clear and
       reaches synchronous-reset inputs and clock-gate enables inside their
       setup window, so some flops enter reset a cycle later than others.
     - serious
     - Two more flops without clear follow each synchronizer and drive every
       synchronous reset and gate enable, so reset is seen on a clock edge.
     - ``test=both_resets`` at the minimum reset lengths, and
       ``test=core_reset`` (passes)
   * - C
     - The lane inputs have a 400 ps budget, but the top's clock arrives
       595 ps after the clock pin. Nothing says where the neighbour's clock
       arrives, so neither side can check the path.
     - serious
     - Neighbouring registers share the mean latency of the top's registers
       at every corner. The SDC counts the budgets from that mean clock
       arrival, and the *Integration notes* page states the requirement.
     - Timing sign-off of ``lta_top`` at the slow and fast corners (run T2 and later)
   * - D
     - Near the end of training a lane's marker is corrupted while the lane
       stays locked. The frame's field word is decoded anyway, and the noise
       in it gives a false field change, a false verdict and pattern errors.
     - serious
     - A frame's fields and pattern are used only when its own marker matched
       at the lock offset.
     - ``test=lock``, frames with missed markers (passes)
   * - E
     - At a sustained drain of one record per cycle while records arrive, a
       two-record output buffer needs each bank's next record in exactly the
       cycle in which it is sent. A write to that bank in that cycle blocks
       the read, and the stream shows gaps while records are stored. A
       simulated variant with two records gave 3,801 gaps.
     - serious
     - Four buffer slots, two for each bank, and one output register. In
       every cycle without a write, a bank reads its next entry once that
       entry's slot is free, one cycle ahead of need, so a read lost to a
       write is made up. ``FIFO_LEVEL`` still counts at most 514 records.
     - ``test=stream``, which measures the drain rate through ``evt_ready``
       gaps of odd and even length (1.000 records per ready cycle with a
       backlog)
   * - F
     - The top stages all 48 timestamp bits to every partition, but a
       partition records only bits 23:0. Bits 47:24 of the first stage and of
       each partition's copy are 120 flops, and their 96 wires to the
       partitions' pins serve nothing, half of them in the west column's
       channels.
     - minor
     - ``ts_value`` is 24 bits, and the lane stage carries only bits 23:0.
       The top keeps its 48-bit count for the events.
     - ``test=timestamp``, records and events across the wrap of bits 23:0
       (passes, and fails with bit 23 dropped from one partition's copy)
   * - G1
     - Each east-column register slice leaves the middle of its partition's
       east edge, 72 um from both the edge channel and the middle channel.
       Through an edge channel to a decode at the spine's middle it is about
       321 um, over the 220 ps output and 250 ps input allowances at 1 ps/um,
       while two slices in the middle channel would take it to 420 of its 324
       tracks.
     - serious
     - No plan change. The top registers every partition port in its own port
       registers, which placement puts near the channel mouths, and the router
       takes each slice through the nearer channel. Pinning the slices to the
       north end was tried and made the middle channel far worse (A1 record).
     - Port timing in the sign-off of ``lta_top`` and the flat timing run
       (R4); top global route of A1 (no edge over its physical tracks)
   * - G2
     - The requirements have the top broadcast a 48-bit timestamp, and
       ``ts_value`` is now 24 bits.
     - serious
     - The top keeps the 48-bit count, and every event carries it. A partition
       receives the 24 bits that its history record holds, and the Interface
       page states the 14.9 ms wrap of the record's bits. This is a deviation
       from the requirements' wording, made because bits 47:24 had no reader
       in a partition.
     - ``test=timestamp`` (passes)
   * - G3
     - The plan does not say where the top registers the returning events.
       From the south channel's mouth to a merge at the spine's middle is 308
       to 332 um, 88 to 112 ps over the allowance.
     - minor
     - No plan change. The event merge registers the 16 partition event ports
       in port registers, which placement puts near the mouths.
     - Port timing in the sign-off of ``lta_top`` (R4)
   * - G4
     - The timestamp and reset to a west-column partition's west edge can
       reach 239 to 275 um when the pin is low on the edge, over the 250 um
       input allowance.
     - minor
     - No plan change. The partition places ``ts_value``, ``rst_core_n`` and
       ``scan_en`` in the middle 16 um of its west edge, which gives 186 to
       210 um.
     - Port timing in the sign-off of ``lta_top`` (R4)
   * - G5
     - 3 x 11.88 + 2 x 131.76 = 299.16 um, yet the plan gave a die 298.62 um
       tall without saying why, so the north channels are 11.34 um. The east
       partitions were also rounded away from the die's edge, which left the
       east edge channel 12.26 um wide in A1, over the 12 um limit.
     - minor
     - The plan says that the height is rounded down to whole rail pairs. The
       partitions are now rounded towards the die's edge, which gives an east
       edge channel of 11.83 um.
     - Floorplan check of the top (R4)
   * - G6
     - The core of 129.6 um was said to be 240 rows, but ASAP7 rows are 0.27
       um, so it is 480.
     - minor
     - Corrected in the plan.
     - Floorplan script report
   * - G7
     - An event lane was counted as 34 signals, though ``evt_valid`` and
       ``evt_data`` make 33.
     - minor
     - The plan says that the 34 include the lane's ``scan_out``, which leaves
       beside the events.
     - Floorplan script (pin sides)
   * - G8
     - R3 placed 360 um2 in the 9 um west aisle, which would fill 64% of a
       4.32 um aisle, over the placement density of 0.55.
     - minor
     - No plan change. Placement is not held to the old aisle's fill: A1
       placed 181.5 um2 there (32%), and the aisle's busiest layer is M5 at
       37.7%.
     - Run A1, ``scripts/floorplan_regions.py``; partition detailed route with
       no violation (A1, R4)
   * - G9
     - The port table gives 506 pins a partition, 2,024 in all, but the plan
       quoted 1,960 nets through partition pins.
     - minor
     - The figure is the flat timing check's own count of connected partition
       pins on the new netlist, quoted with its run.
     - Flat timing check (R4)
   * - G10
     - The plan's cell count and its claim that the band is not wire-bound do
       not say at which search width the partition was measured.
     - minor
     - The plan states that every figure is at ``OFFSETS_PER_CYCLE`` = 32, the
       widest search.
     - Sizing run S1 and the synthesis of R4
   * - G11
     - The channel capacity was quoted for 12 um, but the channels are 11.88
       um.
     - minor
     - Quoted for 11.88 um: 247 M4 and 185 M6 tracks.
     - None needed
   * - G12
     - The spine's parts (16.72 + 9 + 24) add to 49.72 um, not 50.
     - minor
     - The logic column is given as about 24 um, the rest of the spine.
     - None needed
   * - G13
     - The middle band was given as 45.55 um, while 129.6 - 84 = 45.6 um.
     - minor
     - The plan says why: the SRAM rows' edges sit on the M4 track grid, at y
       = 43.104 and 88.656 um.
     - Floorplan script report
   * - G14
     - The region table's cells add to 2,351.5 um2, 61.9 um2 short of R3's
       2,413.4 um2.
     - minor
     - The plan says that the regions leave out the taps, which are the
       difference.
     - None needed
   * - G15
     - The reserve use with the slices at the north end was called four times
       A1's, but 6,357 / 2,314 is 2.75.
     - minor
     - Corrected to nearly three times.
     - None needed
   * - G16
     - ``scan_en`` has port budgets, but the plan says it is held constant in
       both modes, so no path is timed from it.
     - minor
     - No change: the budget covers every port by pattern, and case analysis
       holds ``scan_en`` at 0 in func and at 1 in shift.
     - None needed
   * - G17
     - The timestamp run idles 2^24 cycles before the wrap. In the sign-off
       command's bench, which every mutant repeats, it ran for minutes where
       the other runs take seconds.
     - minor
     - The run stays out of the sign-off bench list. It runs in the
       simulator in ``make sim`` and in CI, in about 8 s.
     - ``make sim-timestamp`` in CI (passes)
   * - S1
     - The lock-acquired change takes 50 of the register slice's 96 spare
       cells, all of its delay buffers and buffers. A second change of the
       same size there would have to take the lane sets' delay cells and
       flops, 40 to 50 um away.
     - major
     - The plan gives what the slice sets keep after the change (42 cells
       and the ties) and says that the lane sets stay untouched. More slice
       sets would change the base again; the share is listed as a weakness.
     - Specification, *Spare cells*; ``make eco3`` counts the spares used
       (run R6)
   * - S2
     - The lock-path argument took its costs from short local nets and
       compared them with the placement margin. With 51 um of detour, one
       gate costs 100 to 160 ps, and the routed lock path keeps only 48.3 ps.
     - major
     - Corrected: a spare gate does not fit on the one-cycle lock path. The
       lane sets serve changes beside it, and a change inside it needs new
       cells placed on it, in a revision that changes the base layers.
     - *open* as a weakness; routed lock slack from run R6
   * - S3
     - The set logic's distances and net lengths were not given, and the
       register pins' aisle leaves little room on M1 to M4.
     - minor
     - The change's cells are all in the slice sets, beside the read-data
       register; its longest new net is 13.9 um (the shared status read
       select), 214 um of new wire in all.
     - ``make eco3``, routed with no violation on M2 to M4 (run R6)
   * - S4
     - Nothing showed that the frozen top carries write-data bits 27:24 to
       the partitions. No register took write bits 31:24 in the base, so the
       top could have dropped them, and the bits could then never be cleared.
     - major
     - The top's RTL passes all 32 write-data and read-data bits, its netlist
       connects bits 27:24 of every partition, and the sign-off command
       proves the top's netlist equal to its RTL with the partitions compared
       at their pins.
     - ``lta_top_eco3`` sign-off: the gate-level bench runs lock_acquired,
       whose clears fail if a bit is dropped, and passes (runs R6 and R7).
       The paths' timing failed by 350.3 ps at SS in R6, because the base
       never timed them. The decode launches the bits two edges before a
       partition uses them, so the revision's top now reads a two-cycle
       setup on these paths alone (``constraints/lta_top_eco3.func.sdc``),
       proved by ``make prove-multicycle``, which also fails for three
       periods; the top then passes setup with its base figure (run R7)
   * - S5
     - The hold delay on the write-data bits had no figures.
     - minor
     - The chain adds about 50 ps at FF and keeps +14 ps; the base's other
       write-data bits keep +17.8 ps.
     - ``lta_quad_eco3`` sign-off, hold at FF (run R6)
   * - S6
     - Chain lengths and parity with the spares, and those of each revision,
       were not given.
     - minor
     - Given: 839 or 840 flops in each partition chain, 3,024 to 3,030 in the
       top's core chains. The lock-rule and lock-acquired revisions keep
       these lengths, and the B stepping adds its four flops. The shift
       simulation reads each chain's length and parity from its order file.
     - ``check-scan`` and ``eco-check-scan-N`` (run R6)
   * - S7
     - No clock figures were given with the spare flops on the leaves.
     - major
     - The clock check reads insertion and skew with the spares in place.
     - ``check-clock`` and ``eco-check-clock-N`` (run R6)
   * - S8
     - Software can't tell the C stepping from the base: the block's ID is
       in the frozen top, and a clear bit reads the same in both.
     - major
     - No change in the block, whose bits 31:28 must read 0. The interface
       says that ID is the same in every stepping and that the chip's own
       revision register gives the stepping.
     - None needed (document)
   * - S9
     - The cycle in which a bit sets was not given, and a held event bit
       could defeat a clear.
     - minor
     - The bit sets two cycles after ``LANE_STATE`` bit 5 rises, from the
       event register's lock change, which lasts one cycle.
     - lock_acquired times a lock into the cycle of a clearing write, and a
       write one cycle earlier (run R6)
   * - S10
     - A lock gained between the read and the clearing write is lost if
       software writes ones to every bit.
     - minor
     - The interface tells you to clear with the value that you read.
     - None needed (document)
   * - S11
     - The late-change text still said that every change adds cells beside
       the lock-lost bits, and did not say that the C stepping leaves out the
       B stepping's bits.
     - minor
     - Corrected in the revision's specification and interface text.
     - None needed
   * - H1
     - The README called release 1.0 tagged ``v1.0``, but the repository
       keeps no tags.
     - minor
     - Each release is named by its commit in the README's release table.
     - None needed
   * - H2
     - The flat timing check judged the worst slack over all path groups but
       named the first group's endpoint, so R4's record pointed at a reset
       synchronizer instead of the FIFO head's clock gate.
     - minor
     - The check sorts the paths by slack over every group, names the worst
       path's endpoint and startpoint, and fails a named path whose slack is
       not the worst.
     - ``check-selftest`` case flat_worst_group, which the old code fails
   * - R18
     - A partition input that the base reads nowhere has no timing arc in the
       partition's views, so the top never times the net into it. The
       lock-acquired revision reads ``rs_wdata[27:24]`` from spare flops, and
       the 1.125 GHz top had left those nets as chains of about 18 buffers,
       960 ps long (R6: setup -350.3 ps).
     - major
     - In the 1.25 GHz grade, eight spare flops of the register slice sets
       sample ``rs_wdata[31:24]``, so the partition's views carry setup arcs
       on these pins and the top times every net into them at one cycle.
     - The grade top's report of the 32 pins: all timed at one cycle, worst
       setup slack +104.5 ps at SS (run R10; +146.8 ps in run P4)
   * - R19
     - ``evt_ready`` drives the enable of the FIFO head's clock gate with no
       register between. At 800 ps it missed setup by 17.4 ps on the
       1.125 GHz layout (run P1).
     - major
     - In the grade (``LTA_READY_SKID``) the output register is replaced by
       two entries loaded from registers only, and ``evt_ready`` reaches only
       the entry count, the read pointer and the pop register.
     - The bench unchanged on the grade's RTL, its drain rate 1.0 record per
       cycle and 578 records kept in the stream run; ``make prove-ready-skid``
       (equal at the ports for 14 cycles, bad case fails); the grade top's
       ``evt_ready`` paths over +46 ps at SS (run P4)
   * - W1
     - On the 1.125 GHz layouts at 800 ps the write data reached ``u_quad1``
       at 539 ps and the lane words ``u_quad3`` at 521 ps, against the top's
       520 ps part, and the partition's write-data path needed 261 ps of its
       253 ps.
     - major
     - The grade's top is laid out at 800 ps, and the partition's own input
       paths are repaired to its budget. Each level's budget is its target,
       and the top times every boundary path with the grade partition's
       views.
     - Partition port inputs +33.2 ps, top with no path through a partition
       pin under +60 ps (run P4); flat check across the hierarchy
   * - W2
     - The input split adds up to the whole period (520 + 253 + 27 = 800 ps)
       and leaves nothing for a port register clocked before the mean or for
       the capture clock's derate.
     - major
     - No margin line is added. Both levels are timed with their clock trees
       propagated and 5% derates, and the boundary is timed twice across the
       hierarchy: at the top with the partition's views, and flat. Budgets
       count from the mean clock arrival at the level's registers, as the
       *Timing budget* section states.
     - Top sign-off and the flat check at SS and FF in both modes (run P4)
   * - W3
     - The top's side of the partition outputs was not read at 800 ps.
     - minor
     - The outputs keep 370 ps. The partition's outputs keep over 120 ps of
       slack within it, so the split can move later if the top needs it.
     - Top with no path from a partition pin under +60 ps (run P4)
   * - W4
     - ``evt_data`` now passes a 2:1 multiplexer whose select is one flop
       with a fanout of 83, on a path whose budget fell to 373 ps.
     - major
     - Timed on the grade's layouts. The select flop is not copied, since the
       path passes.
     - ``evt_data`` from the read pointer +47.1 ps in the top (run P4) and
       +15.6 ps in the flat check, the flat run's worst path, once the top's last
       repair keeps 60 ps (runs P9 and R10)
   * - W5
     - The lock path's margin of 80 ps at placement must also cover skew and
       derate, and useful skew can only trade the lock path against the
       aligner.
     - minor
     - The margin is read at placement with the 5% derates and estimated
       wires, as at 1.125 GHz. No useful skew is used.
     - ``check-margins`` at 800 ps: lock path +106.3 ps, aligner +202.0 ps
       at placement (run P2); partition sign-off setup
   * - W6
     - The SRAM paths rest on typical-only views, and the grade's figures were
       not marked as estimates.
     - minor
     - The grade's constraints keep the 10% derate on both SRAMs. Figures
       that rest on them are marked as estimates in the README.
     - Sign-off's SRAM notes (both levels)
   * - W7
     - Static IR drop grows with power at 800 ps, and the SRAMs would draw
       about 11% more than the fixed 3 mW and 5 mW.
     - minor
     - Sign-off's IR check runs at the grade's period. The SRAM powers are
       the locked limits' figures and stay as given.
     - Sign-off IR at both levels (release run of the grade)
   * - W8
     - The same outline leaves about 4% of cell area for sizing and hold
       buffers, and the grade stated no range.
     - minor
     - The grade keeps the 46% to 48% utilization check.
     - ``check-floorplan`` on the grade's partition: 47.54% (run P4)
   * - W9
     - The grade had no hold step or minimum-delay budget at the fast corner
       after sizing and SLVT.
     - minor
     - Hold is repaired at both corners as at 1.125 GHz, and minimum input
       delays stay 0 ps from the mean arrival. No useful skew is used.
     - Sign-off hold at FF at both levels, flat hold (runs P3 and P4)
   * - W10
     - The 32 newly timed spare inputs were expected to fail in ``u_quad1``.
     - minor
     - Timed at one cycle with the flops where the spare query placed them.
     - Worst +104.5 ps over the 32 pins (run R10)
   * - W11
     - A spare flop that samples ``rs_wdata`` every cycle holds the value of
       the cycle before, the map from flop to bit was not given, and eight of
       twelve slice-set flops are no longer tied.
     - minor
     - The register decode sets the write data one edge before it raises
       ``rs_req``, so the sample at the request's edge is the request's data,
       as the lock-acquired revision's proof shows. The specification gives
       the map. A sampling flop stays a spare whose output is free.
     - ``prove-multicycle`` (the decode's timing); the grade's spare report
   * - W12
     - The channel fix of run P3 was accepted on routing alone.
     - minor
     - P3 and P4 report their timing and clock checks. P4 then failed the
       insertion limit, which the east channel's cap of P8 mends.
     - Flow setup +43.0 ps and +40.5 ps at SS (runs P3 and P4); insertion
       577.8 ps with the cap (run P8); ``check-clock`` in the release run
   * - W13
     - The text said a record moves in at every edge while ``evt_ready`` is
       high, which is false for the first edge after a stall with two entries
       held; the register that takes a record off ``FIFO_LEVEL`` was unclear;
       and the bench's link to the grade's macro was not stated.
     - minor
     - Text corrected: ``FIFO_LEVEL`` drops through the same register as at
       1.125 GHz, and the grade's design files define the macro for the bench
       and every sign-off check.
     - ``make prove-ready-skid`` compares ``level`` and ``space`` each cycle;
       sign-off bench and coverage of the grade
   * - W14
     - The grade's text left open the budgets' reference point, hold budgets,
       whether the grade carries the late changes, its hand-off views, the
       register crossing's synchronizer at 800 ps and its completion.
     - minor
     - The specification and integration notes now give each. The grade
       carries no late-change revision. The synchronizer's MTBF was not
       computed at either grade.
     - None needed (document); the MTBF stays open
   * - R20
     - The 1.25 GHz top keeps its merge-queue clock within the insertion limit
       only under two density caps, and nothing keeps an entry's registers
       with their clock gate. In run P4 one entry's gated registers lay half in
       the spine and half in the east strip, 100 um apart, and insertion read
       693.8 ps against 595 ps.
     - major
     - Grouping each entry with its gate was tried in the power-recovered top:
       pulling the registers within 10, 25 or 50 um of their median failed
       global routing (L2 to L4), spreading again drew the entries back out
       (L5, L6), and moving each gate to its registers cost 88.3 ps of setup on
       the gates' enables and the reset (L7). The entries' data come from the
       partitions' event pins and go to the spine, so placement strings them
       out. The build keeps the caps that a report asks for, the 1.125 GHz
       top's, without which routing kept 2,283 violations (L8). The lane word
       gates of run L10 moved lane 9's first entry half into the east channel
       and its clock to 678.9 ps, which the 1.25 GHz top's caps mended (L11).
       In the four-lane derivative (K1 to K3) each lane's queue, its four
       entries with their gates, is one placement group in a region beside
       that lane's event pins, with no density cap: an entry's registers
       reach at most 25.2 um from their median and its gate 27.1 um, against
       147 um and 63.8 um in release 1.1's top, and the latest clock sink
       arrives at 476.2 ps. Closed in the derivative; the released tops keep
       their caps as released.
     - The power-recovered top's clock check (L1, R11); runs L2 to L11; the
       derivative's clock check and ``scripts/queue_spread.py`` (K3, R12)
   * - R21
     - Sign-off counts each SRAM at a fixed 3 mW or 5 mW, so the grade's power
       cost (+6.0% and +6.5% for an 11% faster clock) leaves out the SRAMs'
       share, and a recovery could only come from logic and clock.
     - major
     - Power is stated with the allowance apart. The breakdown shows that
       sign-off adds the allowance to the SRAM model's own Liberty power, which
       charges 1.345 pJ at every clock edge (12.6 of the partition's 29.8 mW),
       so the SRAMs' share does move, and the build gates the SRAM clocks.
     - ``scripts/power_breakdown.py`` on release 1.1's layouts (L0) and on the
       build's (L1, R11)
   * - X1
     - The plan takes the tenth from logic and clock with the SRAMs' share
       fixed, but L0 leaves 5.14 mW of logic and clock in the partition, so a
       tenth of the total would be 58% of it, more than the four largest units
       draw together.
     - serious
     - The specification's budget starts from L0, and the SRAM clock gates are
       the build's measure. Lane word gates, a measure in the logic, cut the
       partition's logic and clock by 14% (L10) but were taken out, since the
       lane's proof did not cover them in time; the plan's other candidates
       (fields, search state while locked, tree and repair changes) were not
       built.
     - L0, L1 and L10 tables by unit and kind; sign-off's power check (R11)
   * - X2
     - Nearly all of the saving is energy that the SRAM model charges on edges
       where the SRAM does nothing. A compiled SRAM whose clock power follows
       its chip enable would give little of it, and the figures are estimates.
     - serious
     - Every power figure of the build is marked as resting on the model. The
       specification and the README give the figure with the SRAMs' Liberty
       power held at release 1.1's beside sign-off's, which is what the logic
       measures alone give. The goal is sign-off's figure, as the requirements
       define it.
     - Both figures from ``scripts/power_breakdown.py`` (R11); open as a
       weakness of the estimate
   * - X3
     - The saving depends on the workload's enable rates (history SRAMs 1.0%,
       capture banks 19.1%) and on its idle cycles (lanes valid in 31% of the
       run). At one event a cycle both banks would be busy nearly every cycle.
     - major
     - The figures are stated as the workload's, with its enable and valid
       rates. No saturating workload was run; the locked bench has none.
     - Rates read from sign-off's activity (L0); a saturating run is open
   * - X4
     - Gating the marker search while locked, a plan candidate, can stop lock
       loss or slow acquisition after it if a register that the miss check or
       the next search reads is held.
     - serious
     - Not built: nothing in the lane is gated by the lock state in this
       build.
     - ``make prove-lp-lane`` compares the lanes at every port through lock,
       loss and the search after it
   * - X5
     - The specification named proofs without their bound, reference, SRAM
       model or engine, and left out acquisition after a loss, the lock path's
       margin and the slack against release 1.1.
     - serious
     - The specification's *Verification* gives each proof's reference (the
       1.125 GHz grade's RTL), bound, SRAM model and engine, and the README
       states the lock path's margin and the slack beside release 1.1's.
     - ``make prove-lp-rtl``; ``check-margins``; sign-off (R11)
   * - X6
     - Registers behind a gate that is closed in reset keep their power-up
       value after reset.
     - major
     - The build adds no gate in front of registers. The SRAM gates close in
       reset, since an SRAM has no reset, and the specification says so.
     - The reset check on the build's RTL and netlists (``signoff-checks-lp``)
   * - X7
     - Equal ports rest on the design reading an SRAM only in the cycle after
       a read; with a held output the gated build could hide a late load that
       the ungated one shows as unknown.
     - major
     - The proofs leave the ungated SRAM's output free on edges without an
       access, so a load at any other cycle fails them.
     - ``make prove-lp-lane`` and ``prove-lp-fifo``
   * - X8
     - A capture bank's gate checks its combinational enable against the
       gate's earlier clock, which could fail where the chip enable passed.
     - major
     - Measured on the routed top at SS: the bank gates' enables keep 287.7
       and 261.6 ps, against 174.7 and 238.7 ps at the banks' chip enables in
       release 1.1's top.
     - The top's timing at SS (L1)
   * - X9
     - Where each SRAM gate takes its clock, and what that does to the SRAMs'
       timing and skew, was not stated.
     - major
     - An SRAM gate is a sink of the tree, and the SRAM is clocked from it; the
       clock check counts every SRAM clock pin in skew and insertion.
     - ``check-clock`` (L1, R11); sign-off's clocks and slack
   * - X10
     - Removing hold buffers or downsizing would give away hold margin.
     - minor
     - Not done: the build changes no repair setting.
     - Hold slack beside release 1.1's (R11)
   * - X11
     - Moving the merge-queue gates lengthens their enables, and the caps were
       not listed.
     - major
     - Run L7 showed the cost (-88.3 ps), and the build does not move them. The
       caps are listed in the specification with the run behind each.
     - Runs L7 and L8
   * - X12
     - IR drop at the lower power rests on the workload's low SRAM activity.
     - minor
     - The grid is release 1.1's, unchanged, and the drop is stated as the
       workload's.
     - Sign-off's IR check (R11)
   * - X13
     - In scan shift the SRAM gates open and the SRAMs take random accesses.
     - minor
     - As in the 1.125 GHz grade, whose SRAM clocks run in shift too; the
       specification states that SRAM contents are lost in scan.
     - Scan flush of every chain on the build's netlists
   * - X14
     - The section's figures had rounding slips and an unclear reference to
       the grade signed off before the build.
     - minor
     - Corrected; the breakdown's add-up check has a 0.05 mW tolerance.
     - ``scripts/power_breakdown.py`` (L0)
   * - R22
     - Release 1.1's partition reads ``rs_wdata[31:24]`` nowhere, so its views
       give those pins no check, and the top leaves their nets untimed
       (``lta_top`` built them as 960 ps of buffers, R6). A later metal-only
       change that reads them would meet the same miss in the derivative.
     - major
     - The derivative's functional constraints bound the 16 nets into
       ``u_quad0`` and ``u_quad1`` to 430 ps from the decode's write-data
       register's clock pin, the partition's own ``rs_*`` input budget, with
       the reason written beside it. The hand-off SDC carries the bound, and
       the views check times a path to each of the 16 pins.
     - Sign-off's timing lists the 16 paths, worst +115.8 ps at SS
       (``u_quad1/rs_wdata[26]``, K3); ``check-views`` (K3, R12)
   * - R23
     - With the merge and its queues at the spine's middle, lane 0's events
       leave ``u_quad0`` near y = 12 to 45 um while the merge sits near
       y = 150 um, so an entry's writer and reader lie 105 to 140 um apart.
     - major
     - Each lane's event port registers and queue are one placement group in
       a 22 um by 22 um region of the spine beside that lane's event pins;
       only the read multiplexer, grant and record register gather at the
       middle.
     - ``scripts/queue_spread.py`` on the routed derivative (K3); its clock
       check (K3, R12)
   * - R24
     - A derivative that kept the module name ``lta_top`` would hand off a
       netlist, LEF and GDS cell of the released block's name with another
       outline and 520 lane pins, and the plan's parameter from the design
       file has no key there.
     - major
     - The derivative is its own module ``lta_top_kr4`` with ``u_quad0`` and
       ``u_quad1`` under it. The units take their lane or partition count as
       a parameter whose default is the released one, and ``lta_top_kr4``
       sets it at each instance. The released tops synthesize to release
       1.3's netlists byte for byte.
     - ``make check-released`` (K0, R12); the views name ``lta_top_kr4``; the
       released configurations' record checks (R12)
   * - Y1
     - The channel between the partitions and the spine came out 12.05 um:
       the die was counted from an 11.88 um west channel while the partitions
       stand on the 0.432 um grid at x = 11.664 um.
     - serious
     - The die's width is counted from the partitions' placed west edge, so
       the channel east of them is the 11.88 um setting and the spine
       45.95 um. The floorplan check measures the channel east of the
       partitions against 12 um and the spine against 40 to 50 um, and fails
       on a bad case of each.
     - ``check-floorplan`` on the routed derivative (K3, R12)
   * - Y2
     - The die's height lost a rail pair to rounding (298.62 um), leaving an
       11.34 um north channel, and the stated channels did not match the
       coordinates.
     - minor
     - The height is rounded with a tolerance, so the die is 299.16 um tall:
       the channels are 11.90 um (south, the partitions on the 0.048 um track
       grid), 11.86 um (middle) and 11.88 um (north), as the specification
       now states.
     - ``check-floorplan`` (K3, R12)
   * - Y3
     - Aligning a partition's pin to the top's mean arrival does not bound the
       skew across the hierarchy by itself: a 70 ps spread at the top and an
       80 ps spread in the partition, 10 ps off, reach 110 ps.
     - major
     - The alignment uses the partition's insertion delay from its view at the
       tree's slew (283.1 ps), and the clock check measures the skew across
       the hierarchy on every sink of both levels, flat, at SS, TT and FF.
     - ``check-clock``: 55.0, 42.1 and 38.2 ps against 100 ps (K3)
   * - Y4
     - The top's insertion had no budget, and the clock pessimism on paths
       across the boundary, whose common path ends at the corner buffer, was
       not counted.
     - major
     - Measured instead of budgeted: the latest sink arrives at 476.2 ps at
       SS. Flat timing with 5% OCV and no credit beyond the common path times
       every boundary path in both modes at SS and FF.
     - ``check-clock`` and ``check-flat`` (K3, R12)
   * - Y5
     - Hold across the partition boundary at FF was not budgeted; the branches
       are aligned on the slow view only.
     - major
     - Flat timing at FF covers the boundary paths; the worst hold there is
       inside the top's merge queues (+8.0 ps), and sign-off's hold at FF
       holds the partition's ports to its views.
     - ``check-flat`` at FF, sign-off's slack (K3, R12)
   * - Y6
     - The 430 ps bound on the unread write-data nets had no stated start, and
       nothing bounds their hold.
     - minor
     - The bound counts from the register's clock pin (set with
       ``-ignore_clock_latency``), like the partition's budget, which counts
       from the mean arrival where the decode's register sits within the
       skew limit. No flop reads the nets today, so no hold path exists; a
       revision that reads them is signed off with its own hold check.
     - Sign-off's timing of the 16 paths (K3)
   * - Y7
     - The timestamp's route to the west channel was not placed and could run
       about 400 um in a cycle.
     - minor
     - The counter is placed east of ``u_quad0`` (x about 105 um, y 75 to
       97 um); its first stage stands in the west channel and reaches it over
       the partition on M7, and both partitions' copies are one further stage
       beside their ``ts_value`` pins, as in ``lta_top``.
     - Sign-off's setup at SS, +114.5 ps worst (K3)
   * - Y8
     - The register slice paths to ``u_quad1`` could run 270 um within the
       top's 430 ps share.
     - minor
     - The decode stands beside ``u_quad0``'s slice pins (y about 78 um), so
       the longest slice path runs about 150 um to ``u_quad1``.
     - Sign-off's slack: worst ``rs_*`` input of ``u_quad1`` +115.8 ps (K3)
   * - Y9
     - The absent windows' acknowledge and reset behaviour and the meaning of
       ``PARTITIONS`` on ``lta_top`` were not given.
     - minor
     - The *Interface* page says a request to windows 3 and 4 is served as one
       to an unused address, waits out a core reset as any request does, and
       that ``PARTITIONS`` reads 0 on the eight-lane block, which predates it.
     - Bench runs ``fields``, ``stream``, ``core_reset`` and ``both_resets``
       of ``lta_top_kr4``
   * - Y10
     - Chain lengths were not given, and the spares join the chains after the
       tree, with no clock named.
     - minor
     - The spares hang on free-running ``clk_core`` leaves and join the
       ``clk_core`` chains 8 to 10, as in ``lta_top``; the shift simulation
       flushes the final netlist with them: chains of 839 to 840 flops in the
       partitions, 1,677, 1,665 and 1,668 on ``clk_core`` and 90 on
       ``clk_reg``. Apply both resets after a scan operation, as for
       ``lta_top``.
     - ``check-scan`` and ``check-clock`` on the final netlist (K3, R13)
   * - Y11
     - The review's inputs lacked the SRAM size, east-edge pin room, the
       ``clk_reg`` tree and the partition's pin positions.
     - minor
     - The specification's section gives the SRAM (16.72 um by 84 um), the
       pin bands and the ``clk_reg`` tree; the partition's pins are those of
       the partition floorplan.
     - Document
   * - Y12
     - The plan and the specification disagreed on size, the farthest queue,
       defines against parameters, channel widths and R20.
     - minor
     - The specification holds the measured figures: 9,812 synthesized cells,
       the farthest queue region about 111 um from the middle, parameters, the
       channels as placed, and R20 closed in the derivative.
     - Document
   * - Y13
     - "Round-robin, so one record per cycle at eight lane words per cycle"
       does not follow, and the event rate that the queues absorb was not
       given.
     - minor
     - The *Interface* page now separates the lane word rate, the merge's one
       event per cycle and the stream's drain, and says that events raised
       faster than that fill the queues and are then dropped.
     - Bench run ``stream`` (round-robin order and drain)
   * - Y14
     - "The late changes would drop in" had no run behind it.
     - minor
     - The specification and the README say that the late-change revisions
       are not signed off on the derivative.
     - Document
