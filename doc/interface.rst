Interface
=========

This page gives what you see at the ports and registers of ``lta_top`` and
``lta_quad``, and at the end those of the four-lane derivative
``lta_top_kr4``. It is complete enough to verify the design from, and the
testbench and its reference model are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 1.125 GHz (888.9 ps). Every port except the register port
       is on this clock.
   * - ``clk_reg``
     - Register-port clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer in ``clk_core``.
   * - ``rst_reg_n``
     - Register-port reset, active low. Asserted asynchronously, released
       through a synchronizer in ``clk_reg``.

Each reset pin feeds a two-flop synchronizer with asynchronous clear,
followed by two more flops without a clear. Every synchronous reset and every
clock-gate enable is driven from the last of the four, so the logic sees
both edges of a reset on a clock edge. The internal core reset is therefore
asserted from the second ``clk_core`` edge after ``rst_core_n`` falls and
released at the fourth edge after it rises (one edge more if the pin moves
inside the synchronizer's setup window). The register-port reset behaves
alike on ``clk_reg``. ``rst_core_n`` also feeds a two-flop synchronizer with
asynchronous clear on ``clk_reg``, which holds off ``reg_ack`` from the moment
the pin falls.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - The internal reset must be held for at least one cycle after the
       synchronizer (4 cycles), and the six-stage partition pipeline, the two
       lane stages and the event path behind it must be cleared, which takes
       at most 12 cycles.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (40 ns)
     - The register-side synchronizer needs 4 cycles, and the core side of
       the crossing sees the reset through its own synchronizer within 5
       ``clk_core`` cycles, which is far shorter.

What each reset does alone:

``rst_core_n``
   Clears every lane (lock, fields, counters, history pointer and record
   count), both pair checkers of each partition, every register in the
   partitions but the history holding registers, the top's core registers,
   the timestamp, the lane stages, the event queues and the capture FIFO (its
   contents are lost). A core reset leaves the holding register undefined
   until the next ``HIST_LO`` read. While the core is in reset ``evt_valid``
   is low and lane words are ignored. The register-port crossing is not
   cleared: its core-side flops are reset only by ``rst_reg_n``.

   A register request that is in flight when ``rst_core_n`` falls
   (``reg_req`` high and ``reg_ack`` not yet high), that is raised while the
   pin is low, or that is raised at one of the first two ``clk_reg`` edges
   after the pin rises, is held until the crossing has seen the core leave
   its reset, and no ``reg_ack`` rises while the pin is low. The request is
   served after the reset ends, against the registers' reset values, also
   when the core served it once before its internal reset began, and
   ``reg_ack`` rises at most 8 ``clk_reg`` cycles after ``rst_core_n`` rises.
   If the pin rises inside a synchronizer's setup window, both figures grow
   by one: the first three edges, and 9 cycles. A write is therefore
   applied after the reset, a read returns the reset value, and a ``HIST_LO``
   read loads the holding register after the reset. A request whose
   ``reg_ack`` rose before ``rst_core_n`` fell stays acknowledged until
   ``reg_req`` falls and is not served again, so the reset clears what it
   wrote.

``rst_reg_n``
   Clears the register-port side of the crossing, and, through a synchronizer
   into ``clk_core``, the crossing's core-side request synchronizer,
   acknowledge flag and read-data register. ``reg_ack`` is low during the
   reset and while the core side is still clearing. Core state is untouched.
   A request that was in flight is abandoned: a write, or the side effect of
   a ``HIST_LO`` or ``TIME_LO`` read, may or may not have taken place, and
   the requester must drop ``reg_req`` and retry. No new
   request may be raised until ``rst_reg_n`` has been high for 4 ``clk_reg``
   cycles.

The history SRAMs and capture SRAMs are not cleared by either reset. The
record count and the FIFO pointers are, so old contents are never returned
as new.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``lane_valid``
     - in
     - 16
     - ``clk_core``
     - Bit ``L`` qualifies lane ``L``'s word in this cycle.
   * - ``lane_data``
     - in
     - 1024
     - ``clk_core``
     - Lane ``L``'s word is ``lane_data[64*L+63 : 64*L]``.
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 128
     - ``clk_core``
     - Event stream to the capture DMA.
   * - ``evt_ready``
     - in
     - 1
     - ``clk_core``
     - The DMA takes a record in each cycle in which ``evt_valid`` and
       ``evt_ready`` are both high at the rising edge.
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``clk_reg``
     - Request and write enable.
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``clk_reg``
     - Word address and write data.
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - Acknowledge, and read data valid while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - see below
     - Scan chains. Chains 0 to 15 belong to the partitions (chain ``4q+c`` is
       chain ``c`` of ``u_quad<q>``), chains 16 to 18 are the top's
       ``clk_core`` chains and chain 19 is the top's ``clk_reg`` chain. Every
       chain is built of inverting scan flops, so a chain of ``n`` flops
       returns its input inverted ``n`` times.

Lane numbering
~~~~~~~~~~~~~~

Top lane ``L = 2n + d`` carries link lane ``n`` in direction ``d``. Lanes
``L`` and ``L ^ 1`` form a lane pair: the control field on one is answered by
the status field on the other. Partition ``q`` takes top lanes ``4q`` to
``4q+3`` as its local lanes 0 to 3.

Lane words and training frames
------------------------------

A word holds 32 PAM4 symbols. Symbol ``i`` is ``word[2i+1 : 2i]`` read as an
unsigned number from 0 to 3, and symbol 0 is the earliest. Only words with
``lane_valid`` high belong to the lane's stream. Invalid cycles may come
anywhere and carry nothing.

A training frame is 16 words (512 symbols), at any symbol offset in the
stream:

.. list-table::
   :header-rows: 1

   * - Frame word
     - Content
   * - 0
     - Frame marker: 16 symbols of 3 followed by 16 symbols of 0, which is
       ``64'h0000_0000_FFFF_FFFF`` when the frame is aligned.
   * - 1
     - Bits 15:0 control field, bits 31:16 its complement, bits 47:32 status
       field, bits 63:48 its complement.
   * - 2 to 15
     - Training pattern, 448 symbols.

The training pattern is PRBS13 with the polynomial
``x^13 + x^12 + x^2 + x + 1``. Its bits run on from one frame's pattern to
the next, and bit ``j`` of frame word ``w`` is the pattern's bit
``64 * (w - 2) + j`` within that frame. When the lane's transmitter has
precoding on (bit 7 of its own status field), every pattern symbol is sent
precoded as ``y(n) = (x(n) - y(n-1)) mod 4``, where ``y(n-1)`` is the previous
sent pattern symbol, across word and frame boundaries. Markers and fields are
never precoded.

Control field:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - request
     - 0 hold, 1 increment, 2 decrement, 3 no equalization
   * - 4:2
     - select
     - The coefficient that the request acts on
   * - 5
     - initialize
     - Initial condition request
   * - 6
     - preset
     - Preset request
   * - 7
     - precode_req
     - Precoding request
   * - 14:8
     - reserved
     - Ignored
   * - 15
     - parity
     - Even parity over bits 15:0

Status field:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - coef_status
     - 0 not updated, 1 updated, 2 at minimum, 3 at maximum
   * - 4:2
     - select
     - The coefficient that the status reports
   * - 5
     - init_status
     - Initial condition applied
   * - 6
     - rx_ready
     - Receiver ready
   * - 7
     - precode_on
     - This transmitter sends its pattern precoded
   * - 14:8
     - reserved
     - Ignored
   * - 15
     - parity
     - Even parity over bits 15:0

Marker search and lock
~~~~~~~~~~~~~~~~~~~~~~

The window of a valid word is that word above the previous valid word
(128 bits). After a core reset the previous word counts as zero. The marker
is found at offset ``k`` (0 to 31) when window bits ``2k+63 : 2k`` equal the
marker. With ``OFFSETS_PER_CYCLE`` = ``P`` the offsets are tested in
``32 / P`` groups of ``P`` (group ``g`` holds offsets ``gP`` to ``gP+P-1``),
one group per valid word.

The lock rule counts markers and misses on valid words only:

* Searching: a match in the current group at offset ``k`` (the lowest, if
  several match) makes ``k`` the candidate, with a marker count of 1.
* Confirming: 16 valid words after the last marker, the candidate is tested
  again. A match adds one to the count, and at a count of 2 the lane locks at
  ``k``. No match clears the candidate, and the search resumes in the same
  group. The search resumes with the next valid word.
* Locked: 16 valid words after each expected marker the lock offset is
  tested. A match clears the miss count. A miss adds one, and at 3 misses in
  a row the lane drops lock and starts searching in the same group. The
  search resumes with the next valid word.
* The search moves to the next group (after the last, back to group 0) when
  16 valid words have passed in the searching state without a match in the
  current group. It never moves while a candidate is confirmed or the lane
  is locked. With ``P`` = 32 there is one group and the search never moves.

Both counts are two bits wide. The late lock rule (three markers to lock,
four misses to drop) changes only the two thresholds.

Once locked, the frame word ``w`` is window bits ``2k+63 : 2k`` of the
``w``-th valid word after the marker's window. A frame is used only when
its own marker matched at the lock offset. The fields and pattern of a frame
whose marker was missed are ignored: no field change, no parity error and no
pattern errors come from it.

Field decoding
~~~~~~~~~~~~~~

A field is accepted when its parity is even and its complement copy equals
its inverse. A field that fails either check is a parity error and is not
accepted. The lane keeps its last accepted control and status fields, which
are both zero after reset and keep their values through a loss of lock.

Pattern errors
~~~~~~~~~~~~~~

Pattern words of used frames are checked while the lane is locked, after the
precoding is removed (``x(n) = (y(n) + y(n-1)) mod 4``) when the lane's own
accepted status field has ``precode_on`` set. The checker is
self-synchronizing: bit ``n`` of the pattern stream fails when
``r(n) ^ r(n-1) ^ r(n-2) ^ r(n-12) ^ r(n-13)`` is 1. The 13 bits before a word
come from the previous checked pattern word. For the first pattern word after
lock, and after a frame that was not used, they are not known, and that word
is not counted. The count is the number of failing bits, so an isolated bit
error counts up to five times. It saturates at 65,535.

Tap steps and history records
-----------------------------

A lane's tap step opens when the lane locks. It ends when the lane's own
accepted status field changes its ``coef_status`` from 0 to any other value
(the lane's transmitter reports a coefficient update), and the next step
opens at once. It also ends when the lane drops lock. At the end of each step
the lane writes one record into its history SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - Pattern errors counted in the step
   * - 23:16
     - The lane's status field bits 7:0 that ended the step (the last
       accepted status when the step ended by loss of lock)
   * - 31:24
     - The opposite lane's accepted control field bits 7:0 after the fields
       accepted in that cycle
   * - 32
     - 1 when the step ended by loss of lock
   * - 39:33
     - 0
   * - 63:40
     - Timestamp bits 23:0 of the lane word that ended the step

The history is a ring of 256 entries. Each lane keeps a write pointer (the
next entry to write) and a record count, which saturates at 256. Both are
cleared by the core reset, so after a reset entries at and above the count
are stale. The oldest valid entry is ``(pointer - count) mod 256``.

Pair checker
------------

Each lane pair has one checker for each direction. For requester lane ``R``
the request is bits 4:0 of ``R``'s accepted control field, active when bits
1:0 are not 0. The acknowledge is the opposite lane's accepted status field
with ``coef_status`` not 0. The checker gives these verdicts for lane ``R``:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Raised when
   * - early release
     - An active request returns to hold before it is acknowledged.
   * - no hold
     - After an acknowledge, the request changes to another active request
       without first returning to hold.
   * - timeout
     - An active request is not acknowledged within ``TIMEOUT`` ``clk_core``
       cycles of being accepted. Raised once per request. A request takes the
       ``TIMEOUT`` value of the cycle in which it starts, and a request that
       starts while ``TIMEOUT`` is 0 is not timed. A later write, also of 0,
       does not change the timeout of a waiting request.

A request that changes from one active value to another before it is
acknowledged is not judged in the base design. The B stepping flags it as a
premature request in the reserved field of ``STATUS``.

A new request starts when the request becomes active from hold. It is
acknowledged when the acknowledge rises (the opposite status changes from
``coef_status`` 0 to not 0) while it is active, so an acknowledge left over
from the previous request does not count. A change from one active value to
another, before or after the acknowledge, is taken as a new request with its
own acknowledge and timeout. When the request and the acknowledge are
accepted in the same cycle:

.. list-table::
   :header-rows: 1

   * - Request in that cycle
     - Outcome
   * - Starts from hold, or changes to another active value
     - The acknowledge counts for the new request. No timeout runs.
   * - Returns to hold before it was acknowledged
     - Early release. The acknowledge comes too late.
   * - Stays the same
     - Acknowledged.

The timeout verdict is raised exactly
``TIMEOUT`` cycles after the cycle in which the request was accepted, unless
it was acknowledged by then. Fields accepted in the expiry cycle apply first,
so an acknowledge, a release or a change in that cycle prevents the
verdict. The checker keeps its state
through a loss of lock, and only the core reset clears it. Fields are
compared in the cycle in which they are accepted, so the times of the two
directions follow each lane's own frame timing.

Events
------

Each partition lane gives at most one event per cycle, six cycles after its
lane word at the partition port. The top tags each event with its lane and
timestamp, and the event stream carries one 128-bit record per event:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - Accepted control field bits 7:0 after this word
   * - 15:8
     - Accepted status field bits 7:0 after this word
   * - 20:16
     - Lock offset (the candidate while not locked, and the last candidate
       or lock offset while there is none)
   * - 21
     - Locked after this word
   * - 22
     - Lock changed (acquired or dropped) at this word
   * - 23
     - A field changed at this word (control or status accepted with new
       bits 7:0)
   * - 24
     - Control field parity error
   * - 25
     - Status field parity error
   * - 26
     - Early release verdict
   * - 27
     - No hold verdict
   * - 28
     - Timeout verdict
   * - 29
     - A history record was written for this word
   * - 31:30
     - 0
   * - 35:32
     - Top lane number
   * - 36
     - Overflow: events of this lane were dropped before this one
   * - 63:37
     - 0
   * - 111:64
     - Timestamp of the lane word
   * - 127:112
     - 0

An event is raised for a lane when any of bits 22 to 29 is set. A timeout is
raised in the cycle in which it expires, whether or not the lane has a valid
word then, and that cycle's slot gives its timestamp.

The timestamp is a 48-bit count of ``clk_core`` cycles, 0 in the first cycle
after the internal core reset is released. A record's timestamp is the
count in the cycle in which the lane word (or, for a timeout, the empty slot)
was at the top's ``lane_`` ports. Differences of timestamps are therefore
exact lane-word times, and the history record's low timestamp bits use the
same count. Those 24 bits wrap every 2^24 cycles, 14.9 ms at 1.125 GHz, so
match a history record with the events of its step to place it in time.
The top sends each partition only bits 23:0 on ``ts_value``.

Ordering and loss
~~~~~~~~~~~~~~~~~

Events of one lane leave in the order in which they were raised. Events of
different lanes that are raised in the same cycle or close together may leave
in any order, so sort them by timestamp and lane when the order matters. The
merge takes one event a cycle from the lane queues in round-robin order: after
serving a lane it serves the first lane above it whose queue holds an event,
wrapping from the highest lane to lane 0, and the same lane again only when no
other queue holds one.

With the lane queues and the FIFO empty and ``evt_ready`` high, the record of
a lane word that is at the ``lane_`` ports in cycle ``n`` is at ``evt_data``
in cycle ``n + 16``. While the FIFO has room, the merge serves every lane
whose queue holds an event at least once in 16 cycles, so an event waits at
most 15 cycles at the head of its queue, and at most 63 cycles behind three
earlier events of its lane.

Each lane has a queue of four events. An event that finds its queue full is
dropped, counted in ``DROP_COUNT``, and sets the lane's bit in ``OVERFLOW``.
The next event of that lane that enters its queue carries bit 36 set, so a
run of drops is always flagged once. Events of lanes disabled in
``EVENT_ENABLE`` are discarded without being counted.

The capture FIFO holds 512 records. It drains one record per cycle while
``evt_ready`` is high and it holds records, whatever the pattern of
``evt_ready``. ``evt_valid`` and ``evt_data`` are held until the record is
taken. With ``evt_ready`` low the FIFO fills, then the lane
queues, and then events are dropped.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``,
and holds them until ``reg_ack`` is high. The block raises ``reg_ack`` when
the transfer is done, with ``reg_rdata`` valid for a read. The requester then
drops ``reg_req``, and the block drops ``reg_ack``. A new request may be
raised once ``reg_ack`` is low. ``reg_rdata`` is 0 for a write.

For a request raised outside a core reset and after the second ``clk_reg``
edge that follows the rise of ``rst_core_n`` (the third, if the pin rises
inside a synchronizer's setup window), ``reg_ack`` rises at most 5
``clk_reg`` cycles after ``reg_req`` rises, and falls 4 cycles after
``reg_req`` falls. A requester that drops ``reg_req`` at the first edge that
sees ``reg_ack`` therefore sees ``reg_ack`` fall at most 10 cycles after it
raised ``reg_req``. A request that a core reset meets, or that is raised at
one of those first edges after ``rst_core_n`` rises, is held and waits as
given for ``rst_core_n`` in *Clocks and resets*.

Writes to read-only registers and to unused addresses are acknowledged and
do nothing. Reads of unused addresses return 0. Bits that the tables do not
name read 0 and ignore writes.

Address map
~~~~~~~~~~~

``reg_addr[15:12]`` selects the target: 0 is the top, 1 to 4 are partitions
0 to 3 (their local address is ``reg_addr[11:0]``), and 5 to 15 are unused.

Top registers (``reg_addr[15:12]`` = 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C54_4131
     - Identifies the block
   * - 0x0001
     - ``TIME_LO``
     - RO
     - 0
     - Timestamp bits 31:0. A read also loads bits 47:32 into ``TIME_HI``.
   * - 0x0002
     - ``TIME_HI``
     - RO
     - 0
     - Bits 47:32 of the timestamp at the last read of ``TIME_LO``
   * - 0x0003
     - ``OVERFLOW``
     - W1C
     - 0
     - Bit ``L``: an event of top lane ``L`` was dropped
   * - 0x0004
     - ``DROP_COUNT``
     - RO
     - 0
     - Events dropped since reset, saturating at 0xFFFF_FFFF
   * - 0x0005
     - ``FIFO_LEVEL``
     - RO
     - 0
     - Records in the capture FIFO and output buffer, 0 to 514
   * - 0x0006
     - ``EVENT_ENABLE``
     - RW
     - 0xFFFF
     - Bit ``L`` enables events of top lane ``L``. It acts as an event
       enters its lane queue, and events already queued still leave.

Partition registers (local address):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``STATUS``
     - W1C
     - 0
     - Sticky, one bit per local lane in each field: 3:0 parity error,
       7:4 early release, 11:8 no hold, 15:12 timeout, 19:16 reserved
       (reads 0), 23:20 lock lost. 31:24 read 0.
   * - 0x001
     - ``TIMEOUT``
     - RW
     - 0
     - Bits 23:0: request timeout in ``clk_core`` cycles, 0 turns it off. A
       write applies to requests that start after it. A waiting request keeps
       the timeout it was loaded with, also after a write of 0.
   * - 0x010 + 0x10 ``l``
     - ``LANE_STATE``
     - RO
     - 0
     - Local lane ``l``: 4:0 lock offset (the candidate while not locked,
       and the last candidate or lock offset while there is none), 5 locked,
       15:8 accepted control bits 7:0, 23:16 accepted status bits 7:0
   * - 0x011 + 0x10 ``l``
     - ``WORD_COUNT``
     - RO
     - 0
     - Valid words of lane ``l`` since reset, wrapping at 2^32
   * - 0x012 + 0x10 ``l``
     - ``STEP_ERRORS``
     - RO
     - 0
     - Bits 15:0: pattern errors in lane ``l``'s open tap step, 0 while no
       step is open
   * - 0x013 + 0x10 ``l``
     - ``HIST_PTR``
     - RO
     - 0
     - Bits 7:0 write pointer, bits 16:8 record count (0 to 256)
   * - 0x800 + 0x200 ``l`` + 2 ``e``
     - ``HIST_LO``
     - RO
     - none
     - Bits 31:0 of entry ``e`` of lane ``l``. The read loads the whole
       record into the lane's holding register.
   * - 0x801 + 0x200 ``l`` + 2 ``e``
     - ``HIST_HI``
     - RO
     - none
     - Bits 63:32 of the holding register. The entry bits of this address
       are not used.

A ``STATUS`` or ``OVERFLOW`` bit that is set in the same cycle as a write of
one to it stays set. A history read that meets a record write of the same
lane waits one cycle, and a record write between the two reads of a record
does not change what the high-word read returns, so a record is never read
torn. Read a record low word first.

Resources that two requests can meet on
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - History SRAM
     - Record write and register read in one cycle
     - The write goes first, the read waits one cycle and returns the
       entry's content after the write.
   * - Holding register
     - High-word read after a record write to that entry
     - Returns the record that the low-word read loaded.
   * - ``STATUS`` or ``OVERFLOW`` bit
     - Verdict or drop, and write of one in one cycle
     - The bit stays set.
   * - Capture FIFO bank
     - Write and read of one bank in one cycle
     - The write goes first. The output buffer makes up the lost read, so
       the stream still drains one record a cycle.
   * - Lane queues
     - Events of several lanes in one cycle
     - Each lane's event enters its own queue. The merge takes them in
       round-robin order, and their order in the stream is free.
   * - Register port
     - A request in flight when a core reset begins, or raised during it
     - Not acknowledged during the reset. Served after the reset ends,
       against reset values.
   * - Register port
     - A register reset during a request
     - The request is abandoned and must be retried.
   * - Both resets
     - Released in any order or at once
     - Each domain starts from its reset state. A request raised after both
       are released is served normally.

Scan
----

``scan_en`` high shifts every scan chain by one flop per edge of its clock.
In the ``shift`` mode both clocks run at 100 MHz. Chains of the partitions
and chains 16 to 18 run on ``clk_core``, chain 19 on ``clk_reg``. The
functional outputs are not defined during shift. Apply both resets after a
scan operation before functional use.

Partition ports
---------------

The partition's ports carry the same words and events inside the top. They
are registered on both sides.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous core reset from the top's synchronizer, active low
   * - ``lane_valid``, ``lane_data``
     - in
     - 4, 256
     - Local lanes 0 to 3, as at the top
   * - ``ts_value``
     - in
     - 24
     - Timestamp of the lane word at the partition's ports in this cycle
   * - ``evt_valid``, ``evt_data``
     - out
     - 4, 128
     - Lane ``l``'s event is ``evt_data[32l+31 : 32l]`` (bits 31:0 of the
       record), six cycles after its lane word at the partition's ports
   * - ``rs_req``, ``rs_we``, ``rs_addr``, ``rs_wdata``
     - in
     - 1, 1, 12, 32
     - Register slice request: a one-cycle pulse with its address and data
   * - ``rs_ack``, ``rs_rdata``
     - out
     - 1, 32
     - One-cycle acknowledge with read data, 2 to 6 cycles after the request
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan

Four-lane derivative
--------------------

``lta_top_kr4`` is the analyzer for a four-lane link (200GBASE-KR4). It holds
two ``lta_quad`` partitions, ``u_quad0`` and ``u_quad1``, and watches eight
lane streams. Everything on this page holds for it with the eight lanes in
place of sixteen, except what the tables below give.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lane_valid``
     - in
     - 8
     - Bit ``L`` qualifies lane ``L``'s word, for top lanes 0 to 7
       (``L = 2n + d``, link lanes ``n`` = 0 to 3)
   * - ``lane_data``
     - in
     - 512
     - Lane ``L``'s word is ``lane_data[64*L+63 : 64*L]``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - Chains 0 to 7 belong to the partitions (chain ``4q+c`` is chain ``c``
       of ``u_quad<q>``), chains 8 to 10 are the top's ``clk_core`` chains
       and chain 11 is the top's ``clk_reg`` chain.

The clock, reset, event-stream and register ports are those of ``lta_top``.
Partition ``q`` takes top lanes ``4q`` to ``4q+3``, so ``u_quad0`` holds link
lanes 0 and 1 and ``u_quad1`` link lanes 2 and 3. Events carry top lane
numbers 0 to 7 in bits 35:32, and the latency from lane word to event, the
queues, the overflow rule and the capture FIFO are those of ``lta_top``. The
block takes a word on every lane in every cycle, eight lane words per cycle.
The merge takes one event per cycle from the lane queues in round-robin order
over the eight lanes, so an event waits at most 7 cycles at the head of its queue
and at most 31 cycles behind three earlier events of its lane, and the stream
drains one record per cycle while
``evt_ready`` is high. Events raised faster than that on average fill the
queues and are then dropped, as in ``lta_top``.

Register differences:

.. list-table::
   :header-rows: 1

   * - Address or field
     - ``lta_top``
     - ``lta_top_kr4``
   * - ``reg_addr[15:12]`` = 1, 2
     - Partitions 0 and 1
     - Partitions 0 and 1
   * - ``reg_addr[15:12]`` = 3, 4
     - Partitions 2 and 3
     - No partition. A request is served as one to an unused address: it is
       acknowledged after the same handshake, waits out a core reset as any
       request does, a read returns 0 and a write does nothing.
   * - ``OVERFLOW``
     - Bits 15:0, one per lane
     - Bits 7:0, one per lane. Bits 15:8 read 0.
   * - ``EVENT_ENABLE``
     - Bits 15:0, reset 0xFFFF
     - Bits 7:0, reset 0x00FF. Bits 15:8 read 0 and are not written.
   * - ``FIFO_LEVEL`` bits 18:16 (``PARTITIONS``)
     - Reserved, reads 0
     - Reads 2, the number of partitions. A value of 0 marks the eight-lane
       block, which predates the field, so software can tell the two apart.

Every other register, field and reset value is that of ``lta_top``.
