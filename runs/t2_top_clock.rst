T2: top clock and hold
======================

Changes from T1: partition origins on the 0.432 um track grid, east-edge ports spread
over the three channels, channels widened to 11.88 um, and hold repaired only on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - Hold buffers
     - about 14,000
     - about 8,000
   * - Setup and hold, sign-off timing (ps)
     - not run
     - +11 to +22 and +4
   * - Skew across the hierarchy, SS (ps)
     - 126.6
     - 90
   * - Insertion delay from the top clock pin, SS (ps)
     - 574.6
     - 549

Sign-off's timing checks still failed on two items:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 60 pins over; worst load_slew9291/A 0.3673 ns (at most 0.32)
   FAIL  clocks       port registers: the FIFO head registers behind their clock gate arrive
                      +70 ps from the mean (86 registers over)

The slew misses are on the scan-enable tree's branches. The port-skew miss comes from
the capture FIFO's head registers, which drive ``evt_data`` and sit behind a clock gate
whose enable also takes ``evt_ready``. Both are addressed in T3.
