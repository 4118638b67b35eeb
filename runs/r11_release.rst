R11: release 1.3
================

Run R11 is ``make -k signoff THREADS=4 SIGNOFF_FLAGS_lta_quad_lp=--record
SIGNOFF_FLAGS_lta_top_lp=--record`` on a clean checkout of commit ``9446417``, placed
beside the locked limits so that the sign-off command's lock check compared them (``PASS
lock``), from an empty build folder. It built the eight configurations of release 1.1,
the two of the 1.25 GHz grade and the two of the power-recovered build from RTL to GDS,
ran the project's own target checks and proofs of all three builds, and ran the sign-off
command on all twelve. The ten released configurations ran without ``--record``, so their
``record`` check compared each run with their rows of ``runs/signoff.csv``; the
power-recovered build's two wrote their first rows. Then ``signoff run --release`` ran on
both configurations of the build, in the same checkout.

``make signoff`` ended with exit 0 after 147 minutes 53 seconds, and the release bars took
6 minutes 4 seconds and 12 minutes 28 seconds.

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
   * - ``lta_quad_g1250``, ``lta_top_g1250``
     - SIGNOFF PASS, both (``record`` passed)
     - not run (R10)
   * - ``lta_quad_lp``
     - SIGNOFF PASS (recorded)
     - SIGNOFF PASS, nothing open
   * - ``lta_top_lp``
     - SIGNOFF PASS (recorded)
     - SIGNOFF PASS, nothing open

``make signoff-checks``, ``make signoff-checks-g1250`` and ``make signoff-checks-lp``
passed, with ``prove-multicycle``, ``prove-grade``, ``prove-ready-skid``, ``prove-lp`` and
``prove-lp-rtl``. ``.ci/run`` with an empty HOME passed on fresh clones of ``9446417`` in 1,546 seconds and of
``0e8cc94``, the records commit, in 1,455 seconds.

The released builds
-------------------

The power-recovered build's change is an RTL option that only its design files define,
and its settings, constraints and folders are its own, so the ten released
configurations build as before, and every one of them passed ``record`` against its row.

The power-recovered build
-------------------------

The build's layouts are those of run L1, built again here from the clean checkout with
the same figures (``runs/l0_l11_power_recovery.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Required
     - R11
   * - Lock path and aligner at placement
     - 88.9 ps
     - 187.8 ps and 267.9 ps
   * - Partition utilization, routed
     - 46% to 48%
     - 47.21%
   * - Skew in a partition, across the hierarchy, at SS
     - 80 ps, 100 ps
     - 36.9 ps, 69.0 ps
   * - Insertion delay at SS
     - 595 ps
     - 584.1 ps
   * - SLVT share
     - 32%
     - 1.73% partition, 8.49% top, 4.40% in all
   * - Flat timing, ``func``, setup at SS and hold at FF
     - at least 0
     - +35.8 ps, +8.3 ps
   * - Scan flush, reset check, views, proofs
     - pass
     - 20 chains flush; known after reset; views pass; the build's partition proved
       equal to its RTL; the lane proved equal to the 1.125 GHz grade's, the FIFO
       compared for 16 cycles

Sign-off's own figures of the build, against release 1.1's (R7):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lta_quad``, R7
     - ``lta_quad_lp``
     - ``lta_top``, R7
     - ``lta_top_lp``
   * - Setup, hold at SS and FF
     - +39.7 ps, +15.7 ps
     - +60.3 ps, +14.5 ps
     - +35.8 ps, +9.6 ps
     - +39.1 ps, +5.4 ps
   * - Power (SRAMs included, an estimate)
     - 29.77 mW
     - 17.67 mW
     - 150.99 mW
     - 97.61 mW
   * - SRAMs' Liberty power, allowance apart
     - 12.63 mW
     - 0.64 mW
     - 6.35 mW
     - 1.43 mW
   * - Leakage (the level's own cells)
     - 0.519 mW
     - 0.521 mW
     - 0.318 mW
     - 0.325 mW
   * - Static IR drop
     - 0.44%
     - 0.23%
     - 1.59%
     - 0.96%
   * - Standard-cell area
     - 2,412.4 um2
     - 2,385.4 um2
     - 6,157.8 um2
     - 6,026.2 um2

``runs/signoff.csv`` gained the build's rows, ``runs/power/r11_lta_quad_lp.txt`` and
``r11_lta_top_lp.txt`` hold the power breakdowns of the build's release runs (the top's
written with the script of commit ``24fe3b3``, which finds the build's own partition
folder; the script of ``9446417`` read release 1.1's partition and failed, as it must,
on the sum), and
``runs/reports/lta_quad_lp.txt`` and ``lta_top_lp.txt`` hold excerpts of the two release
runs.

Not run in R11: the release bars of the ten released configurations, which runs R7 and
R10 passed on the same layouts.
