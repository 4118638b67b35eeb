Q2: partition closure
=====================

Changes from Q1:

* Extraction feeds the timer after routing, and a hold repair on extracted wires at both
  corners follows routing, with incremental routing of the changed nets.
* The SRAM clock pins hang on leaf nets of the tree.
* The GDS merge keeps the SRAMs as empty cells. Their abstract's M4 pins sit 24 nm from
  its own M4 supply rails, which the DRC deck flagged once the abstract's metal was
  streamed.
* The lock thresholds moved into ``lta_lock_rule``, a kept hierarchy, so that the late
  lock-rule change touches four cells per lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Q1
     - Q2
   * - Placed setup WNS (ps)
     - +77.9
     - +43.6
   * - Lock path slack at placement (ps)
     - +140.0
     - +52.5
   * - Final setup WNS, SS (ps, flow)
     - +95.9
     - +29.8
   * - Final hold WNS, FF (ps, flow)
     - -13.0
     - +16.7
   * - Sign-off setup and hold (ps)
     - not run
     - +53.8 and +15.0
   * - Partition skew, SS (ps)
     - 81.4
     - 59.4
   * - Utilization after routing
     - 40.9%
     - 41.1%

The whole sign-off of this layout in Q3 read +36.6 ps of setup and +16.2 ps of hold,
against the +53.8 ps and +15.0 ps above. The reports behind both were not kept, so the
cause of the difference is not known.

Sign-off's DRC and LVS pass on Q2 (0 markers beyond the 11 rules that stock blocks also
break, 0 opens or shorts). The lock path keeps 52.5 ps at placement, less than the 10%
of the period (88.9 ps) that the plan asks for. Its worst path runs from the lock
offset through the 32-way selection of the match vector into the miss counter. A
one-hot lock offset would shorten it, but changes the lock registers after the late
changes were prepared, so it is listed as open.
