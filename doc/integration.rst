Integration notes
=================

``lta_top`` is delivered as one hard block, with the four ``lta_quad``
partitions placed inside it. It takes the 16 lane words from the SerDes
wrappers on its west edge and sends the event stream and the register port
out of its east edge, with the core clock entering at the south-west corner.
The die is 261.954 um by 316.98 um (run R2) and is set from the routed
partition, so take the final size from the LEF. This page tells you what you
need to place the block in the chip. The behaviour at the ports is given in
the *Interface* page.

Views
-----

``make views`` builds the hand-off views from the routed databases, into
``build/lta_top/views/`` for the block and ``build/lta_quad/views/`` for the partition.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``lta_top`` with the four partitions merged in (``lta_top.gds``)
   * - LEF
     - Outline, signal pins on their edges, supply pins on M9, and routing
       obstructions on M1 to M9
   * - Liberty
     - Timing of ``lta_top`` at the slow corner (SS, 0.63 V, 100 C), the
       typical corner and the fast corner (FF, 0.77 V, 0 C), one file each.
       Each is written in a session with only its own corner loaded, because
       with several corners loaded the fast view gets the slow clock-to-output
       and hides hold misses above the block.
   * - Netlist
     - Verilog of ``lta_top`` and ``lta_quad`` after routing, with the scan
       chains stitched
   * - SPEF
     - Extracted parasitics of ``lta_top`` and of ``lta_quad``
   * - SDC
     - Constraints of ``lta_top`` for the ``func`` and ``shift`` modes at each corner,
       one file each (``lta_top.func.slow.sdc`` and so on), written by the router's
       timer after the clock tree. Each file stands alone: it holds SDC commands
       only, and every port budget is given from the clock pin.

The kit has no layout for the two SRAM macros (``fakeram_256x64`` in the
partitions and ``fakeram_256x128`` at the top). The GDS refers to them by
their macro names, and their layout must be merged at chip level. Their
timing views are typical only, so timing through them is an estimate.

``make check-views`` reads each SDC file in a fresh OpenSTA session with nothing
but the views of its corner (netlist, SPEF, the kit's cell and SRAM Liberty, and
for the block the partition's Liberty), and compares the worst setup and hold
slack through every port with the figures that the router's timer gives with the
project's own constraints. They must agree within 0.5 ps. The router credits an
output, whose budget counts from one of the block's registers, with the clock path
that this register shares with the launching one, up to 35 ps at ``evt_data[108]``
at SS (run V1). A budget from the clock pin can't carry that credit, so the
comparison leaves it out, and at the outputs the hand-off SDC is up to that much
more pessimistic than the router's own timing.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Width
     - Clock
     - Edge
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     - clock, and its asynchronous reset
     - south-west corner
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1 each
     - clock, and its asynchronous reset
     - east
   * - ``lane_valid``, ``lane_data``
     - in
     - 16, 1024
     - ``clk_core``
     - west
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 128
     - ``clk_core``
     - east
   * - ``evt_ready``
     - in
     - 1
     - ``clk_core``
     - east
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``clk_reg``
     - east
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - east
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 20
     - both
     - west
   * - ``scan_out``
     - out
     - 20
     - both
     - east

Every signal port is timed with a ``BUFx2`` driving it and a 10 fF load. The
budgets outside the block are 400 ps for the lane inputs, 445 ps for the event
stream (``evt_ready`` included) and 4 ns for the register port, as the
*Specification* page, section *Timing budget*, derives.

Clock latency
-------------

The port budgets are counted from the mean clock arrival at the top's
registers, not from the clock pin. Sign-off of run R2 reads that arrival as
554 ps at SS, 393 ps at TT and 301 ps at FF for ``clk_core``, and as 180 ps,
126 ps and 96 ps for ``clk_reg``. The chip must therefore clock its
own registers on the other side of the ``lane_`` and ``evt_`` ports with the
same latency as that mean arrival, at every corner, and do the same for the
``reg_`` ports on ``clk_reg``. Any difference between the two latencies adds
to or takes from the budget one for one, and it moves the hold margin the
other way. The sign-off report of ``lta_top`` gives the measured latency of
each clock at each corner. The hand-off SDC of each corner has the router's
reading of that arrival added to every budget (run V1), so its delays count
from the clock pin.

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
     - Chain ``4q+c`` is chain ``c`` of ``u_quad<q>``
     - ``clk_core``
   * - 16 to 18
     - The top's core flops
     - ``clk_core``
   * - 19
     - The top's register-port flops
     - ``clk_reg``

Every chain is built of ASAP7 ``SDFH`` flops, whose only output is inverted.
A chain of ``n`` flops therefore returns its input inverted ``n`` times, so a
chain with an odd number of flops inverts the shifted pattern. The order of
every chain, from ``scan_in`` to ``scan_out``, is written beside the netlist.
Hold ``scan_en`` low in functional mode. With ``scan_en`` high each chain
shifts one flop per edge of its clock, and in the ``shift`` mode both clocks
run at up to 100 MHz. Clock gates are open while ``scan_en`` is high. The
functional outputs are not defined during shift.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, as a mesh of 2 um straps
every 10 um for each rail, to be fed at bump sites on a 50 um grid for each
rail: 30 sites a rail on the 262 um by 317 um die. The sites, given in the
specification's power section, lie on M9 straps of their rail, and each is
taken as a 16 um pad that joins its strap along its length. The static drop
limit of 3% per rail is used up inside the block, 1% in the partitions and 2%
at the top, so the chip must hold the nominal supply at the bump sites. A bump
plan with other sites, or smaller pads, needs the drop analysis again.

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
