R10: release 1.2
================

Run R10 is ``make -k signoff THREADS=4 SIGNOFF_FLAGS_lta_quad_g1250=--record
SIGNOFF_FLAGS_lta_top_g1250=--record`` on a clean checkout of commit ``c1c0ac5``, placed
beside the locked limits so that the sign-off command's lock check compared them (``PASS
lock``), from an empty build folder. It built the eight configurations of release 1.1
and the two of the 1.25 GHz grade from RTL to GDS, ran the project's own target checks
and proofs of both grades, and ran the sign-off command on all ten. The eight of release
1.1 ran without ``--record``, so their ``record`` check compared each run with release
1.1's rows of ``runs/signoff.csv``; the grade's two wrote their first rows. Then
``signoff run --release`` ran on both grade configurations, in the same checkout.

``make signoff`` ended with exit 0 after 111 minutes 28 seconds, and the release bars
took 5 minutes 31 seconds and 12 minutes 19 seconds.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``lta_quad``, ``lta_top``
     - SIGNOFF PASS, both (``record`` passed)
     - not run (R7)
   * - ``lta_quad_eco1`` to ``lta_top_eco3``, six
     - SIGNOFF PASS, all six (``record`` passed)
     - not run (R7)
   * - ``lta_quad_g1250``
     - SIGNOFF PASS (recorded)
     - SIGNOFF PASS, nothing open
   * - ``lta_top_g1250``
     - SIGNOFF PASS (recorded)
     - SIGNOFF PASS, nothing open

``make signoff-checks`` and ``make signoff-checks-g1250`` passed, as did
``prove-multicycle``, ``prove-grade`` and ``prove-ready-skid``. ``.ci/run`` with an
empty HOME passed on a fresh clone of ``c1c0ac5`` in 1,034 seconds.

Release 1.1 as released
-----------------------

The grade's changes are its own settings, constraints and design files, and an RTL
option that only its design files define, so the 1.125 GHz grade builds as before. Its
partition's final DEF and its top's clock-tree DEF came out byte for byte equal to run
R7's (read in the stopped run R8), the top's synthesized netlist from the new RTL equals
R7's, and every one of the eight passed ``record`` against release 1.1's figures.

The grade
---------

The grade's layouts are those of closure runs P2 (partition) and P9 (top), built again
here from the clean checkout with the same figures (``runs/p1_p9_speed_grade.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Required
     - R10
   * - Lock path and aligner at placement
     - 80 ps
     - 106.3 ps and 202.0 ps
   * - Partition utilization, routed
     - 46% to 48%
     - 47.54%
   * - Skew in a partition, across the hierarchy, at SS
     - 80 ps, 100 ps
     - 48.2 ps, 78.8 ps
   * - Insertion delay at SS
     - 595 ps
     - 577.8 ps
   * - SLVT share
     - 32%
     - 5.31% partition, 10.58% top, 7.52% in all
   * - Flat timing, ``func``, setup at SS and hold at FF
     - at least 0
     - +15.6 ps (``evt_data[75]`` from the read pointer), +8.8 ps
   * - Top channels
     - 12 um
     - 11.34 to 11.90 um
   * - ``rs_wdata[31:24]`` into the partitions, one cycle
     - timed
     - 32 of 32, worst +104.5 ps (*flow*)
   * - Scan flush, reset check, views, proofs
     - pass
     - 20 chains flush; known after reset; views within 0.5 ps; the grade partition
       proved equal to its RTL; the output entries equal the output register

Sign-off's own figures of the grade, against release 1.1's (R7) at its own clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lta_quad``, R7
     - ``lta_quad_g1250``
     - ``lta_top``, R7
     - ``lta_top_g1250``
   * - Setup, hold at SS and FF
     - +39.7 ps, +15.7 ps
     - +32.3 ps, +11.8 ps
     - +35.8 ps, +9.6 ps
     - +65.1 ps, +8.3 ps
   * - Power (SRAMs included, an estimate)
     - 29.77 mW
     - 31.54 mW
     - 150.99 mW
     - 160.86 mW
   * - Leakage (the level's own cells)
     - 0.519 mW
     - 0.525 mW
     - 0.318 mW
     - 0.353 mW
   * - Static IR drop
     - 0.44%
     - 0.46%
     - 1.59%
     - 1.68%
   * - Standard-cell area
     - 2,412.4 um2
     - 2,422.4 um2
     - 6,157.8 um2
     - 6,409.8 um2
   * - Lines and branches covered, mutants caught
     - 99.3%, 99.1%, 93.3% and 95%
     - the same
     - 99.6%, 99.5%, 100% and 90%
     - 99.6%, 99.5%, 100% and 95%

``runs/signoff.csv`` gained the grade's rows, and ``runs/reports/lta_quad_g1250.txt`` and
``lta_top_g1250.txt`` hold excerpts of the two release runs.

Not run in R10: the release bars of the eight 1.1 configurations, which run R7 passed on
the same layouts.
