Q1: first partition layout
==========================

The first run took ``lta_quad`` from the scan netlist to GDS on the designed floorplan:
a 94.122 um by 140.94 um outline (1.497:1), the four history SRAMs in back-to-back
pairs against the north and south edges from x = 50.6 um, western R0 and eastern MY,
9 um aisles before each pin edge, lanes on the west edge and events and the register
slice on the east.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Global placement
     - +57.8
     -
   * - Placed and repaired
     - +77.9
     -
   * - Clock tree
     - +56.5
     - +15.1
   * - Routed
     - +53.6
     - +15.0
   * - Final, extracted
     - +95.9
     - -13.0 at FF

Three faults showed up and were fixed in Q2:

* The timer after routing did not see the extracted parasitics, because extraction ran
  without its timing option. The final slack was read from estimates.
* Hold was repaired at the slow corner only, and failed by 13 ps at FF.
* Partition skew was 81.4 ps against 80, because the SRAM clock pins were driven one
  level above the leaf buffers.

The routed partition read 40.9% utilization against the 46% target. The outline is at
its least width: the 40.5 um band kept free of macros on the west plus 51.44 um of
SRAM pairs and aisles, and the height follows from the 1.5:1 aspect. At half the
planned cell count the target can't be reached without a narrower west band or more
logic, so it stays open (``signoff/pending``).
