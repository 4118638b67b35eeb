R7: release 1.1
===============

Run R7 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``6996354``, placed beside the locked limits so that the sign-off command's lock check
compared them (``PASS lock``), from an empty build folder. It built the base and the
three late-change revisions of both levels from RTL to GDS, ran the project's own target
checks, proved the lock-acquired top's timing exception, and ran the sign-off command on
all eight configurations: SIGNOFF PASS on each, in 80 minutes 21 seconds. Then
``signoff run --release`` ran on each of the eight in turn, in the same checkout.

What changed from R6
--------------------

R6 (commit ``23f710c``) signed off seven of the eight; ``lta_top_eco3`` failed setup by
350.3 ps at SS on five paths from the register decode's ``write_data_q[27:24]`` into the
partitions' ``rs_wdata[27:24]`` (:doc:`r6_release`). The base partition reads these bits
nowhere, so the base top's router never timed the nets and left them as chains of about
18 buffers, about 960 ps from the register to the pin. The revision keeps the top's
layout, so the timing of these nets can't change there.

The paths are two-cycle paths. The decode loads ``write_data_q`` at the edge after a
request starts (its clock gate opens on ``start``), raises the partition's ``rs_req`` at
the next edge, and loads no new data until the request has been served. The revised
partition samples the bits into ``lock_acquired_data`` at every edge but uses that sample
only through ``lock_acquired_clear``, which is zero unless the request flop, sampled at
the same edge, holds a STATUS write. Each bit is therefore used two edges after its
launch. Commit ``6996354`` adds:

* ``constraints/lta_top_eco3.func.sdc``, read after the base's functional SDC in the
  revision's ``func`` mode only: ``set_multicycle_path -setup 2`` and ``-hold 1`` from
  ``u_decode.write_data_q[24..27]`` to ``u_quad*/rs_wdata[24..27]``, 16 endpoints, each
  line with its reason. The top's own SDC, its layout and netlist are unchanged.
* ``formal/wdata_multicycle.sv`` with ``make prove-multicycle``: the decode of the RTL
  joined to the revised register slice, with bits 27:24 free in the cycle after the
  decode's write data changed and correct only from the next, proves for each of the four
  partitions that the clear reaching the lock-acquired bits is at every edge the one that
  one-cycle timing gives (k-induction, depth 24 steps, 12 cycles). A cover reaches a
  clearing write, and the same proof with three periods fails, as it must. The proof
  reads the RTL; the revised partition's layout is proved equal to that RTL by sign-off's
  ``equiv`` and the project's equivalence proof. The revision's sign-off rule depends on the
  proof, and CI runs it.

Before the clean run, ``signoff run signoff/lta_top_eco3.toml --only slack,sdc,exceptions``
on R6's layout gave +35.8 ps setup with the exception (the first try named the launch
flops with escaped brackets, which the sign-off reader did not find; the names are now
given as the timer prints them). The sign-off command's ``exceptions`` check passes and
notes that the two multicycle lines need the project's proof, which is the one above.

Verdicts
--------

``make signoff``, in the order that make takes them:

.. code-block:: text

   SIGNOFF PASS lta_quad_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   prove-multicycle: write-data bits 27:24 may take two periods in every partition; three fail as they must
   SIGNOFF PASS lta_top_eco3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars, each ``signoff run signoff/NAME.toml --release`` in turn:

.. code-block:: text

   SIGNOFF PASS lta_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (273 s)
   SIGNOFF PASS lta_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (664 s)
   SIGNOFF PASS lta_quad_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults     (300 s)
   SIGNOFF PASS lta_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults      (693 s)
   SIGNOFF PASS lta_quad_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults     (367 s)
   SIGNOFF PASS lta_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults      (752 s)
   SIGNOFF PASS lta_quad_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults     (335 s)
   SIGNOFF PASS lta_top_eco3: 30 passed; not applicable: frozen, antenna, rebuilt, faults      (751 s)

The eight release runs took 68 minutes 55 seconds in all, each SIGNOFF PASS with nothing
open, and each compared its figures with the ones that R7 had just recorded (``record``
passes).

Figures
-------

Every figure of R6 repeats in R7 (the same layouts at the same thread count), and
``runs/signoff.csv`` differs from R6's only in ``lta_top_eco3``: setup +35.8 ps instead of
-350.3 ps, 20 exceptions instead of 18, 388 excepted endpoints instead of 356 (the 16
endpoints of the multicycle, counted for setup and for hold).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold, worst corner (ps)
     - Cells added or moved
     - Power (mW)
   * - ``lta_quad``
     - +39.7
     - +15.7
     - n/a
     - 29.8
   * - ``lta_top``
     - +35.8
     - +9.6
     - n/a
     - 151.0
   * - ``lta_quad_eco1``
     - +39.7
     - +15.7
     - 12
     - 29.8
   * - ``lta_top_eco1``
     - +35.8
     - +9.6
     - n/a
     - 151.0
   * - ``lta_quad_eco2``
     - +39.7
     - +15.8
     - 61
     - 29.8
   * - ``lta_top_eco2``
     - +35.8
     - +9.6
     - n/a
     - 151.0
   * - ``lta_quad_eco3``
     - +39.1
     - +15.7
     - 0
     - 29.8
   * - ``lta_top_eco3``
     - +35.8
     - +9.6
     - n/a
     - 151.0

The worst path of ``lta_top_eco3`` is now the base top's (``evt_ready`` into the capture
FIFO's head clock gate). The excepted paths are not among the reported worst paths; by
arithmetic on R6's worst one (arrival 1,543.2 ps, required 1,192.9 ps plus one 888.9 ps
period) it keeps about +539 ps at SS, a figure not read from a report.

The project's target checks, from ``make signoff-checks`` in R7, give R6's figures:
utilization 47.45%, lock path at placement 192.9 ps, flat timing +9.1 ps (func SS, at
``evt_data[15]``) and +9.7 ps hold (func FF), +248.7 ps setup in shift, insertion delay
561.0 ps and skew 65.1 ps across the hierarchy (34.0 ps within a partition), SLVT 3.84%
in all, every chain flushed with the spare flops in it, for the base and each revision,
the reset check on RTL and netlists, and the hand-off views within 0.26 ps of the
router's port slacks. The flat check times the base only; a flat run of the C stepping
without the exception would fail the four write-data nets as sign-off did in R6.

CI (``.ci/run`` with an empty ``HOME``, on a fresh clone of ``6996354``) passed in 10
minutes 42 seconds, with the proof in it.
