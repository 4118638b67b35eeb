E1 and E2: the late changes
===========================

Both changes start from the routed base partition of run Q3 and are applied to it on
their own. The clock tree, the outline, the pins and the placement of every base cell
are frozen, and the top is not rebuilt.

E1, lock rule (three markers to lock, four misses to drop)
   The thresholds sit in ``lta_lock_rule``, a kept hierarchy of four cells in each
   lane, since the base RTL was restructured for it before freeze. The script removes
   the 15 cells of the four instances (one inverter that layout repair had shared with
   other logic stays) and places the 12 cells of the new rule in their place.

E2, premature request
   A 61-cell module, synthesized from the changed RTL's new logic, is spliced into the
   database. It flags a request that changes from one active value to another before
   it is acknowledged, keeps four sticky bits (one per lane) in ``STATUS`` bits 19:16,
   write-one-to-clear, and ORs them into the register slice's read data. The four new
   flops hang on the nearest free-running clock leaves and join scan chains 1 and 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - E2
   * - Cells added / removed / moved
     - 12 / 15 / 0
     - 61 / 0 / 0
   * - Equivalence to the changed RTL
     - proved
     - proved
   * - Changed bench (all runs, lane bench at 8, 16, 32)
     - passes, with the lane bench at 3 markers and 4 misses
     - passes, with a new ``premature`` run
   * - Setup and hold at partition sign-off (ps)
     - +69.9 and +8.2
     - +69.9 and +8.1

The first sign-off runs of both revisions passed every check except ``record``, which
needs their figures in ``runs/signoff.csv``. The runs with ``--record`` gave SIGNOFF
PASS for both (excerpts in ``runs/reports``). The top of each revision uses the unchanged
top layout with the revised partition's views and GDS, so it carries the base top's
open items.
