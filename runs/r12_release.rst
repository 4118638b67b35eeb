R12: release 1.4
================

Run R12 is ``make -k signoff THREADS=4 SIGNOFF_FLAGS_lta_top_kr4=--record`` on a clean
checkout of commit ``6d26436``, placed beside the locked limits so that the sign-off
command's lock check compared them (``PASS lock``), from an empty build folder. It built
the eight configurations of release 1.1, the two of the 1.25 GHz grade, the two of the
power-recovered build and the four-lane derivative ``lta_top_kr4`` from RTL to GDS, ran
the project's own target checks and proofs of all four builds, and ran the sign-off
command on all thirteen. The twelve released configurations ran without ``--record``,
so their ``record`` check compared each run with their rows of ``runs/signoff.csv``; the
derivative wrote its first rows. Then ``signoff run --release`` ran on the derivative,
in the same checkout.

``make signoff`` ended with exit 0 after 153 minutes 52 seconds, and the derivative's
release bars took 6 minutes 11 seconds.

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
   * - ``lta_quad_lp``, ``lta_top_lp``
     - SIGNOFF PASS, both (``record`` passed)
     - not run (R11)
   * - ``lta_top_kr4``
     - SIGNOFF PASS, 29 passed (recorded)
     - SIGNOFF PASS, 30 passed, nothing open

``make signoff-checks``, ``signoff-checks-g1250``, ``signoff-checks-lp`` and
``signoff-checks-kr4`` passed, with ``prove-multicycle``, ``prove-grade``,
``prove-ready-skid``, ``prove-lp``, ``prove-lp-rtl`` and ``check-released``. ``.ci/run``
with an empty HOME passed on fresh clones of ``6d26436`` in 1,602 seconds and of
``afd6aab``, the records commit, in 1,409 seconds.

The released builds
-------------------

The units' lane and partition counts are parameters whose defaults are the released
counts, and the derivative's settings, constraints and folders are its own, so the
twelve released configurations build as before. ``check-released`` found the netlists
of ``lta_top``, ``lta_top_g1250`` and ``lta_top_lp`` equal to those synthesized from
release 1.3's RTL, byte for byte, and failed on its bad case, and every one of the twelve
passed ``record`` against its row. The late changes' patches were carried onto the
testbench's new text; the released text that they give preprocesses to the same as
before, and the three revisions' record checks passed.

The four-lane derivative
------------------------

The derivative's layout is that of run K3, built again here from the clean checkout: its
final DEF is byte for byte K3's, and every figure below equals K3's
(``runs/k0_k3_four_lane.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Required
     - R12
   * - Die
     - at most 50,000 um2
     - 157.52 x 299.16 um, 47,123 um2 (sign-off goal)
   * - Channels, spine
     - at most 12 um, 40 to 50 um
     - 11.66 to 11.90 um, 45.95 um
   * - Setup and hold, sign-off
     - at least 0
     - +114.4 ps at SS, +5.6 ps at FF
   * - Flat timing, worst setup / hold
     - at least 0, both modes, SS and FF
     - func +32.7 / +8.0 ps, shift +186.0 / +8.0 ps
   * - Skew in a partition, across the hierarchy, at SS
     - 80 ps, 100 ps
     - 34.0 ps, 55.0 ps
   * - Insertion delay at SS
     - 595 ps
     - 476.2 ps
   * - SLVT share
     - 32%
     - 0.89% partition, 5.25% top's own, 2.70% in all
   * - Static IR drop, top
     - 2% a rail
     - 1.547% VDD, 1.461% VSS
   * - Throughput, bench
     - 8.0 lane words and one record per cycle
     - 8 and 1, in 4,096 cycles
   * - Scan flush, reset check, views
     - 12 chains, known after reset, within 0.5 ps
     - 12 chains flush, known in 725 and 64 cycles, within 0.28 ps
   * - Power, sign-off at TT
     - none set
     - 82.69 mW: partitions 59.53 mW, top's SRAMs 10.00 mW allowance and 6.34 mW
       Liberty, top's logic and clock 6.82 mW

Sign-off's notes on the derivative name one mutant that survives, in the partition's
RTL: ``rtl/lta_aligner.v`` line 40, the reset inverted in the aligned word's clock-gate
enable. It only clocks the aligned word more often, and the field decoder reads that
word only in cycles where both versions hold the same value, so no bench run can tell
them apart; the check passed with it. Not run on the twelve released configurations:
the release bars, which R7, R10 and R11 ran on the same layouts.

The release bars' report (``runs/reports/lta_top_kr4.txt`` holds the excerpt):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 54 s
   PASS  power        4 of 4 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 170 s
   PASS  ir           2 of 2 items passed, 240 s
   PASS  drc          3 of 3 items passed, 367 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lta_top_kr4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The IR drop figures are from the report of ``make signoff``'s run (``report.json``, item
``drop/VDD``: 1.547%, 10.8 mV at ``u_quad1``).
