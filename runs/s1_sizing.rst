S1: sizing the partition
========================

The partition was synthesized at each accepted value of ``OFFSETS_PER_CYCLE``, at the
slow corner with the RVT, LVT and SLVT libraries and the four history SRAMs.

.. list-table::
   :header-rows: 1

   * - Offsets per cycle
     - Cells
     - Registers
     - Area with SRAMs (um2)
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

The parameter moves size by only 285 cells, because the marker search finds runs of
sixteen equal symbols by doubling, and the runs are shared by all offsets. Every value
is about half the planned 26,000 cells, so the parameter stays at 32, the value nearest
the plan, and the planned size in the specification was corrected. Nothing was added
to make up the difference. The top's own logic synthesized to 14,435 cells (9,116
registers) against 14,000 planned.

After the lock thresholds moved into their own module (see Q2), the partition
synthesizes to 12,555 cells with 3,333 registers. Scan, taps, the clock tree and hold
repair bring the routed partition to about 15,800 standard cells.
