R1: sign-off of every level from a clean checkout
=================================================

R1 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``c5ab098``, with an empty build folder. It synthesized and laid out the partition and
the top, applied both late changes to the routed partition and proved them, wrote the
hand-off views, ran every target check of the project, and ran the sign-off command on
all six configurations. Every configuration passed, and the partition and top layouts
are bit-identical to those of the working tree at the same thread count.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - IR drop
     - Changed cells
   * - ``lta_quad``
     - SIGNOFF PASS
     - +69.9
     - +8.2
     - 0.40%
     - n/a
   * - ``lta_quad_eco1``
     - SIGNOFF PASS
     - +69.9
     - +8.2
     - 0.40%
     - 12
   * - ``lta_quad_eco2``
     - SIGNOFF PASS
     - +69.9
     - +8.1
     - 0.40%
     - 61
   * - ``lta_top``
     - SIGNOFF PASS
     - +22.9
     - +10.0
     - 1.67%
     - n/a
   * - ``lta_top_eco1``
     - SIGNOFF PASS
     - +22.9
     - +10.0
     - 1.67%
     - n/a
   * - ``lta_top_eco2``
     - SIGNOFF PASS
     - +22.9
     - +10.0
     - 1.67%
     - n/a

The target checks passed or stood open on their listed rows: the partition's
utilization (41.04%) and the lock path's slack at placement (52.5 ps) are open, while
the floorplan and scan targets, SLVT share, clock insertion and skew, flat timing in
both modes at SS and FF, the four-state reset check on RTL and on the final netlists,
and the scan flush of all 20 chains and of both revisions' partitions passed. Every
target check also failed on its bad input.

Notes from the reports that are not failures:

* The lock check had nothing to compare in the clean checkout. ``signoff lock`` in
  the working tree passes.
* The top's RTL proof rests two compare points (``u_merge.dropped_total_q[1]`` and
  ``[2]``) on 20,000 random cycles rather than a full proof.
* Two control mutants survive at the top (the register slice's address and the miss
  count); the specification's verification section gives why no port shows them.
* The DRC deck ran on 173 of the top's 864 windows, as sign-off samples them.
* The top's history bench run now idles 2^20 cycles, which takes about nine minutes
  a start on the top's final netlist in gate-level simulation (gatesim 820 s in all).
