Specification
=============

The link-training analyzer watches both directions of an eight-lane
400GBASE-KR8 backplane link while the two link partners train their transmit
equalizers. On each of the 16 lane streams it finds the Clause 136 training
frame, decodes the control and status fields, counts PRBS13 errors for every
tap step and keeps a history of the steps. For each lane pair it checks the
coefficient handshake of one direction against the status sent in the other.
What it finds leaves as 128-bit event records on a valid/ready stream to the
capture DMA, and you read its state through a 32-bit register port. The block
is built in ASAP7 for a 1.125 GHz core clock.

The design has two levels. The partition ``lta_quad`` handles two lane pairs
and is placed four times, as ``u_quad0`` to ``u_quad3``. The top ``lta_top``
stages the lane words, keeps the timestamp, merges the events into the capture
FIFO and decodes the register port. The ports, frame format, lock rule,
records, events, register map and resets are fixed by the *Interface* page.
This page explains how the design meets it and how it is laid out, and it
does not repeat the Interface tables.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``lta_top``
   * - Partition, placed four times
     - ``lta_quad`` (``u_quad0`` to ``u_quad3``)
   * - Core clock
     - ``clk_core``, 1.125 GHz (888.9 ps)
   * - Register-port clock
     - ``clk_reg``, 100 MHz, asynchronous to ``clk_core``
   * - Resets, active low
     - ``rst_core_n``, ``rst_reg_n``
   * - Timing modes
     - ``func``, and ``shift`` (scan shift with both clocks at 100 MHz)
   * - Sizing parameter of ``lta_quad``
     - ``OFFSETS_PER_CYCLE``, 32 by default, 8 or 16 accepted
   * - SRAM macros
     - ``fakeram_256x64`` (four per partition), ``fakeram_256x128`` (two at
       the top)

Partition ``u_quad<q>`` takes top lanes ``4q`` to ``4q+3``. Its local lanes 0
and 1 form one lane pair and local lanes 2 and 3 the other.

Partition
---------

Lane pipeline
~~~~~~~~~~~~~

Each local lane has its own pipeline, and a pair checker sits between the two
lanes of each pair. A lane word at the partition's ``lane_`` ports gives its
event at the ``evt_`` ports exactly six cycles later, on every lane, with no
arbitration on the way. The top and the pair checker rely on this, because
they compare times across lanes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Input registers for the word and its valid, and one register for the
       partition's timestamp
   * - 2
     - Two-word window and marker match at ``OFFSETS_PER_CYCLE`` offsets,
       registered as a match vector
   * - 3
     - Lock update from the registered matches to lock state, lock offset and
       frame position (the one-cycle lock path)
   * - 4
     - Aligner, a log-depth symbol shifter driven by the held lock offset
   * - 5
     - Field decoder: parity and complement checks, control and status
       fields, precoding request and precoding removal
   * - 6
     - Change detection and pair-checker verdicts, registered at the ``evt_``
       outputs

The pipeline advances every cycle and carries the valid bit. The window, lock
state, frame position, fields and checkers change only on valid words. A lane
at 53.125 Gb/s fills 74% of the 1.125 GHz cycles with 64-bit words, so a frame
of 16 valid words takes about 22 cycles (19.3 ns). Register groups that
change only on valid words are behind clock gates.

The PRBS13 checker works on the aligned, precoding-free pattern beside stages
5 and 6. It counts pattern errors for the lane's open tap step. A tap step
ends when the lane's own status field reports a coefficient update, because
the pattern on a lane comes from the transmitter whose taps that lane's status
reports. It also ends when the lane drops lock, so that the last tap setting
gets its record (bit 32 of the record). The record goes into the lane's own
history SRAM, a ring of 256 entries.

A history read through the register slice that meets a record write of the
same lane waits one cycle. The read of a record's low word loads all 64 bits
into a holding register, which serves the following read of the high word, so
a record written between the two reads can't tear the record. The record
count, which saturates at 256 and is cleared by the core reset, tells you
which entries are valid after a reset.

Marker search and lock
~~~~~~~~~~~~~~~~~~~~~~

With ``OFFSETS_PER_CYCLE`` = P, the 32 symbol offsets are tested in 32/P
groups, one group per valid word. The search dwells on a group for 16 valid
words. Every marker shows in exactly one window per frame, so a dwell covers
exactly one marker. The search holds its group while a candidate is confirmed
and while the lane is locked, and it steps to the next group only after a
dwell without a match.

In the worst case the search starts just after the marker's group. It then
spends one frame on each of the other 32/P - 1 groups, up to one frame waiting
for the marker in the right group, and one frame for each further marker that
the lock rule needs. A marker that begins before the search's first valid word
is found only in the next frame, so the lane locks by the valid word after
those frames, counted from the search's first valid word. The table gives the
bound in frames of 16 valid words and that last valid word.

.. list-table::
   :header-rows: 1

   * - ``OFFSETS_PER_CYCLE``
     - Groups
     - Lock within, base rule (2 markers)
     - Lock within, late rule (3 markers)
   * - 32
     - 1
     - 2 frames, by the 33rd valid word
     - 3 frames, by the 49th valid word
   * - 16
     - 2
     - 3 frames, by the 49th valid word
     - 4 frames, by the 65th valid word
   * - 8
     - 4
     - 5 frames, by the 81st valid word
     - 6 frames, by the 97th valid word

At 8 offsets per cycle, acquisition is therefore at most three frames longer
than at 32, or about 65 cycles at the lanes' 74% fill. Throughput stays one
word per lane per cycle at every setting. The marker count and the miss count
are both two bits wide, and the two thresholds are constants on the lock path,
so the late lock rule changes only those constants.

The lock update (stage 3) is the one-cycle lock path. It and the aligner must
keep at least 10% of the period (89 ps) of setup slack at placement, because
the first late change lands on this path. The partition's placement therefore
repairs setup to a 95 ps margin, which leaves 6 ps for legalization after the
repair. The later stages repair to 10 ps.

A frame is used only when its own marker matched at the lock offset. The
fields and pattern of a frame whose marker was missed give no field change,
no parity error and no pattern error. This keeps noise in a frame that the
lane failed to frame from showing up as false events at the end of training.

Pair checker
~~~~~~~~~~~~

The pair checker follows, for each direction of a lane pair, the request in
one lane's control field and the acknowledge in the other lane's status
field. Its verdicts (early release, no hold and timeout) and its rules,
including the outcome when a control change and an acknowledge are accepted
in the same cycle, are given in the Interface page, section *Pair checker*.
The handshake model (page *Handshake model*) checks these rules against two
partners at the smallest size where their requests collide.

Each direction keeps the request and the acknowledge of the previous cycle,
an acknowledged flag, and a timer that counts down from ``TIMEOUT``. A
request is new when it becomes active or changes to another active value. In
every cycle the checker judges a control change against the acknowledged flag
left by earlier cycles, and then updates the flag and the timer with the
fields of this cycle.

.. list-table::
   :header-rows: 1

   * - Request in the cycle
     - Verdict
     - Acknowledged flag
     - Timer
   * - Starts from hold
     - None
     - Set if the acknowledge rises in this cycle, else cleared
     - Loaded with ``TIMEOUT`` and started, unless the acknowledge rises
   * - Changes to another active value
     - No hold if the flag was set. Otherwise none in the base design, and
       premature request in the B stepping.
     - Set if the acknowledge rises in this cycle, else cleared
     - Loaded with ``TIMEOUT`` and started, unless the acknowledge rises
   * - Stays active
     - Timeout if the timer expires and the acknowledge does not rise
     - Set if the acknowledge rises
     - Stopped on the acknowledge or the expiry, else counts down
   * - Returns to hold
     - Early release if the flag was not set
     - Kept, and not read while on hold
     - Stopped

A legal partner can't raise the acknowledge in the cycle in which its
request starts at the analyzer, because it must first receive the field word
and then answer in a later frame. An acknowledge in the cycle of a new
request is therefore seen only after a missed frame or from a partner that
breaks the handshake. After a missed start, the request's first accepted
frame can arrive together with the acknowledge, and counting the acknowledge
for the new request avoids a false early release when the request returns to
hold. A release, by contrast, is judged without the acknowledge of its own
cycle, so a partner that releases as the acknowledge arrives still gets an
early release.

The timer is a 24-bit down-counter behind a clock gate, clocked only in the
cycle of a new request and while the request waits. ``TIMEOUT`` = 0 leaves it
stopped.

The verdicts are judged on the accepted fields. When every frame that carried
a field value was missed or failed its parity check, the checker never sees
that value and can raise a verdict against partners that kept the handshake.
This can happen across a loss of lock, because the checker keeps its state
while the lane searches again. For example, an acknowledge accepted before
the first accepted frame of a request whose start was missed looks left over,
and the release that follows gives an early release. The *Handshake model*
page gives the sequences. Parity errors are reported as events and in
``STATUS``, but a single missed marker while locked is not reported.

Size
~~~~

The plan estimated the partition at about 26,000 cells. Synthesis gives
about half of that at every accepted ``OFFSETS_PER_CYCLE``, as the sizing run
(S1) below shows. The partition of run R2 synthesizes to 12,524 cells, 3,333
of them registers.

.. list-table::
   :header-rows: 1

   * - ``OFFSETS_PER_CYCLE``
     - Cells
     - Registers
     - Area with the four SRAMs (um2)
   * - 32
     - 12,584
     - 3,309
     - 4,491.8
   * - 16
     - 12,458
     - 3,265
     - 4,472.4
   * - 8
     - 12,299
     - 3,237
     - 4,465.9

The marker search finds runs of 16 equal symbols by doubling, from runs of 2
to runs of 4, 8 and 16, and neighbouring offsets share these terms. Searching
all 32 offsets in one group therefore costs only 285 cells more than
searching 8 offsets in four groups.
The parameter stays at 32, which gives the shortest lock and the size nearest
the plan. The sign-off limits set the partition's ceiling at 25,000 cells,
twice the corrected size of about 12,500.

Top
---

The top's own logic was planned at about 14,000 cells. It synthesized to
14,435 cells in the first sizing run (S1), and synthesizes to 17,391 cells,
9,270 of them registers, in run R2. It is made of the units below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Lane stage
     - ``lta_lane_stage``
     - Stages all 16 lane words and valids through two registers, and
       timestamp bits 23:0 through the same two stages to every partition
   * - Timestamp
     - ``lta_timestamp``
     - Free-running 48-bit count of ``clk_core`` cycles
   * - Event merge
     - ``lta_event_merge``, ``lta_event_queue``
     - Registers the 16 partition event ports, tags each event with its lane
       and the timestamp of its lane word, keeps a four-event queue per lane
       with the sticky overflow flag, and merges round-robin into 128-bit
       records
   * - Capture FIFO
     - ``lta_capture_fifo``, ``lta_sram_256x128``
     - 512 records in two banks (even and odd entries), writes first in a
       bank, four buffer slots, an output register, and the valid/ready
       stream
   * - Register crossing
     - ``lta_reg_crossing``, ``lta_sync``, ``lta_reset_flag``
     - Four-phase handshake from ``clk_reg`` to ``clk_core`` through
       synchronizers, held off during a core reset
   * - Register decode
     - ``lta_reg_decode``
     - Top registers, and one-cycle requests to a partition's register slice
   * - Reset synchronizers
     - ``lta_reset_sync``
     - One per clock domain

A lane word at the top's ``lane_`` ports reaches its partition two cycles
later and leaves it as an event eight cycles after it was at the top's ports,
on every lane. The merge takes the timestamp of each event from this fixed
latency.

A partition keeps only timestamp bits 23:0, in its history records, so its
``ts_value`` port is 24 bits wide and the lane stage carries only those bits.
The top keeps the whole 48-bit count for the events, which the merge tags
from the count itself. The first plan sent all 48 bits, and bits 47:24 cost
120 flops (24 in the first stage and 24 in each partition's copy) and 96
wires that nothing read, half of them in the west column's channels. The
*timestamp* run of the top-level bench idles to just before bits 23:0 wrap
and then records tap steps on every lane across the wrap, so it sees record
bit 63 set before the wrap and cleared after it, while the events'
timestamps go on past 2^24. It runs in the simulator (``make sim`` and CI),
not in the sign-off command's bench list, whose runs every mutant repeats.

The capture FIFO stores even entries in one capture SRAM and odd entries in
the other, and a write has priority over a read in its bank. Behind the banks
are four buffer slots, one for each value of an entry's two low bits, so each
bank feeds two of them. The oldest buffered record moves into the output
register, which drives ``evt_valid`` and ``evt_data``. A bank reads its next
entry in every cycle in which it is not written and the slot for that entry
is free, that is once the entry four places earlier has moved to the output
register. The reads then run one cycle ahead of need, which makes up a read
lost to a write, so the stream drains one record per cycle while
``evt_ready`` is high, whatever the pattern of ready and of the writes.

The plan had a two-record output buffer. With it, a bank must deliver its
next record in exactly the cycle in which the buffer needs it, and at a
sustained drain of one record per cycle a write to that bank in that cycle
leaves a gap in the stream while records are stored. In simulation, a
variant with two slots gave 3,801 such gaps.

``FIFO_LEVEL`` counts each record from the merge's grant until it leaves the
output register, so records still in the merge's pipeline hold their place.
The merge grants a record only while the count is below 514. A record is
taken off the count one cycle after it leaves, so that ``evt_ready`` drives
no counter. The output register and the slots load through clock gates, and
``evt_ready`` drives one enable and no data multiplexers.

Clocks and resets
-----------------

``clk_core`` runs every port except the register port, which runs on
``clk_reg`` at 100 MHz. The two clocks are asynchronous, and only the register
crossing and the reset synchronizers join them.

Each reset is asserted asynchronously at its pin and released through a
two-flop synchronizer with asynchronous clear in its own domain, followed by
two flops without clear. Every synchronous reset and every clock-gate enable
of the domain is driven from the last of the four flops, so all logic sees
both edges of a reset on a clock edge. A reset forces every clock-gate enable
on, so flops behind a gate are reset too. All other flops use synchronous
reset and are scan flops. The partition's ``rst_core_n`` is a synchronous
reset, driven by a register from the top's core synchronizer.

The register crossing is reset by ``rst_reg_n`` alone, and it answers to the
core reset on its ``clk_reg`` side. There ``rst_core_n`` clears a two-flop
synchronizer (``lta_reset_flag``) at once, and from that moment ``reg_ack``
can't rise. A request that has no ``reg_ack`` when the pin falls, or that is
raised during the reset, is withdrawn from the core side and held. The core
may have served it in the cycles before its internal reset began, and the
reset then clears what the write set or leaves a read's data stale, so the
request must be served again. The hold is released once the pin's synchronizer
and the synchronized internal core reset both show the core out of reset, and
a busy flag from the core side (its synchronized request or its acknowledge
flag), synchronized into ``clk_reg``, reads low. The hold is set from the
synchronizer's output through one more flop, and the request register reads it
a cycle ahead, so it is not released before the fourth ``clk_reg`` edge after
the pin rises, and a request raised at the first two edges after the rise is
held as well (the Interface page gives the figures). A withdrawn request
clears the busy flag within five ``clk_core`` cycles, and the hold can't be
released until two ``clk_reg`` cycles after the withdrawal, so the flag read
then is current. The core serves the raised request against the reset values.
A request whose ``reg_ack`` rose before the pin fell keeps its request and
flag, so ``reg_ack`` stays high until ``reg_req`` falls and the request is not
served twice.

The released layouts of the tops are built from release 1.4's RTL, and the
repair is a functional ECO at each top's finish
(``flow/common/crossing_eco.tcl``): the repair's cells, synthesized alone from
``eco/crossing_repair_splice.v``, are placed beside the crossing, clocked from
its leaves and stitched into its chains, the request register and the
acknowledge logic are reconnected, and only the touched nets are routed again.
The flops take the names that the repaired RTL's synthesis gives them, and
sign-off proves each top's final netlist equal to that synthesis and to the
RTL.

The minimum reset lengths, and what each reset does alone, are given in the
Interface page, section *Clocks and resets*. In short, ``rst_core_n`` must be
low for at least 16 ``clk_core`` cycles, which covers the synchronizer and the
12 cycles that clear the lane stages, the partition pipeline and the event
path. ``rst_reg_n`` must be low for at least 4 ``clk_reg`` cycles (40 ns). A
core reset alone clears all core state and the capture FIFO, but not the
register crossing, and a register request that it meets before ``reg_ack``
rises is served after it ends. A register
reset alone clears the crossing and abandons a transfer in flight, and the
core keeps running.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a rectangle 1.5 times as tall as it is wide, routed on M1 to
M6. Its core is 85.86 um by 129.6 um (1,590 sites by 480 rows) inside an
88.02 um by 131.76 um outline, with a 1.08 um margin on every side.

Lanes enter on the west edge, with local lanes 0 and 1 in the south half and
lanes 2 and 3 in the north half. A west band at full height is kept free of
macros for the marker search, lock and aligner. The four history SRAMs stand
in the east part, two against the south edge and two against the north edge,
back to back. Each SRAM is 16.72 um by 42 um with its 139 signal pins on M4
along one 42 um side. In each pair the western SRAM is in R0 with its pins
facing west to the lane logic, and the eastern one is mirrored (MY) with its
pins facing east, where the eastern pin aisle is also the east strip. The
middle band between the south and north pairs holds the decoders, PRBS
checkers, pair checkers and record logic, and the event and register-slice
registers sit in the middle band and the east strip.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``lane_valid``, ``lane_data``, ``ts_value``, ``rst_core_n``,
       ``scan_en``, ``scan_in``
   * - East
     - ``evt_valid``, ``evt_data``, ``rs_*``, ``scan_out``
   * - South-west corner
     - ``clk_core``

The utilization target is 46%, counting every placed standard cell (taps,
port buffers, scan flops, clock tree and repair buffers included) and the
four SRAMs over the core, measured on the routed partition. The outline
follows from it. Run R3, on the first plan's floorplan, routed 2,413.4 um2 of
cells and 2,809.0 um2 of SRAMs, 5,222.4 um2 in all, so the core may be at
most 5,222.4 / 0.46 = 11,353 um2, which at 1.5:1 is 87.0 um by 130.5 um. The
core is taken a little smaller, 85.86 um by 129.6 um or 11,127.5 um2, so that
the routed partition stays between 46% and 48% while its cell area moves
between 2,310 um2 and 2,532 um2 (R3's area gives 46.9%). The widths inside
the core are derived below from what R3 placed and routed in each region
(``scripts/floorplan_regions.py`` on R3's routed DEF, which gives the cell
area of each column, without its 61.9 um2 of taps, and each region's routed
wire as a share of its preferred-direction tracks). Every figure is at
``OFFSETS_PER_CYCLE`` = 32, the widest search.

Each pin aisle must let the SRAM's 139 signal pins escape. In the worst case
every one of them turns north or south in the aisle, on M3 (27.8 tracks per
um) or M5 (20.8 tracks per um, less 7% for the power straps). With the 25%
that global routing keeps in reserve that is 0.75 x (27.8 + 0.93 x 20.8) =
35.4 tracks per um, so 139 pins need 139 / 35.4 = 3.9 um. Each aisle is
4.32 um (80 sites), which gives 153 tracks. In R3 the 9 um aisles carried far
less than this worst case, about 20 tracks of vertical wire beside each SRAM
on average, because most SRAM nets leave straight along M4 and M6 or over the
SRAM on M5 and M6, which it does not block.

The west band holds the lane logic. R3 placed 1,248 um2 of cells in its
40.5 um band, a density of 22%, and routed wire used at most 12.7% of any
layer's tracks there (M2, beside the middle band) and at most 5.5% beside
the SRAMs. The band is not wire-bound at this size, and at the placement
density of 0.55 the lane logic would fit in 1,248 / (0.55 x 129.6) = 17.5 um.
The band therefore takes the width that the SRAM pairs leave:
85.86 - 2 x 16.72 - 2 x 4.32 = 43.78 um, which is 43.74 um on the site grid,
and the east aisle comes out at 4.36 um. The spare width lowers the density
of the wire-heavy search and aligner logic.

The middle band is what the pairs leave between them: 129.6 - 2 x 42 um, or
45.55 um between the SRAM rows, whose edges sit on the M4 track grid, by
33.44 um. R3 placed
637 um2 of cells under the pairs' columns, which would fill 42% of the new
middle band, and its wire there used at most 22.1% of any layer's tracks
(M4). The east strip is the eastern pin aisle, 4.36 um by 129.6 um, and R3
placed 106 um2 of cells in its 9 um strip, 19% of the new strip.

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - R3's cells (um2)
     - Derived from
   * - West band
     - 43.74
     - 1,248.0
     - What the core leaves after the SRAM pairs (at least 17.5)
   * - West pin aisles
     - 4.32
     - 360.4 (in 9 um)
     - 139 pins on 35.4 tracks per um
   * - SRAM pairs
     - 2 x 16.72
     - none under the SRAMs
     - SRAM size
   * - East strip and pin aisles
     - 4.36
     - 106.0 (in 9 um)
     - 139 pins on 35.4 tracks per um
   * - Middle band, between the pairs
     - 33.44 by 45.55 tall
     - 637.1 (in 54.8 um of height)
     - Core height less two SRAMs

The first plan kept a 40.5 um band and 9 um aisles, sized for the 26,000
cells first estimated. With the corrected 12,500 cells that floorplan routed
at 40.92%, and those two widths were the only reason the core could not
shrink. Run A1 (*Runs*) is the first layout on this floorplan, and the
release run R4 reads the same: 2,443.6 um2 of routed cells (taps included)
and 2,809.0 um2 of SRAMs over the 11,127.5 um2 core, or 47.20%.

Top floorplan
~~~~~~~~~~~~~

The top has two columns of two partitions beside a central spine, all four
partitions in R0. ``u_quad0`` and ``u_quad1`` form the west column and take
lanes 0 to 7 on their west edges. ``u_quad2`` and ``u_quad3`` form the east
column. Channels between partitions, and between a partition and the die
edge, are at most 12 um wide. The top routes on M1 to M7, and over a partition
it can use only M7, which runs vertically, so every east-west top signal uses
a channel.

The spine holds one capture SRAM above and one below the middle, standing
upright against one side of the spine with its pin edge toward the spine's
logic column. The FIFO's write and read registers sit in that column, with
the timestamp, the event merge and the register decode near its middle. The
spine is 56 um wide: 16.72 um for the SRAM, a 9 um pin aisle, and about
30 um of logic column. The plan gave it 50 um, and the die-area goal leaves
about 6 um more in hand for the top's routing. With 50 um, in run A2, one
merge queue's gated branch was routed round a partition's corner through the
crowded middle channel and came out 15 ps past the insertion limit, so the
spine takes those 6 um.

With a partition outline of W by H and channels of 11.88 um, the die is
2 x 11.88 + 2 W + 56 um wide and 3 x 11.88 + 2 H um tall, rounded to the site
and rail grids. The 88.02 um by 131.76 um outline gives a die of 255.80 um by
298.62 um, or 76,386 um2 against the goal of 78,000 um2: the height is rounded
down to whole rail pairs,
which leaves the north channels 11.34 um wide. The partitions are placed on
the 0.432 um grid where sites and tracks meet, rounded towards the die's
edge, so the west and east edge channels are 11.66 um and 11.83 um and the
spine 56.27 um. The die is built from the routed partition's
outline, never from its core.

Lanes 8 to 15, the timestamp for the west column, the reset of the west
column and the scan signals bound for the spine and the east column all cross
the west column in its three horizontal channels. The second lane stage in
the spine then drives the east column's west edges directly. Events and
register slices of the east column return to the spine through its channels.
A partition's events leave its east edge at the height of their lane and its
register slice in the middle of that edge, so the router takes the south
partition's lanes 2 and 3 and the north partition's lanes 0 and 1 through the
middle channel, and each register slice through whichever channel is nearer.
The stream reaches the east edge through the middle channel, beside the
capture FIFO, whose head logic takes ``evt_ready`` without a register. The
register port leaves through the south channel and the scan outputs through
the north channel. An 11.88 um channel has 247 M4 tracks and 185 M6 tracks.
Each lane's events take 34 pins on a partition's east edge (``evt_valid``,
32 bits of ``evt_data`` and the lane's ``scan_out``).

.. list-table::
   :header-rows: 1

   * - Channels
     - Signals
     - Count
   * - West column, three channels
     - Lanes 8 to 15 (8 x 65), timestamp for two partitions (2 x 24), scan
       inputs of the east column and the top's chains (8 + 4), ``scan_en``,
       partition resets (2)
     - 583, about 194 a channel
   * - East column, south channel
     - Lanes 0 and 1 of the south partition (2 x 34), register port (83),
       ``clk_reg`` and ``rst_reg_n``, and at most one register slice (79)
     - 153 to 232
   * - East column, middle channel
     - Lanes 2 and 3 of the south partition and 0 and 1 of the north one
       (4 x 34), event stream (130), and up to two register slices (2 x 79)
     - 266 to 424
   * - East column, north channel
     - Lanes 2 and 3 of the north partition (2 x 34), scan outputs (20), and
       at most one register slice (79)
     - 88 to 167

The middle channel's signals turn into the spine at its east mouth, next to
the spine's logic column, and the event stream turns again at the east edge.
At the global placement density these places fill with logic, and on the
first plan's floorplan the router was left with thousands of violations there
once the partition's views moved by 10 ps. Placement therefore caps the
density in three soft regions, placed from the partitions' outline and
removed before the placed layout is saved. In the table, x\ :sub:`s` is the
spine's east side, y\ :sub:`m` and y\ :sub:`n` are the middle channel's south
and north sides, and x\ :sub:`d` is the die's east edge.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Density at most
   * - Spine's logic column beside the middle channel
     - x\ :sub:`s` - 22 to x\ :sub:`s`
     - y\ :sub:`m` - 13 to y\ :sub:`n` + 12
     - 50%
   * - Middle channel's mouth at the spine
     - x\ :sub:`s` to x\ :sub:`s` + 22
     - y\ :sub:`m` - 1 to y\ :sub:`n`
     - 30%
   * - Middle channel's east end and the east edge channel, at the stream's pins
     - x\ :sub:`d` - 26 to x\ :sub:`d` - 1
     - y\ :sub:`m` - 13 to y\ :sub:`n` + 12
     - 40%

Global routing keeps a quarter of each layer's tracks in reserve for the
detailed router. The top's global route has no gcell edge over its physical
tracks, but it uses part of that reserve in the middle channel and at its
mouth, and how much varies widely between layouts that differ only a little:
2,866 gcell edges and 3,698 tracks in R3, 2,314 and 2,531 in A1, and 3,938
and 5,224 in A3, the layout of the release. Every one of them ends detailed
routing with no violation. Moving the stream's valid and data to the north
channel all but emptied the reserve use (237 to 302 edges), but the FIFO's
head clock gate, which takes ``evt_ready`` without a register, then followed
the stream's output registers away from the ``evt_ready`` pin and missed
setup by 42 to 77 ps (*Runs*, records A1 and A2). The register slices at the
north end of the partitions' east edges, with a 55 um spine, nearly tripled
it (6,357 edges), because the south partition's slice then ran the whole
length of the middle channel. The stream therefore stays in the middle
channel, as the plan has it.

Clocking
--------

``clk_core`` enters at the top's south-west corner. The top's tree is a
designed trunk, with buffers in the channels and the spine, to the four
partition clock pins (at each partition's south-west corner), the top's flops
and the two capture SRAMs. The capture SRAMs hang on the same tree as the top's
flops, not on a separate macro tree.

Each partition has its own tree, with insertion delay L measured on the routed
partition. The top's branch to a partition pin is built to arrive L earlier
than the top's own flops, so partition flops and top flops see one arrival.
The targets at the slow corner are below.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Insertion delay from the top clock pin
     - 595 ps
   * - Skew within a partition
     - 80 ps
   * - Skew across the hierarchy
     - 100 ps

The merge queues' 64 clock gates each drive 79 flops spread over
the spine, so their branches are the deepest of the top and set its insertion
delay. The top's tree is therefore built from ``BUFx6f``, ``BUFx8`` and
``BUFx12`` only. With ``BUFx4`` allowed, its ``BUFx4`` stages behind a gate
took 48 to 66 ps each, and the latest sink arrived at 602 ps (run R2). On the
re-derived floorplan with a 50 um spine, queues of the east column's lanes
drifted into its channels and one gated branch came out at 609.5 ps (run A2).
With the 56 um spine of the release (R4) the latest sink is a partition's SRAM
clock pin at 589.2 ps at SS, 5.8 ps inside the limit, and the skew across the
hierarchy is 69.6 ps.

``clk_reg`` has its own small tree from the east edge to the register
crossing, its synchronizers and the top's ``clk_reg`` scan chain.

Power
-----

The partition grid uses the M1 rails, M2, and straps on M5 and M6, with its
supply pins on M6. The top adds M7 straps (sharing M7 with signals) and a mesh
on M8 and M9, and it is fed at bump sites on M9 on a 50 um grid for each
rail. The SRAMs' supply pins connect to the grid of their level.

The M8 and M9 straps are 2 um wide, the widest that the kit's rules allow, and
each rail has one every 10 um on both layers. M8 and M9 have 0.4 ohm a square,
so the mesh must be dense. A sparser mesh of 1.6 um straps every 25 um left the
top at 4.15% with feed points on the straps, and at 2.53% on VSS with the pads
below (runs T3 and T4). Each bump lands on a 16 um pad over one M9 strap of its
rail, and the analysis feeds the strap along the pad's length.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns (x, um)
     - Bump rows (y, um)
     - Bumps
   * - VDD
     - 28.5 + 50 i, i = 0 to 4
     - 12 + 50 j, j = 0 to 5
     - 30
   * - VSS
     - 33.5 + 50 i, i = 0 to 4
     - 37 + 50 j, j = 0 to 5
     - 30

The rails alternate every 25 um along a column, and a column of VSS bumps
stands 5 um east of its VDD column, on the neighbouring strap. Five columns fit
the 255.80 um die, and the twelve rows, 275 um from first to last, are centred
on its 298.62 um height with every pad inside it. ``scripts/bump_sources.py`` writes these
sites into the top's sign-off configurations, and ``make check-bumps`` fails
when a configuration differs from the plan.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The partition may drop 1% and the top 2%. The SRAMs are taken
at fixed power in the analysis.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - ``fakeram_256x64``
     - 3 mW
     - 16 (4 per partition)
     - 48 mW
   * - ``fakeram_256x128``
     - 5 mW
     - 2
     - 10 mW

Test
----

The design uses full scan with the ASAP7 ``SDFH`` scan flops. Their only
output is inverted, so each chain inverts its data once per flop. There are
20 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
   * - 0 to 15 (chain ``4q+c`` is chain ``c`` of ``u_quad<q>``)
     - Partitions, four each
     - ``clk_core``
   * - 16 to 18
     - Top
     - ``clk_core``
   * - 19
     - Top
     - ``clk_reg``

No chain mixes clocks or ends on a synchronizer's first stage. The four flops
with asynchronous clear in the two reset synchronizers stay plain flops.
Clock gates are ASAP7 ``ICG`` cells behind a wrapper, with the test enable
tied to ``scan_en``, so flops behind a closed gate still shift. In ``shift``
mode both clocks run at 100 MHz. Apply both resets after a scan operation.
The chains are stitched by placement after the first global placement, and
their order is written out for the shift simulation. With the spare flops
(24 a level), each partition's four chains hold 839 or 840 flops and the
top's core chains 3,024 to 3,030; the register-port chain keeps 87.

Spare cells
-----------

Both levels carry spare cells, so that a small functional change can be made
in a metal-only revision with the base layers unchanged. The mix follows the
changes that a register-mapped analyzer most often needs. A sticky register bit
with write-one-to-clear takes a flop, an inverter, an OR or NAND for the clear,
an AO21 for set-or-hold and an AND for the synchronous reset. A counter or
compare bit takes an XOR and an AND or NOR. A read-mux term takes an AO21, and
an inverted or gated enable an inverter, a NAND or a NOR. A write-data bit that
must meet the port's minimum budget needs delay buffers. One set holds enough
for two or three such bits:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a set
     - Use
   * - ``SDFHx1`` scan flop
     - 3
     - Register bits
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Enables, clears, decodes
   * - ``AND2x2``
     - 3
     - Synchronous reset, enables
   * - ``OR2x2``
     - 2
     - Clears, merges
   * - ``AO21x1``
     - 3
     - Set-or-hold, read-mux terms
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x2``
     - 1 each
     - Inverted terms, counters and compares
   * - ``INVx1``
     - 2
     - The true value of a flop, whose only output is inverted
   * - ``BUFx2``, ``HB1xp67``
     - 1 and 2
     - Buffering, hold delay on port paths
   * - ``TIELOx1``
     - 1
     - Ties every input of the set

A set is 24 cells. Each level has eight sets (192 cells): 1.5% of the
partition's 12,790 synthesized cells and 1.1% of the top's 16,861. Counted
against placed cells, which include the repair buffers, the shares are 1.2%
of 15,570 and 0.4% of about 43,000.

The flops are scan flops on the free-running clock of the logic that they
serve, joined before the clock tree is built, so the tree gives them their own
leaves. Their data input is tied low by the set's tie cell and their scan
enable joins the enable tree. They are stitched into the scan chains like every
other flop, so a metal-only change rewires only their data input and their
output and neither the tree nor the chains change. The gates have every input
tied low and the output open, and the flow keeps them and the tie cells from
removal (``dont_touch``). The flops are left free, because the clock tree
builder stops on a flop that it may not touch. No spare has a reset, so a
change builds a synchronous reset from the partition's ``reset_n`` with an AND.

Each set is placed at the centre of the instances where changes land:

.. list-table::
   :header-rows: 1

   * - Level
     - Sets
     - Placed at
   * - ``lta_quad``
     - ``lane0`` to ``lane3``
     - The registers of the lane's lock, field decoder and pair-checker
       direction
   * - ``lta_quad``
     - ``slice0`` to ``slice3``
     - The register slice's registers in four bands from south to north, at
       the east strip beside the register pins
   * - ``lta_top``
     - ``decode0`` to ``decode2``
     - The register decode's own registers in three bands, inside the spine
   * - ``lta_top``
     - ``merge0`` to ``merge4``
     - The event merge's registers in five bands, inside the spine

The partition's sets are made after the first global placement and held in
place while the rest is placed again for timing. The top's sets are added to
the routed top before fill, because any earlier they changed its placement
and clock tree, on which the slack of ``evt_ready`` depends (see the run
record A4). Each top set goes on the emptiest spot within 15 um of its band's
centre, inside the spine's middle 32 um and outside the middle channel's
mouth (the band from 13 um south of the channel to 12 um north of it). Its
flops hang on the nearest free-running leaf of the built tree and join a chain
just ahead of a flop on that leaf, and only the nets that the spares touch
are routed again.

The farthest register of a lane's lock logic lies 25.6 um (Manhattan) from
its lane's set, because the set sits at the centre of the lock, the field
decoder and the pair checker together. A gate taken there for a change on the
one-cycle lock path adds about 51 um of wire and the gate. At the slow corner
that costs 100 to 160 ps: in the lock-acquired revision an event-register
output of about 13 fF took 55 ps more than one of 5 fF, each spare gate 40 to
55 ps, and repeated wire costs about 1 ps/um. The lock path keeps 192.9 ps at
placement, 104 ps above the tenth of the period that it must keep there, but
only 48.3 ps once routed (extracted, run R6). A spare gate therefore does not
fit on the lock path itself. The lane sets serve changes beside it (the lock
result, the miss and marker counts as read, the decoder's flags), and a change
inside the one-cycle path needs new cells placed on it, as the lock-rule
change has, in a revision that changes the base layers.

The lock-acquired change (C stepping) is the revision that proves the spares.
It uses 50 of the partition's spares at the register slice and changes only
M1 to M4 and the vias V1 to V3. Each lane takes two flops (the sticky bit and
its clear data), a NOR2 for the set, an OR2 for the clear, an inverter for
the true value, an AO21 and an AND2 for the next state, an AO21 for the read
data, and two delay buffers, a buffer and an AND2 with joined inputs on the
write-data bit, which hold its minimum budget. A NOR2 and an AND2 select the
status read for all four lanes, held low in reset like the read-data
register. Nets that only gain a pin keep their wiring and get a stub from the
new pins to the nearest piece of it on M2 to M4. Nets that lose a pin are
routed again whole, and the script stops if one of them had wiring above M4.
The write-data chain adds about 50 ps at the fast corner, which holds the
clear-data flops, whose leaves come 26 ps after the mean, at +14 ps (the
base's other write-data bits keep +17.8 ps, run R4).

After the change the register slice's four sets keep 42 of their 92 cells
besides the tie cells: four flops, eight NAND2, three NOR2, three AND2, four
each of OR2, AO21, AOI21, OAI21, XOR2 and inverters, but no delay buffer or
buffer. A second change of the same size at the register slice would take the
lane sets' delay buffers and flops, 40 to 50 um away. The lane sets are
untouched.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on cells and
nets, the 888.9 ps period less 27 ps of setup uncertainty leaves 861.9 ps.
Hold is checked at the slow and fast corners with 8 ps of uncertainty. The
SRAM views are typical only, so their instances are derated by 10%, and every
figure that rests on them is an estimate. SLVT cells are limited to 32% of the
cells. The SRAM inputs need 50 ps of hold at every corner, which takes the
hold buffers counted in the floorplan.

The top's port budgets are the locked limits. Each is counted from the mean
clock arrival at the top's registers of the port's clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the top
     - Left inside the top
   * - ``lane_valid``, ``lane_data`` (in)
     - ``clk_core``
     - 400 ps
     - 461.9 ps to the first lane stage
   * - ``evt_valid``, ``evt_data`` (out), ``evt_ready`` (in)
     - ``clk_core``
     - 445 ps
     - 416.9 ps
   * - ``reg_*`` (in and out)
     - ``clk_reg``
     - 4 ns
     - 6 ns less uncertainty

Every port is driven by a ``BUFx2`` and loaded with 10 fF. The budgets assume
that the chip's registers on the other side of these ports are clocked with
the same latency as the mean arrival at the top's registers, at every
corner. This is a requirement on the chip. Any difference between the two
latencies adds to or takes from the budget one for one. The *Integration
notes* page repeats this for the chip team.

The partition's port budgets are derived from the top's path between its own
register and the partition's port register. Both registers are counted from
the mean clock arrival, so the top's part also carries the 100 ps skew across
the hierarchy. At the slow corner an LVT ``SDFHx1`` gives about 55 ps from
clock to output into a short wire, and a route with LVT ``BUFx4f`` repeaters
every 25 um takes about 1 ps per um. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - The top's part
     - Delay outside (max, min)
     - Left inside the partition
   * - ``lane_valid``, ``lane_data``, ``ts_value``, ``rst_core_n``,
       ``rs_req``, ``rs_we``, ``rs_addr``, ``rs_wdata``, and ``scan_en``,
       ``scan_in`` in ``func``
     - 55 ps clock to output, up to 250 um of route (250 ps), 100 ps skew,
       25 ps margin
     - 430 ps, 0 ps
     - 431.9 ps from the pin to the register
   * - ``evt_valid``, ``evt_data``, ``rs_ack``, ``rs_rdata``, and
       ``scan_out`` in ``func``
     - Up to 220 um of route (220 ps), 25 ps setup, 100 ps skew, 25 ps
       margin
     - 370 ps, 0 ps
     - 491.9 ps from the register to the pin
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - Half of the 10 ns shift period, because the scan ports run to the
       top's scan ports without a register between
     - 5 ns, 0 ns
     - 5 ns less uncertainty

The longest input route is the timestamp from the spine to the west edge of a
west-column partition. The longest output route runs from the east edge of an
east-column partition through its edge channel back to the spine. The
partition needs far less than it keeps, because every port is registered
right at the pin. The minimum of 0 ps assumes one clock arrival at both ends,
so hold across the boundary is judged in the flat timing run across the
hierarchy, not by the budgets.

The flat run times the top's ports against the hand-off SDC of each corner,
whose budgets count from the mean clock arrival at the top's registers, as
above. The project's SDC would let the sign-off helper pick the mean over
every register of the flat netlist, the partitions' included, which comes
about 18 ps later, and on the release layout ``evt_ready``'s path into the
FIFO's head clock gate read -2.1 ps there against +3.4 ps from the top's
registers (run R4). The flat run reads each level's own parasitics, and the
timer keeps one parasitic network for each net. The 1,960 nets that cross a partition pin are
therefore timed from the top's side alone, without the wire inside the
partition. In the partition's slow SPEF (run R3) that wire is at most 0.30 fF
and 116 ohm on every port but ``scan_en`` (``evt_data[14]`` is the largest),
which is well under a picosecond of delay either way. ``scan_en`` has 3.1 fF
and 775 ohm, and it is held by case analysis in both modes, so no timed path
starts at it.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each exception has its reason written beside it in the SDC.

* Between ``clk_reg`` and ``clk_core`` the register crossing's fields are
  bounded by one core period with ``-ignore_clock_latency``, and hold is not
  checked, because the clocks have no phase relation and the four-phase
  handshake holds each field until the other side has seen the synchronized
  level.
* The reset pins reach only the clears of their synchronizers' first two
  flops (``rst_core_n`` those of its synchronizer in each domain). Their
  paths are bounded by one period of the pin's own clock, with no hold
  check.
* The lock-acquired revision's top (``lta_top_eco3``) reads one more file
  after the base's functional SDC, ``constraints/lta_top_eco3.func.sdc``: a
  two-cycle setup, with hold kept at the launch edge, from the register
  decode's ``write_data_q[27:24]`` to ``rs_wdata[27:24]`` of each partition,
  and nothing else. The decode loads its write data at the edge after a
  request starts and raises the partition's request at the next edge, and the
  revised partition uses a sample of these bits only when it sampled the
  request at the same edge, so each bit is used two edges after its launch.
  The base partition reads these bits nowhere, so the base top's router never
  timed the nets and left them as chains of about 18 buffers, about 960 ps
  from the register to the pin, which failed setup by 350.3 ps with one-cycle
  timing (run R6). The top's layout stays frozen in that revision, so the
  exception is the change. ``make prove-multicycle`` proves for each partition
  that bits arriving up to two periods late give the lock-acquired bits, at
  every edge, the clear that one-cycle timing would give, with scan enable
  low, every other input of the decode and the slice free, and the resets
  free after the first cycle. A cover reaches a clearing write, and the same proof with three
  periods fails, as it must. The proof reads the RTL. The revision's
  partition layout is proved equal to that RTL by ``make eco-prove-3``, and
  the top's final netlist, which the revision shares with ``lta_top``, by
  ``make prove-top-lta_top``, each at every compare point.

Late changes
------------

Two changes follow the netlist freeze. Each is a script on the routed base
``lta_quad`` database, applied to the base on its own, with at most 400 cells
added or moved. The top and the clock tree stay frozen, and new flops join
existing clock leaves and scan chains. Each change has an RTL patch in
``eco/`` that the build applies to a copy of the RTL, an equivalence proof of
the changed layout against the patched RTL, and its own sign-off run at both
levels.

.. list-table::
   :header-rows: 1

   * - Change
     - What it does
     - Where it lands
   * - Lock rule
     - The lane locks after three consecutive markers at one offset instead
       of two, and drops lock after four misses instead of three.
     - The two threshold constants on the one-cycle lock path. The two-bit
       counters already fit the new thresholds.
   * - Premature request (B stepping)
     - A request that changes from one active value to another before the
       partner acknowledges it sets a sticky bit for its lane.
     - ``STATUS`` bits 19:16 of the partition, reserved and read as zero in
       the base, with four new flops and the detection beside each pair
       checker.

The premature request is the case that the base pair checker leaves unjudged,
and its rule in the same-cycle cases is given in the pair-checker section
above. The handshake model already checks it against the partners.

Speed grade 1.25 GHz
--------------------

A second speed grade closes the same design at an 800 ps core clock. Its
function, SRAMs, outline, die, pins, floorplan and spare plan are those of the
1.125 GHz grade, and so are its clock names, modes and port prefixes. It builds
as ``lta_quad_g1250`` and ``lta_top_g1250``, each with its own design file,
constraints, sign-off configuration and build folder, and its flow settings in
``flow/lta_quad_g1250`` and ``flow/lta_top_g1250`` are read on top of the
base's. ``make grade`` builds both levels, and ``make signoff`` signs them off
after the 1.125 GHz grade and its revisions. The 1.125 GHz grade and its
revisions build exactly as released. The grade carries no late-change revision,
and ``make views`` writes its hand-off views into each level's ``views`` folder, as
for the 1.125 GHz grade.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - Core clock period
     - 888.9 ps
     - 800 ps
   * - Uncertainty, setup and hold
     - 27 ps, 8 ps
     - 27 ps, 8 ps
   * - Budget outside the top on ``lane_*`` inputs
     - 400 ps
     - 360 ps
   * - Budget outside the top on ``evt_*``, each way
     - 445 ps
     - 400 ps
   * - Budget outside the top on ``reg_*``, each way
     - 4 ns
     - 4 ns
   * - Top's part of a partition input
     - 430 ps
     - 520 ps, and 380 ps on ``rs_req``
   * - Top's part of a partition output
     - 370 ps
     - 370 ps
   * - Lock path and aligner margin at placement
     - 88.9 ps
     - 80 ps
   * - Capture FIFO output
     - One register, loaded through a clock gate that ``evt_ready`` enables
     - Two entries, loaded from registers only (``LTA_READY_SKID``)
   * - Spare flops of the register slice sets
     - Data input tied low
     - Eight of the twelve sample ``rs_wdata[31:24]``
   * - Density cap over the east middle channel
     - 30% over 22 um from the spine
     - 30% over the channel's whole length
   * - Density cap over the east channel beside it
     - 40% from 13 um south to 12 um north of the middle channel
     - 20% from 60 um south to 60 um north of it
   * - Setup margin of the top's last routed repair
     - 40 ps
     - 60 ps, since the hand-off SDC takes up to 49.4 ps from the output paths

.. image:: images/lta_top_g1250.png
   :width: 260
   :alt: Routed top level of the 1.25 GHz grade

Synthesis runs at the grade's clock, which it meets by its own estimate with
2 ps to spare in the partition. Skew, insertion delay, SLVT share, IR drop,
utilization and the die-area goals are the 1.125 GHz grade's.

Port budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets keep their share of the period, as the locked limits
give them. Every budget counts from the mean clock arrival at the registers of
its level, as in *Timing budget*, and minimum delays stay 0 ps. The partition's budgets are derived again from the top's paths. The
1.125 GHz layouts were timed at 800 ps with the grade's constraints (run P1),
and each partition input's arrival from the top was read against the
partition's mean clock arrival. The slowest were the lane words to ``u_quad3``
at 521 ps and the write data to ``u_quad1`` at 539 ps, which also failed across
the boundary by 27 ps. The top's part of every input is therefore 520 ps,
which leaves the partition 253 ps from the pin to its register, and the write
data must gain about 20 ps in the grade's top. ``rs_req`` reached the
partitions by 349 ps at most, but inside the partition it fans out to the load
enable of every slice register, which took 384 ps at 800 ps, so its budget is
380 ps. The outputs keep 370 ps, since the partition's output paths kept at
least 122 ps of slack within it.

Registered ready
~~~~~~~~~~~~~~~~

At 800 ps, ``evt_ready``'s path into the enable of the FIFO head's clock gate
missed setup by 17.4 ps on the 1.125 GHz layout (run P1). A clock gate checks
its enable against the clock at the gate, which arrives earlier than at the
flops behind it, and the path's other end is the port's 400 ps budget. In the
grade the output register is replaced by two entries, each loaded through its
own clock gate. A record moves from the buffer slots into the entry at the
write pointer while fewer than two entries are held, whatever ``evt_ready``
does. ``evt_valid`` is high while an entry is held, and ``evt_data`` is the
entry at the read pointer. ``evt_ready`` reaches only the entry count, the read
pointer and the register that takes a record off ``FIFO_LEVEL``, all of them
D inputs. The select of the output multiplexer is a flop.

With ``evt_ready`` high the stream still drains one record per cycle. After a
stall with both entries held, the first edge only takes a record out, and from
then on a record leaves and another moves in at every edge. The records, their
order, ``evt_valid``, ``evt_data`` and ``FIFO_LEVEL`` are the same at every
cycle as with one output register, so the Interface page does not change.
``FIFO_LEVEL`` still drops one cycle after a record leaves, through the same
register. The second entry only adds a place of storage, and the merge still
grants up to a count of 514. ``make prove-ready-skid`` checks this equality at
the FIFO's ports for the first 14 cycles from reset, with every input free
(bounded model checking, 28 steps), covers a stall with both entries held and a
bank read that the two forms make in different cycles, and fails as it must
when the entry count is left out of the move. The grade's bench runs with the
macro defined. The macro ``LTA_READY_SKID``, which ``designs/lta_top_g1250.json``
defines, selects the two entries; without it the RTL is the 1.125 GHz grade's,
name for name.

Spare inputs timed at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition input that no cell reads has no timing arc in the partition's
views, so the top's router never times the net into it. That left
``rs_wdata[27:24]`` as chains of about 18 buffers in the 1.125 GHz top, and the
lock-acquired revision had to rest on a proved two-cycle exception (see
*Timing exceptions*). In the grade, the first two spare flops of each register
slice set sample two of the bits 31:24, which the partition reads nowhere: the
southern set bits 24 and 25, then 26 and 27, 28 and 29, and the northern set
30 and 31. The third flop of each set keeps its data input tied. Their setup arcs then stand in the partition's views, so the
grade's top times every net into these pins at one cycle, and a later change
that reads one of these bits takes the flop's output. The register decode sets
the write data one edge before it raises ``rs_req``, so the sample that a flop
holds at the request's edge is the request's data. The flops stay in their
scan chains and keep their places. The top's finish stage writes the paths
into the 32 pins to ``build/lta_top_g1250/6_final_spare_inputs.rpt``.

East channels
~~~~~~~~~~~~~

Timed at 800 ps, the top's placement pulled the merge queues of the east
column's lanes and the FIFO's output entries into the east column's middle
channel, toward the partitions' event pins and the stream's output pins. The
channel then held 552 flops against 257 in the 1.125 GHz top, and detailed
routing left 19,091 violations there (run P2). In the grade the 30% density
cap that the 1.125 GHz top sets over the channel's mouth covers the channel's
whole length, and the top then routes with no violation (run P3).

That pushed the merge's registers of the east column's event ports into the east
channel, near the partitions' pins, and the data bits of their lanes' queue entries
followed them. Each entry's gated flops then lay half there and half in the spine, 100
um apart, and the clock stage between the halves brought one entry to 693.8 ps against
the 595 ps insertion limit (run P4). The grade therefore also caps the east channel at
20% for 60 um south and north of the middle channel, which keeps the registers and the
entries in the spine: the top's clock sinks then arrive at 538.3 to 577.8 ps at SS (run
P8).


Power recovery
--------------

A power-recovered build of the 1.125 GHz grade keeps its function, bench,
SRAMs, outline, die, pins, floorplan, spare plan, clocks, modes and port
budgets, and takes a tenth less power on the bench's workload. It builds as
``lta_quad_lp`` and ``lta_top_lp``, each with its own design file,
constraints, sign-off configuration and build folder, and its flow settings in
``flow/lta_quad_lp`` and ``flow/lta_top_lp`` are read on top of the base's.
``make lp`` builds both levels, and ``make signoff`` signs them off after the
1.25 GHz grade's levels. The constraints are the 1.125 GHz grade's, file for
file. The released configurations build as released, because the build's RTL
change is an option that only its design files set (``LTA_SRAM_GATE``).

.. image:: images/lta_top_lp.png
   :width: 260
   :alt: Routed top level of the power-recovered build

Power is sign-off's figure: the final netlist with extracted parasitics, at
the typical corner and 888.9 ps, on the activity of the bench's workload run.
Sign-off adds a fixed allowance of 3 mW for each ``fakeram_256x64`` and 5 mW
for each ``fakeram_256x128`` to the SRAM's own Liberty power, and a top counts
each partition at the partition's own sign-off figure.
``scripts/power_breakdown.py`` takes a sign-off folder apart by unit and by kind
(clock tree, registers, combinational cells, hold buffers, SRAMs) and checks that
the parts add up to sign-off's figures within 0.05 mW. Every power figure
rests on the SRAM model's Liberty and the allowance, and is an estimate.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the layouts of the 1.125 GHz grade (run L0), the SRAMs take most of both
levels. In the partition half of their share is the model's own power, not the
allowance.

.. list-table::
   :header-rows: 1

   * - Share
     - Partition
     - Top, partitions apart
   * - SRAMs' fixed allowance
     - 12.00 mW
     - 10.00 mW
   * - SRAMs' Liberty power
     - 12.63 mW
     - 6.35 mW
   * - Registers, combinational cells and hold buffers
     - 3.81 mW
     - 11.64 mW
   * - Clock tree (buffers and clock gates)
     - 1.33 mW
     - 3.95 mW
   * - Four partitions at 29.766 mW
     -
     - 119.06 mW
   * - Total (sign-off's figure; the rows are rounded)
     - 29.77 mW
     - 150.99 mW

The SRAM model charges 1.345 pJ at each rising and each falling edge of its
clock pin whether or not the SRAM is enabled, which is 3.03 mW for each SRAM at
1.125 GHz. In the
workload a history SRAM is enabled in 1.0% of the cycles (a record at each tap
step's end, and the register port's reads), and a capture bank in 19.1%. The
logic and clock that remain are spread thinly: in the partition the lane
pipeline's registers take 1.17 mW, the aligner 0.84 mW, the marker search 0.57
mW and the PRBS checker 0.38 mW. At the top the lane staging takes 7.64 mW, most
of it in 2,048 ungated registers that load a lane word in every cycle, and the
merge queues 1.63 mW.

SRAM clock gates
~~~~~~~~~~~~~~~~

With ``LTA_SRAM_GATE`` defined, which ``designs/lta_quad_lp.json`` and
``designs/lta_top_lp.json`` do, each SRAM's clock passes through a clock gate
that its own chip enable opens. The history SRAM's gate is enabled by
``sram_enable``, a register, so the gate passes exactly the edges that sample
an access. Each capture bank's gate is enabled by the bank's write or read
condition, the same signal as the bank's chip enable. The gates' test enable
is ``scan_en``, as for every other gate. A reset does not open them, because an
SRAM has no reset and its enables are held low in reset. In scan shift the
SRAMs are clocked as in the 1.125 GHz grade and take whatever their shifting
inputs give them, so their contents are lost in scan, as before. Between accesses a gated SRAM keeps
its read data, where an ungated one returns an undefined word at each edge
without an access. The design reads an SRAM only in the cycle after a read (the
history's holding register, the FIFO's buffer slots), so the ports see the
same values in every cycle. A gate adds its delay to its SRAM's clock
arrival, so the clock flow hangs only the ungated SRAM clock pins of the other
builds on the nearest tree buffer, and a gated SRAM is clocked from its gate.

The lane with the gated history is proved equal to the 1.125 GHz grade's lane
at every port in every cycle by ``make prove-lp-lane``, and the capture FIFO
is compared for 16 cycles by ``make prove-lp-fifo`` (see *Verification*).

Merge-queue entries
~~~~~~~~~~~~~~~~~~~

Each merge-queue entry's 83 registers share one clock gate. Timing-driven
placement spreads an entry's registers between the partition's event pins,
which feed them, and the merge in the spine, which reads them. In the 1.125 GHz
top a median entry reaches 82 um from its registers' median and the widest
147 um, and each gate stands near its enable logic in the spine, 67 um from its
registers' median in a median entry and up to 92 um. The top's insertion delay
therefore depends on where placement puts each entry.

Grouping each entry with its gate did not work in this design. Pulling the
registers within 10, 25 or 50 um of their median stacked the entries of
neighbouring lanes in the spine and in the east column's middle channel, and
global routing failed there with up to 753% of the capacity asked (runs L2 to
L4). Spreading the cells again from the pulled places drew the entries out to
143 um again (runs L5 and L6). Moving each gate to its registers' median
lengthened the gates' enables, the core reset among them, and cost 88.3 ps of
setup (run L7). The power-recovered top therefore places the entries as the
1.125 GHz top does, under the same density caps, each set during global
placement and taken out before the layout is saved.

.. list-table::
   :header-rows: 1

   * - Place
     - Cap
     - Report behind it
   * - Spine's east side beside the east middle channel, 22 um wide
     - 50%
     - Router violations there (run Q4)
   * - East middle channel's mouth, 22 um from the spine
     - 30%
     - Router violations in the mouth (run Q4)
   * - East channel, 13 um south to 12 um north of the middle channel
     - 40%
     - Router violations at the stream's pins (run Q4)

Without the caps detailed routing kept 2,283 violations (run L8). With them,
the power-recovered top's latest clock sink arrives at 584.1 ps at SS, a
merge-queue register. Nothing but these caps and the clock check holds an
entry together, which stays open. A second measure, clock gates on the lane
words, was built and taken out again (runs L10 and L11): it needed the
1.25 GHz top's caps on the east channel as well, and its lane could not be
proved equal to the 1.125 GHz grade's in the time of the release.

Four-lane derivative
--------------------

``lta_top_kr4`` is the analyzer for a four-lane link (200GBASE-KR4). It holds
two placements of release 1.1's base partition, ``u_quad0`` and ``u_quad1``,
unchanged, with their routed database and views, and watches eight lane
streams. Its ports, registers and function are on the *Interface* page. It
builds in ``build/lta_top_kr4`` from ``designs/lta_top_kr4.json``,
``constraints/lta_top_kr4.func.sdc`` and ``.shift.sdc``, ``flow/lta_top_kr4``
and ``signoff/lta_top_kr4.toml``, and ``make signoff`` signs it off after the
power-recovered build. It is signed off with the base partition only: the
late-change revisions are partition patches, and none of them has been built
or signed off in the derivative.

.. image:: images/lta_top_kr4.png
   :width: 160
   :alt: Routed top level of the four-lane derivative

Units and parameters
~~~~~~~~~~~~~~~~~~~~

The derivative's top is a module of its own, so that its netlist, LEF and GDS
cell carry its name. It reuses the top's units. The lane stage and the event
merge take a ``LANES`` parameter and the register decode a ``QUADS``
parameter, with the released counts (16 and 4) as defaults, and the decode's
``PARTITIONS_FIELD`` parameter (default 0) gives ``FIFO_LEVEL`` bits 18:16.
``lta_top_kr4`` sets them to 8, 2 and 2 at its instances, so its design file
needs no define. The timestamp, the capture FIFO, the crossing and the queues
are used as they are. With the defaults the released tops synthesize to
release 1.3's netlists byte for byte, which ``make check-released`` compares
for ``lta_top``, ``lta_top_g1250`` and ``lta_top_lp`` (run K0). The merge's
lane encoder is written bit by bit for that reason: a loop that ORs whole lane
numbers gives the same logic but another netlist, and the check's bad case is
that loop.

The top's own logic synthesizes to 9,812 cells, against about 9,500 planned:
half of ``lta_top``'s lane staging, event ports and queues, with the FIFO,
crossing, decode and timestamp unchanged.

Floorplan
~~~~~~~~~

One column of two partitions, both R0, stands on the west, with the spine on
their east against the die's east edge. The partitions stand on the 0.432 um
grid where sites and tracks meet, at x = 11.664 um, so the west channel is
11.66 um. The die's width is counted from their placed east edge: an 11.88 um
channel and the spine of S um, rounded down to the site grid. Its height is
3 x 11.88 + 2 x 131.76 um. With S = 46 um the die is 157.52 um by 299.16 um,
or 47,123 um2 against the goal of 50,000 um2 and ``lta_top``'s 76,386 um2. The
partitions stand at y = 11.904 um and 155.52 um on the 0.048 um track grid,
which makes the south channel 11.90 um, the middle one 11.86 um and the north
one 11.88 um. The spine is 45.95 um wide, from x = 111.56 um to the die's east
edge.

The spine takes the two capture SRAMs (16.72 um by 84 um) upright against the
core's east edge, one below and one above the middle, pins facing west into a
logic column of about 27 um. The stream leaves the east edge between the SRAMs,
beside the capture FIFO's head, the register port and ``clk_reg`` below the
south SRAM and the scan outputs above the north one. The lanes enter the west
edge beside their partitions, and both lane stages stand in the west channel
between the pins and the partitions' west edges. The timestamp counter is
placed east of ``u_quad0``. Its first stage stands in the west channel, which
it reaches over the partition on M7, and each partition's copy is one further
stage beside its ``ts_value`` pins, so both copies are two stages from the
counter, as in ``lta_top``. The register decode stands beside ``u_quad0``'s
slice pins, about 150 um from ``u_quad1``'s. The scan inputs enter the west
edge at the middle channel.

The spine's width comes from the placed logic and its congestion at global
route. At 46 um the spine's cells fill 21.7% of its free area in the routed
layout. The repaired global route keeps within the quarter of each layer that
it leaves to the detailed router in K1 and uses 243 gcell edges of it in K3,
all at the lane regions' west side, where the partitions' events enter them.
At 40 um the same logic left 935 gcell edges in that reserve there (run K2).
Every one of these layouts routes in detail with no violation. The spine is
therefore 46 um, which leaves the die 2,877 um2 inside its goal.

Each lane's event port registers and queue, its four entries with their clock
gates, are placed as one group in a region of the spine beside that lane's
event pins, 22 um wide from the spine's west side and 22 um tall around the
pins. In the routed layout an entry's registers reach at most 25.2 um from
their median and its gate at most 27.1 um (``scripts/queue_spread.py``), where
``lta_top``'s reach 147 um. Only the merge's read multiplexer, grant and
record register gather at the spine's middle, about 111 um from the farthest
queue. No density cap is set, since no report of the derivative asks for one.

Clocking
~~~~~~~~

``clk_core`` enters at the south-west corner. The flow lays the trunk: a
buffer at the corner, then buffers every 45 um along the south channel and up
the channel between the partitions and the spine to a root buffer at the
spine's middle, from which the tree builder builds the spine's tree with its
clock gates balanced. Three branches leave the corner buffer: one to
``u_quad0``'s clock pin beside it, one up the west channel to ``u_quad1``'s pin
144 um north, and one up the west channel to a root buffer at its middle, from
which the lane stages' tree is built. The capture SRAMs hang on the nearest
leaf buffers of the spine's tree. ``clk_reg`` has its own small tree from the
east edge to the register crossing and the top's ``clk_reg`` chain.

The flow then reads the partition's insertion delay from its slow view at the
tree's slew (283.1 ps at 25 ps) and puts delay buffers in front of each
partition's pin until the pin leads the mean arrival of the top's own flops by
that delay, within 10 ps. It aligns the west channel's tree with the spine's
in the same way. Repair may not move, size or clone the trunk's buffers. The
clock check then measures every sink of both levels flat (run K3):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lta_top_kr4`` (K3)
     - ``lta_top`` (R11)
     - Target
   * - Insertion delay from the clock pin, SS
     - 476.2 ps
     - 561.0 ps
     - 595 ps
   * - Skew across the hierarchy, SS / TT / FF
     - 55.0 / 42.1 / 38.2 ps
     - 65.1 / 45.5 / 35.4 ps
     - 100 ps
   * - Skew within a partition, SS
     - 34.0 ps
     - 34.0 ps
     - 80 ps
   * - Skew of the top's own sinks, SS
     - 42.7 ps
     -
     -

Timing
~~~~~~

The clocks, modes, port budgets and uncertainties are ``lta_top``'s, and the
top's paths meet the partition's own port budgets as derived for ``lta_top``,
which sign-off times through the partition's views and the flat check across
both levels. Release 1.1's partition reads ``rs_wdata[31:24]`` nowhere, so its
views give those pins no check. The derivative's functional constraints give
the 16 nets into ``u_quad0`` and ``u_quad1`` a maximum delay of 430 ps from the
clock pin of the decode's write-data register, the partition's own input
budget for ``rs_*``, so that a metal-only revision that reads them meets one
cycle. No flop reads them today, so they have no hold path. Sign-off's timing
lists the 16 paths, the worst with 115.8 ps in hand at SS.

Test
~~~~

There are 12 scan chains: four in each partition and the top's four, three on
``clk_core`` and one on ``clk_reg``, on scan ports 8 to 11. The top carries
release 1.1's spare plan, eight sets of 24 cells (three by the register decode
and five along the merge), added to the routed layout on free-running
``clk_core`` leaves and stitched into chains 8 to 10. The top's chains hold
1,677, 1,665 and 1,668 flops on ``clk_core`` and 90 on ``clk_reg`` (run R13,
with the register crossing's repair), and the partitions' 839 or 840 each.

Power and area
~~~~~~~~~~~~~~

Sign-off gives 82.69 mW on the bench's workload (run R12, and the same in R13
with the register crossing's repair), against ``lta_top``'s 150.99 mW. The two partitions count at their own 29.77 mW each. The top's own share is
23.16 mW: 10.00 mW of fixed allowance for its two SRAMs, 6.34 mW of their Liberty
power, and 6.82 mW of logic and clock tree, against 15.58 mW in ``lta_top``. With the
partitions' SRAMs the SRAMs take 34.00 mW of allowance and 31.60 mW of Liberty power,
and the figures rest on the SRAM model. The top's own cells take 3,267.7 um2 against
``lta_top``'s 6,161.3 um2 (run R13), on a die of 47,123 um2 against 76,386 um2. The static IR
drop at the top is 1.55%, within its 2%.

Verification
------------

The self-checking testbench is written from the Interface page and checks the
top against its own reference model. The lane-level bench of ``lta_quad``
covers the search bound above at 8, 16 and 32 offsets under both lock rules.
The handshake model is run with ``make model``, and its page lists the
sequences after a missed frame that the handshake run of the bench does not
drive yet. The *Design review* page lists the findings on this plan and the
run that covers each.

Each top's final netlist is proved equal to its RTL with the partitions and
SRAMs compared at their pins (``make prove-tops``, in the target checks of
each build). Sign-off's own ``rtl`` check settles two compare points of each
top, bits 1 and 2 of the merge's per-cycle drop total, by random cycles
alone, and the project's proof covers them with every other point. Its bad
case turns one gate in that adder into another and must fail
(``make prove-tops-selftest``). With two clocks the proof runs without the
checker's control rule, so glitches on clocks and resets are not looked for
there, and the crossings are judged by sign-off's ``crossings`` check.

Sign-off's mutant check runs the bench on mutated RTL. Three mutants that
survived an earlier draw are now caught: a stuck history record bit that only
a timestamp above bit 20 sets (the history run idles 2^20 cycles and then reads
the newest records of every lane), a record bit of a lane whose history was
never read back (every lane is read now), and an inverted high bit of the
timeout counter, which still expired on time from the even TIMEOUT that the
handshake run used (partition 3 now takes 61). Five survivors cannot be told
apart at the ports and registers, and stay as known limits of the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port or register shows it
   * - Clock inverted on the TIMEOUT register's gate
     - The register takes a write half a core cycle earlier. No timing is
       specified for when a write through the asynchronous crossing takes
       effect, so no expectation can tell the two apart.
   * - Match condition inverted for the marker count
     - Under the base rule the count stays at one while the search matches.
       It differs only under the late lock rule, where the lock run's slipped
       marker on lane 0 catches it.
   * - Record-pending flag not reset
     - Its source is reset a cycle later, and the SRAM enable and write
       pointer are reset too, so any reset of the minimum length hides it.
   * - Register-slice address loaded on every cycle
     - The top holds ``rs_addr`` for the whole transfer and the slice uses it
       only with a request. Only a bench of the partition alone could see it.
   * - Miss count stepping 0, 3, 2 instead of 0, 1, 2
     - With three misses to drop both reach the drop together. It differs
       only under the late lock rule, where two misses on lane 11 catch it.

The stream run checks the merge's round-robin order record by record, in every
top's bench. It fills the FIFO and the lane queues with ``evt_ready`` low for
two sets of enabled lanes, every lane but lane 0, and lanes 0, 2 and the
highest lane, then drains them with the lanes idle. Each of the last four
records of every enabled lane comes from its full queue, and each must come
from the first lane after the previous record's lane, wrapping at the highest
lane, whose queue still holds one. The first set shows a merge that serves the
lowest waiting lane twice in a row after a wrap, the second one that skips a
waiting lane above an empty one or the highest lane after a wrap. Random
traffic shows neither, since the model accepts any order of different lanes'
records.

The power-recovered build's SRAM clock gates are proved against the 1.125 GHz
grade's RTL, which is the reference of both proofs (SBY with Yices, ``make
prove-lp-rtl``, in CI and in ``make signoff-checks-lp``). The SRAM model is the
bench's, so the ungated SRAM's output is undefined and free after each edge
without an access, and a load of read data in any other cycle than the one
after a read fails the proofs.

.. list-table::
   :header-rows: 1

   * - Proof
     - Method and bound
     - Covers and bad case
   * - ``prove-lp-lane``, the lane at every port
     - Every register of the gated lane but the SRAM's read path is tied to its
       namesake in the 1.125 GHz lane, and each tie must merge with its base
       register, which shows the lanes alike from equal state. The ports and a
       freely chosen SRAM entry are then proved equal at every edge from reset
       by k-induction over 6 cycles. Both lanes start from the same registers;
       the held record is compared once it comes from an entry written since
       reset.
     - Lock at cycle 23, a record written at 26 and read back at 29, lock lost
       at 72 and found again at 89, within a 120-cycle cover bound, one valid
       word a cycle. A gate enabled by the write alone fails.
   * - ``prove-lp-fifo``, the capture FIFO at every port
     - Bounded, 16 cycles from reset, every input free. It does not reach a
       bank's wrap or a full FIFO.
     - Each bank written and read, and records leaving from both. Bank 0's gate
       enabled by the write alone fails at cycle 5.

Since the lane's ports are equal at every cycle, acquisition after a lost lock
takes exactly as long as in the 1.125 GHz grade.

The reference model judges the pair checker by the Interface page's rules
for a request and an acknowledge in one cycle, for a change after the
acknowledge, for fields in the expiry cycle and for a timeout of each new
request. A model with any one of these four rules reversed fails at least one
run (fields, random seed 1 or 2, or both_resets).
