Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives a failing case that was shown on the plan, its
severity, the fix now in the plan, and the test or run that covers it. Bench
runs are named by their plusarg, and layout runs by their record in ``runs/``.
A row marked *open* has a run whose result misses its target.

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
       the register side completes the read with zero.
     - serious
     - The crossing's acknowledge flag and read-data register are reset only
       by the register-port reset, synchronized into ``clk_core``.
     - ``test=core_reset``, the core reset at each cycle offset of a read and
       a write (passes)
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
   * - R8
     - A 256x128 SRAM is 84 um long with all its pins on that edge, so in a
       45 um spine it can only face a partition or lie across the spine.
     - serious
     - Each capture SRAM stands upright against one side of the spine with
       its pins toward the spine's logic column.
     - Top runs T1 and T2, and the floorplan check of the top (passes)
   * - R9
     - 26,000 cells and four SRAMs fill 45.7% of a 92 um by 138 um core
       before taps (73 um2), port buffers (39 um2) and SRAM hold buffers
       (108 um2), so the placed partition reads 47.4%.
     - serious
     - The macro arrangement sets the core width and the 1.5:1 aspect its
       height, utilization is measured on the routed partition, and the
       top's die is built from the partition's outline. Synthesis gives about
       12,500 cells instead of 26,000, so the partition now reads below the
       target, and reaching it would need a west band narrower than 40 um or
       more logic than the function needs.
     - Utilization check of the floorplan script on the routed partition.
       The first partition layout run (Q1) read 40.9%, and run R2 reads 40.92% (open).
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
     - The channel counts are corrected in the plan.
     - Top runs T1 and T2: the crowded middle channel was relieved by spreading the east ports over three channels. Since Q4 the top routes with no violation only with three density caps at the middle channel (R2)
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
