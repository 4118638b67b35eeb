Integration notes
=================

``lta_top`` is delivered as one hard block, with the four ``lta_quad``
partitions placed inside it. It takes the 16 lane words from the SerDes
wrappers on its west edge and sends the event stream and the register port
out of its east edge, with the core clock entering at the south-west corner.
The die is 255.80 um by 298.62 um (run R6) and is set from the routed
partition's outline, so take the final size from the LEF. This page tells you
what you need to place and time the block in the chip. The behaviour at the
ports is given in the *Interface* page, and every figure here names the run
that gave it (see ``runs/``).

Views
-----

``make views`` builds the hand-off views from the routed databases into
``build/LEVEL/views/``, for ``lta_top`` and for ``lta_quad``. The late-change
revisions get the same set from ``make eco``: the revised partition's views in
``build/lta_quad_ecoN/views/`` and the revised block's GDS in
``build/lta_top_ecoN/views/``. Use the ``lta_top`` views to place the block;
the partition's views are what the top itself was built from.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``lta_top.gds``
     - The router's stream-out, merged in KLayout with the four partitions'
       GDS and the kit's cell layouts
   * - LEF
     - ``lta_top.lef``
     - Abstract written by the router from the final database: outline,
       signal pins on their edges, supply pins on M9, and obstructions on
       every layer that the block uses (M1 to M9)
   * - Liberty
     - ``lta_top_slow.lib``, ``_typical``, ``_fast``
     - Timing model written by the router's timer from the extracted
       parasitics, each corner in a session with only that corner loaded,
       so the fast view carries fast clock-to-output delays
   * - Netlist
     - ``lta_top.v``
     - Verilog after routing, with the scan chains stitched; the partitions
       are instances of ``lta_quad``, whose netlist is in its own views
   * - SPEF
     - ``lta_top_slow.spef``, ``_typical``, ``_fast``
     - Extracted by the router with the kit's RC rules, one file per corner
   * - SDC
     - ``lta_top.func.slow.sdc`` and so on, two modes by three corners
     - Written by the router's timer after the clock tree. Each file stands
       alone: it holds SDC commands only, and every port budget is given
       from the clock pin with that corner's clock arrival added

``make check-views`` reads each SDC file in a fresh OpenSTA session with
nothing but the views of its corner (netlist, SPEF, the kit's cell and SRAM
Liberty, and for the block the partition's Liberty), and compares the worst
setup and hold slack through every port with the figures that the router's
timer gives with the project's own constraints. They must agree within
0.5 ps. The router credits an output, whose budget counts from one of the
block's registers, with the clock path that this register shares with the
launching one, up to 35 ps at ``evt_data[108]`` at SS (run V1). A budget from
the clock pin can't carry that credit, so the comparison leaves it out, and at
the outputs the hand-off SDC is up to that much more pessimistic than the
router's own timing.

Estimates
~~~~~~~~~

The kit has no layout for the two SRAM macros (``fakeram_256x64`` in the
partitions and ``fakeram_256x128`` at the top), so the GDS refers to them by
their macro names and their layout must be merged at chip level. Their timing
views are typical only, and the same typical view is used at every corner.
These figures therefore rest on estimates:

* every timing path that starts or ends at an SRAM pin, at SS and FF, which
  the constraints derate by 10% instead of 5% to cover the missing corners;
* the SRAMs' share of the static drop, which takes each at a fixed power
  (see *Power* below);
* the clock latency of the SRAM clock pins, which the tree treats as one
  flop's load.

Pins
----

Every signal pin sits on the edge that the table gives. Pins on the west and
east edges are on M4 and M6, and pins on the south edge on M5. The ranges are
distances from the die's south edge in runs R4 and R6, with the middle channel
centred at y = 149.6 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Clock
     - Edge and range (um)
   * - ``clk_core``
     - in
     - clock
     - south edge, 2.0 from the south-west corner, M5
   * - ``rst_core_n``
     - in
     - its asynchronous reset
     - west edge, y = 2.9, M4
   * - ``lane_valid``, ``lane_data`` of lanes 8 and 9
     - in, 1 and 64 each
     - ``clk_core``
     - west, 2 to 19.9
   * - lanes 0 to 3
     - in
     - ``clk_core``
     - west, 19.9 to 127.6, beside ``u_quad0``
   * - lanes 10 to 13, ``scan_en``, ``scan_in``
     - in
     - ``clk_core`` and shift
     - west, 127.6 to 171.6, at the middle channel
   * - lanes 4 to 7
     - in
     - ``clk_core``
     - west, 171.6 to 278.9, beside ``u_quad1``
   * - lanes 14 and 15
     - in
     - ``clk_core``
     - west, 278.9 to 296.6
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``clk_reg``, ``rst_reg_n``
     - in and out, 1, 1, 16, 32, 1, 32
     - ``clk_reg``
     - east, 2 to 31.9
   * - ``evt_valid``, ``evt_data``, ``evt_ready``
     - out, out, in, 1, 128, 1
     - ``clk_core``
     - east, 124.6 to 174.6, at the middle channel
   * - ``scan_out``
     - out, 20
     - shift
     - east, 266.7 to 296.6

Every signal port is timed with a ``BUFx2`` driving it and a 10 fF load. The
budgets outside the block are 400 ps for the lane inputs, 445 ps for the event
stream (``evt_ready`` included) and 4 ns for the register port, as the
*Specification* page, section *Timing budget*, derives. ``evt_ready`` runs
into the capture FIFO's clock gate without a register, and this path is the
block's tightest (see *Known weaknesses*), so don't let its 445 ps grow.

Clock latency
-------------

The port budgets are counted from the mean clock arrival at the top's
registers, not from the clock pin. The hand-off SDC gives them from the clock
pin with that arrival added. The chip must clock its own registers on the
other side of the ``lane_`` and ``evt_`` ports with the same latency as that
mean arrival, at every corner, and do the same for the ``reg_`` ports on
``clk_reg``. Any difference between the two latencies adds to or takes from
the budget one for one, and it moves the hold margin the other way.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``, mean arrival at the top's registers, early / late
     - 489.8 / 570.2
     - 350.1 / 403.9
     - 270.4 / 308.7
   * - ``clk_reg``, mean arrival at the top's registers, early / late
     - 147.4 / 170.7
     - 102.5 / 118.8
     - 77.2 / 89.2

The figures are the arrivals of the register that each corner's hand-off SDC
counts from, read from the views of run R6: the early arrival sets the hold
budgets and the late one the setup budgets.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. Both clocks must run while their resets are
low, because all other flops are reset synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (14.2 ns)
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (40 ns)

The two resets may be released in any order or together. Raise no register
request until ``rst_reg_n`` has been high for 4 ``clk_reg`` cycles. Apply
both resets after every scan operation before functional use. What each reset
does alone is given in the *Interface* page, section *Clocks and resets*.

``rst_core_n`` also clears a synchronizer on the register side of the crossing
at once. A register transfer that a core reset meets before ``reg_ack``
completes after the reset, with its write applied or its read taken against the
reset values, so a driver that resets the core need not abandon a pending
transfer.

Scan
----

The block has 20 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` at the
ends of chain ``i``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 0 to 15
     - Chain ``4q+c`` is chain ``c`` of ``u_quad<q>``, 839 or 840 flops
     - ``clk_core``
   * - 16 to 18
     - The top's core flops, 3,024 to 3,030 each
     - ``clk_core``
   * - 19
     - The top's register-port flops, 87
     - ``clk_reg``

Every chain is built of ASAP7 ``SDFH`` flops, whose only output is inverted.
A chain of ``n`` flops therefore returns its input inverted ``n`` times, so a
chain with an odd number of flops inverts the shifted pattern. The order of
every chain, from ``scan_in`` to ``scan_out``, is written beside the netlist.
Hold ``scan_en`` low in functional mode. With ``scan_en`` high each chain
shifts one flop per edge of its clock, and in the ``shift`` mode both clocks
run at up to 100 MHz. Clock gates are open while ``scan_en`` is high. The
functional outputs are not defined during shift. Every chain flushes in the
shift simulation of the final netlists (``make check-scan``, run R6), and so
do those of the three revisions. The spare flops are chain members like any
other (24 in each partition's chains and 24 in the top's core chains).

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, as a mesh of 2 um straps
every 10 um for each rail over M8 straps of the same pitch, to be fed at bump
sites on a 50 um grid for each rail. There are 30 sites a rail: VDD at
x = 28.5 + 50 i and y = 12 + 50 j, VSS at x = 33.5 + 50 i and y = 37 + 50 j,
for i = 0 to 4 and j = 0 to 5. Each site lies on an M9 strap of its rail and
is taken as a 16 um pad that joins its strap along its length. The
partitions' grids (M1 and M2 rails, M5 and M6 straps) join the top's M7
straps through the partitions' M6 supply pins.

The static drop limit of 3% per rail is shared between the levels, 1% in the
partitions and 2% at the top, so the chip must hold the nominal supply at
the bump sites. A bump plan with other sites, or smaller pads, needs the drop
analysis again.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Static drop, run R6
   * - ``lta_quad``
     - 1% per rail
     - 0.44%
   * - ``lta_top``
     - 2% per rail
     - 1.59%

The drop analysis takes each SRAM at a fixed power.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power each
     - Count
     - Total
   * - ``fakeram_256x64``
     - 3 mW
     - 16
     - 48 mW
   * - ``fakeram_256x128``
     - 5 mW
     - 2
     - 10 mW

Spare cells and metal-only revisions
------------------------------------

Both levels carry spare cells, so that a small functional change can be made
in a metal-only revision with the base layers unchanged. Each level has eight
sets of 24 cells (specification, *Spare cells*):

.. list-table::
   :header-rows: 1

   * - Level
     - Sets and where they lie
   * - ``lta_quad``
     - ``lane0`` to ``lane3``, among each lane's lock, field decoder and
       pair-checker logic, and ``slice0`` to ``slice3`` beside the register
       slice at the east strip
   * - ``lta_top``
     - ``decode0`` to ``decode2`` beside the register decode and ``merge0`` to
       ``merge4`` beside the event merge, all in the spine

A set holds three ``SDFHx1`` scan flops, two each of ``NAND2x1``, ``NOR2x1``,
``OR2x2``, ``INVx1`` and ``HB1xp67``, three each of ``AND2x2`` and
``AO21x1``, one each of ``AOI21x1``, ``OAI21x1``, ``XOR2x2`` and ``BUFx2``,
and a ``TIELOx1`` that ties every input. Instances are named
``spare_SET_KIND_N``. The flops sit on free-running leaves of the clock tree
and in the scan chains, so their clock, scan input and scan output stay as
they are in a change. Every other pin of a spare is tied low or open.

A metal-only change rewires spare inputs and outputs to nets of the base and
routes only the changed nets. The lock-acquired revision (C stepping) shows
how: it rewires 50 spares at the register slice and changes M1 to M4 and the
vias V1 to V3, with every cell in its place and M5, M6, V4 and V5 as in the
base (``make eco3``, sign-off configurations ``lta_quad_eco3`` and
``lta_top_eco3``). The top is the same block in every revision. Only the
partition's GDS and views change, so for a revision you replace the
``lta_quad`` views and the merged GDS from ``build/lta_top_ecoN/views/``.

The revision adds the lock-acquired bits to each partition's ``STATUS``
register (bits 27:24, one per local lane). A bit is set when its lane gains
lock, stays set until software writes a one to it, and reads 0 after reset. A
write of one in the cycle of a new lock leaves the bit set. The bits are
write-one-to-clear, so software that reads ``STATUS`` and writes back what it
read keeps a lock gained between the read and the write when the lane's bit
read 0, and clears it with the bit when the bit read 1. The top passes
write-data and read-data bits 27:24 to and from each partition unchanged, so
the revision needs no change at the top's layout. Its timing adds one
exception, given in the weaknesses below.

The 1.25 GHz grade
------------------

The faster grade is the same block, closed with an 800 ps core clock
(``lta_top_g1250``, with ``lta_quad_g1250`` inside). Its outline, pins, pin
layers, supply pins, bump plan, scan ports and reset behaviour are those
above, so it drops into the same place in the chip. ``make grade`` builds its
hand-off views into ``build/lta_quad_g1250/views/`` and
``build/lta_top_g1250/views/``, with the same files and names as above.

The chip's side of each port gets less time. The budgets count from the mean
clock arrival at the top's registers, as above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block, 1.125 GHz
     - Budget outside the block, 1.25 GHz
   * - ``lane_valid``, ``lane_data`` (in)
     - 400 ps
     - 360 ps
   * - ``evt_valid``, ``evt_data`` (out), ``evt_ready`` (in)
     - 445 ps
     - 400 ps
   * - ``reg_*`` (in and out), on ``clk_reg``
     - 4 ns
     - 4 ns

In this grade ``evt_ready`` reaches only flops inside the block, and
``evt_data`` leaves through a 2:1 multiplexer after its two output registers.
The stream's behaviour at the ports is the same.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``, mean arrival at the top's registers, early / late
     - 514.3 / 594.5
     - 362.9 / 415.8
     - 275.6 / 315.0
   * - ``clk_reg``, mean arrival at the top's registers, early / late
     - 172.1 / 197.1
     - 121.9 / 140.1
     - 93.6 / 107.3

These arrivals are read from the grade's hand-off SDC of each corner (run
R10). The grade needs no timing exception of its own: the register crossing
and reset bounds are those above at one 800 ps period. The write-data bits
31:24 into each partition are timed at one cycle, so a later metal-only change
that reads them needs no exception either.

The grade draws more power, from sign-off's figure on the bench's sustained
workload at each grade's own clock (SRAMs included, an estimate):

.. list-table::
   :header-rows: 1

   * - Level
     - 1.125 GHz (run R7)
     - 1.25 GHz (run R10)
   * - ``lta_quad``, each
     - 29.77 mW
     - 31.54 mW
   * - ``lta_top`` with its four partitions
     - 150.99 mW
     - 160.64 mW
   * - Static IR drop, ``lta_quad`` and ``lta_top``
     - 0.44% and 1.59%
     - 0.46% and 1.68%

The power-recovered build
-------------------------

The power-recovered build is the 1.125 GHz grade with a clock gate in front of
each SRAM's clock (``lta_top_lp``, with ``lta_quad_lp`` inside). Its function
at the ports, outline, pins, pin layers, supply pins, bump plan, scan ports,
port budgets and reset behaviour are the 1.125 GHz grade's, cycle for cycle.
``make lp`` builds its hand-off views into ``build/lta_quad_lp/views/`` and
``build/lta_top_lp/views/``, with the same files and names as above.

The one change at the boundary is the clock latency. The top's registers see
the clock about 33 ps later at SS than in release 1.1, so the chip's registers
on the other side of the ``lane_`` and ``evt_`` ports must be clocked that much
later too, or the difference comes off the budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``, mean arrival at the top's registers, early / late
     - 524.8 / 603.1
     - 370.1 / 425.1
     - 282.2 / 322.8
   * - ``clk_reg``, mean arrival at the top's registers, early / late
     - 162.5 / 188.4
     - 115.2 / 133.1
     - 87.7 / 101.1

These arrivals are read from the build's hand-off SDC of each corner (run R11).

The SRAMs lose their contents in scan shift, as before. Power from sign-off on
the bench's workload, with the SRAMs' fixed allowance included, is an estimate
that rests on the SRAM model's clock-pin energy, which the gates hold back:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.125 GHz grade (run R7)
     - Power-recovered (run R11)
   * - ``lta_quad``, each
     - 29.77 mW
     - 17.67 mW
   * - ``lta_top`` with its four partitions
     - 150.99 mW
     - 97.61 mW
   * - Of which the SRAMs' fixed allowance
     - 58.00 mW
     - 58.00 mW
   * - Static IR drop, ``lta_quad`` and ``lta_top``
     - 0.44% and 1.59%
     - 0.23% and 0.96%

The four-lane derivative
------------------------

``lta_top_kr4`` is a second block beside the eight-lane one, for a four-lane
link: two placements of the base partition, ``u_quad0`` and ``u_quad1``, in one
column on the west, with a 46 um spine on their east (specification,
*Four-lane derivative*). Its function at the ports is ``lta_top``'s for eight
lane streams, with the register differences on the *Interface* page: windows 3
and 4 of ``reg_addr[15:12]`` hold no partition, ``OVERFLOW`` and
``EVENT_ENABLE`` have eight bits (``EVENT_ENABLE`` resets to 0x00FF), and
``FIFO_LEVEL`` bits 18:16 read 2, where the eight-lane block reads 0.

``make views-lta_top_kr4`` builds its hand-off views into
``build/lta_top_kr4/views/`` with the files of the list above, named
``lta_top_kr4``: GDS, LEF, netlist, and the Liberty, SPEF and SDC of each
corner. The GDS holds both partitions' layout. Every view carries the module
name ``lta_top_kr4``, so a chip can hold both blocks.

.. list-table::
   :header-rows: 1

   * - Item
     - ``lta_top``
     - ``lta_top_kr4``
   * - Die
     - 255.80 um by 298.62 um, 76,386 um2
     - 157.52 um by 299.16 um, 47,123 um2
   * - ``lane_valid``, ``lane_data``
     - 16, 1,024 bits on the west edge
     - 8, 512 bits on the west edge, each partition's lanes beside it
   * - ``scan_in``, ``scan_out``
     - 20 each
     - 12 each; inputs on the west edge at the middle channel, outputs on the
       east edge above the north SRAM
   * - ``evt_*``
     - east edge, middle channel
     - east edge, between the two SRAMs
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - east edge, south channel
     - east edge, below the south SRAM
   * - ``clk_core``, ``rst_core_n``
     - south-west corner
     - south-west corner, as ``lta_top``
   * - Supply, bump plan
     - M9 mesh, five bump columns a rail
     - M9 mesh, three bump columns a rail (x = 28.5, 78.5 and 128.5 um for
       VDD, 5 um east for VSS), the same rows

The port budgets are ``lta_top``'s and count from the mean clock arrival at
the top's registers, as above. That arrival is about 80 ps earlier than in
``lta_top`` at SS, because the derivative's spine is shorter and its trunk
leads straight to it, so the chip's registers on the other side of the
``lane_`` and ``evt_`` ports must be clocked that much earlier than for
``lta_top``, or the difference comes off the budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``, mean arrival at the top's registers, early / late
     - 417.0 / 489.4
     - 296.0 / 344.4
     - 225.5 / 263.4
   * - ``clk_reg``, mean arrival at the top's registers, early / late
     - 89.9 / 107.1
     - 62.0 / 73.1
     - 46.3 / 54.2

These arrivals are read from the derivative's hand-off SDC of each corner
(run K3). Its functional SDC also bounds the 16 write-data nets into the
partitions' unread ``rs_wdata[31:24]`` pins to 430 ps from their register's
clock pin. A timer may call those pins no valid endpoint, since the partition's
Liberty gives them no check, and still times the paths, as the project's
views check confirms.

Power from sign-off on the bench's workload, an estimate that rests on the SRAM
models (run R12):

.. list-table::
   :header-rows: 1

   * - Share
     - ``lta_top`` (R7)
     - ``lta_top_kr4`` (R12)
   * - Partitions, each at 29.77 mW
     - 119.06 mW
     - 59.53 mW
   * - Top's SRAMs, fixed allowance and Liberty power
     - 10.00 and 6.35 mW
     - 10.00 and 6.34 mW
   * - Top's logic and clock tree
     - 15.58 mW
     - 6.82 mW
   * - Total
     - 150.99 mW
     - 82.69 mW
   * - Static IR drop at the top
     - 1.59%
     - 1.55%

The late-change revisions (B and C steppings) are partition patches. None of
them has been built or signed off in the derivative, and the C stepping's
two-cycle exception on ``rs_wdata[27:24]`` would have to be carried into the
derivative's constraints in place of the 430 ps bound on those bits.

Known weaknesses
----------------

These pass every check but have little in hand, and a change near them must
be judged at the layout, not only at the timing reports.

* ``evt_ready`` runs into the capture FIFO's head clock gate without a
  register, and that gate's clock arrives about 190 ps before the mean
  arrival that the 445 ps budget counts from. The gate is the SLVT flavour
  for its shorter enable setup. The block keeps +35.8 ps of setup in sign-off
  and +9.1 ps at SS across the flat hierarchy, where the worst path is now
  the FIFO head's output ``evt_data[15]`` (run R6). Don't lengthen the
  routes to ``evt_ready`` or from ``evt_data`` outside the block beyond
  their budget.
* The top's middle channel is crowded. Its global route uses part of the
  routing reserve there, though it routes with no violation, so a change to
  the block's east ports must be checked at the block's detailed routing.
* In the lock-acquired revision (C stepping) the write-data bits 27:24 take
  about 960 ps from the register decode to each partition's pin at SS,
  because the base, which reads them nowhere, never timed them. The
  revision's top is signed off with a two-cycle setup on these paths alone
  (``constraints/lta_top_eco3.func.sdc``), which ``make prove-multicycle``
  proves. Chip-level timing of the C stepping must carry the same exception;
  a flat run without it fails these four nets.
* In the 1.25 GHz grade the tightest path is ``evt_data`` from the output
  stage's read pointer, and the latest clock sinks are the merge queues of
  the east column's lanes, which hold their place in the spine only under the
  grade's density caps (run P8). A change near the east channels must be
  judged at the block's clock check.
* ``ts_value`` carries 24 bits, so the history records' timestamps wrap every
  14.9 ms; the events carry the whole 48-bit count.
* The hand-off SDC is up to 35 ps more pessimistic than the block's own
  timing at the outputs (see *Views*).
* Timing through the SRAMs rests on their typical views (see *Estimates*).
