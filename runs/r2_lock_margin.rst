R2: the lock path's margin taken into the flow, and sign-off of every level
===========================================================================

R2 takes the changes that trial Q4 found into the flow: the partition repairs setup to
a 95 ps margin at placement, and the top caps its placement density in three soft
regions at the east column's middle channel and repairs once more on extracted routes
after its hold repair. R2 is ``make -j3 THREADS=4 eco signoff-checks`` and then
``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a fresh clone of commit
``fd55b3c``, with an empty build folder. Every configuration passes sign-off, and the
lock path's open item is closed.

Two attempts failed before that commit
--------------------------------------

The first attempt, on commit ``36e8799``, laid out a top different from the trial's.
Under ``make -j3`` the top was synthesized while the partition was still being laid
out, and the Makefile took the partition's slow view only if its file already existed,
so the top was synthesized with the partition as a black box. The view is now a
prerequisite of the top's synthesis, and CI, which synthesizes the top before the
partition is laid out, asks for the black box by name (``QUAD_BLACKBOX=1``).

The second attempt, on commit ``5bcaca3``, reproduced the trial's top bit for bit, with
no routing violation and the flow's final setup at +14.2 ps. It failed the project's
clock check, which Q4 had not run:

.. code-block:: text

    lta_top    9181 sinks, latency 540.3 to 602.3 ps, skew 62.0 ps ok
    insertion delay 602.3 ps (at most 595) at u_merge.g_queue[11].u_queue.g_entry[1].entry[6]$_DFF_P_/CLK FAIL

The latest sinks were the merge queues' entry registers. Each of the 64 entry clock
gates drives 79 flops, and with the density caps those flops spread further over the
spine. The branch behind such a gate had four buffer stages, of which the three
``BUFx4`` stages took 48 to 66 ps each. The whole top tree came out about 20 ps later
than in R1, where the same registers were already the latest sinks (584.4 ps).

Three changes were tried side by side on that layout, each from the clock tree onward.

.. list-table::
   :header-rows: 1

   * - Change at the top's clock tree
     - Insertion at SS (ps)
     - Skew across the hierarchy, SS (ps)
     - Flow's final setup (ps)
   * - None (second attempt)
     - 602.3
     - 75.3
     - +14.2
   * - ``BUFx4`` left out of the tree's buffers
     - 567.8
     - 63.9
     - +14.4
   * - Late clock gates moved up at 10 ps of lateness, not 25
     - 677.8
     - 153.0
     - +12.1
   * - Sink clusters of 20 um, not 12
     - 607.6
     - 119.2
     - -183.8

Leaving ``BUFx4`` out was taken (commit ``fd55b3c``). Its top routes with no violation,
and no port register had to be hung higher on the clock tree after routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Lock path slack at the partition's placement (ps, ``check-margins``)
     - +52.5
     - +206.3
   * - Aligner slack at the partition's placement (ps)
     - +172.8
     - +256.2
   * - ``lta_quad`` setup and hold (ps, sign-off)
     - +69.9, +8.2
     - +103.9, +12.1
   * - ``lta_quad_eco1`` setup and hold (ps, sign-off)
     - +69.9, +8.2
     - +105.4, +11.5
   * - ``lta_quad_eco2`` setup and hold (ps, sign-off)
     - +69.9, +8.1
     - +103.6, +12.0
   * - ``lta_top`` setup and hold (ps, sign-off)
     - +22.9, +10.0
     - +24.7, +9.7
   * - Late changes, cells added or moved
     - 12 and 61
     - 12 and 61
   * - Static IR drop, partition and top (worse rail)
     - 0.40%, 1.67%
     - 0.40%, 1.67%
   * - Flat timing, func, SS setup and FF hold (ps)
     - +18.1, +8.4
     - +15.2, +10.0
   * - Insertion delay at SS (ps)
     - 584.4
     - 567.8
   * - Skew across the hierarchy at SS, and within a partition (ps)
     - 93.5, 40.8
     - 63.9, 37.2
   * - SLVT share, partition, top and in all
     - 1.2%, 8.3%, 4.1%
     - 2.2%, 7.6%, 4.5%
   * - Partition utilization, routed
     - 41.04%
     - 40.92%
   * - Top's own cell area (um2, sign-off)
     - 6,137
     - 6,314

Every target check passed except the partition's utilization, which stays open. All
20 scan chains and both revisions' partition chains flush, the four-state reset check
passes on RTL and on the final netlists, and every check failed on its bad input.

``.ci/run`` with an empty HOME then passed on a fresh clone of commit ``4ea16ee`` in
18 minutes, with the top synthesized on a black box as before.

Notes from the reports that are not failures:

* The lock check had nothing to compare in the clean checkout. ``signoff lock`` in
  the working tree passes.
* The top's RTL proof still rests two compare points (``u_merge.dropped_total_q[1]``
  and ``[2]``) on 20,000 random cycles rather than a full proof.
* The surviving mutants are those of R1, listed in the specification's verification
  section.
* The partition's fast timing view has the fast corner's clock-to-output (188 ps on
  ``rs_ack`` at the smallest load, against 369 ps in the slow view), since each view is
  written in a session of its own.
