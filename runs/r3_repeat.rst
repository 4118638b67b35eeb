R3: the sign-off run repeated on a new machine
==============================================

Run R3 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``2105749``, on a machine with no earlier build. Since R2 (``fd55b3c``), only
documents, the sign-off run's records, the wording of ``signoff/pending`` and the last
message of ``make signoff-checks`` have changed, so every layout input is that of R2. The run
took 56 minutes from synthesis to the last verdict.

Every level gave SIGNOFF PASS, as in R2.

.. code-block:: text

   SIGNOFF PASS lta_quad_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS lta_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The recorded ``runs/signoff.csv`` is byte for byte that of R2, and every figure of the
target checks (clock, flat timing, margins, floorplan, SLVT) equals R2's. The
layout is therefore repeatable across machines at four threads, and the README's
figures, which name R2, hold for this commit too.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Setup and hold slack, ``lta_quad`` (ps, sign-off)
     - +103.9, +12.1
     - +103.9, +12.1
   * - Setup and hold slack, ``lta_top`` (ps, sign-off)
     - +24.7, +9.7
     - +24.7, +9.7
   * - Flat timing, func, SS setup and FF hold (ps)
     - +15.2, +10.0
     - +15.2, +10.0
   * - Insertion delay at SS, skew across the hierarchy (ps)
     - 567.8, 63.9
     - 567.8, 63.9
   * - Partition utilization, routed
     - 40.92%
     - 40.92%

``.ci/run`` with an empty HOME passed on a fresh clone of the same commit in 12 minutes.

The top's global route, read from the route log of this build, has no gcell edge over
its physical tracks, but 2,866 edges over the capacity that the 25% layer adjustment
leaves, by 3,698 tracks in all (2,755 edges and 3,808 tracks after the repair on global
routes). Of the 1,305 congestion markers, 924 lie between x = 140 and 180 um and y = 140
and 180 um, where the spine meets the middle channel and the density caps stand. The
partition's global route has none. Detailed routing of the top still ends with no
violation.

The clock check then gained the typical corner (commit ``fd40631``), and was run on a
build equal to R3's. Skew stays within its targets at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew in a partition (ps)
     - Skew in all (ps)
     - Latest sink (ps)
   * - SS
     - 37.2
     - 63.9
     - 567.8
   * - TT
     - 31.7
     - 43.2
     - 402.7
   * - FF
     - 29.6
     - 35.5
     - 311.5

What stays open or unchecked:

* The partition's utilization (40.92% against 46%) stays open in ``signoff/pending``.
* The lock check had nothing to compare in the clean checkout, as in R2. ``signoff
  lock`` in the working tree passes.
* The flat timing run times the 1,960 nets that cross a partition pin from the top's
  parasitics alone (see the specification's *Timing budget* section).
