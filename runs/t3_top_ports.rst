T3: top port registers and scan-enable slew
===========================================

Two sign-off timing items failed on T2: port skew (the capture FIFO's head registers,
behind a clock gate, arrived 70 ps after the mean) and slew on the scan-enable tree.

The scan-enable tree was shrunk because ``scan_en`` is held at 0 by case analysis in
the layout's constraints. The repair then took the tree for a constant net and passed
over it, while setup sizing turned its buffers into the smallest cells. The slew repair
after routing now runs with the case value lifted.

Two ways were tried for the port registers. Taking the FIFO's head registers off their
clock gate (an enable on the free-running clock) fixed the skew, but placement pulled
the 83 registers, their muxes and the ``evt_ready`` select tree into the mouth of the
east middle channel, and detailed routing ended with about 7,600 violations there. That
RTL change was dropped. The kept fix is in the flow: after routing, a port register
that arrives more than 20 ps after the mean on extracted wires is hung one tree buffer
higher, or its clock gate is.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing)
     - T2
     - Head registers ungated
     - T3
   * - Port skew
     - 70.3 ps, 86 registers over
     - 24.2 ps, passes
     - see the sign-off record
   * - Signal slew
     - 53 pins over 0.32 ns
     - passes
     - see the sign-off record
   * - Router violations
     - 0
     - about 7,600
     - 0
   * - Setup and hold (ps)
     - +11.5 and +4.2
     - +55.1 and -6.8
     - see the sign-off record

T3 also carries the partition's SRAM clock-leaf fix (Q3) and a routed hold margin of
8 ps instead of 3, since the ungated trial missed hold by 6.8 ps on nine lane inputs.
