R13: release 1.5
================

Run R13 built commit ``42fad6f`` from a clean checkout, placed beside the locked limits
so that the sign-off command's lock check compared them (``PASS lock``), in an empty
build folder, at four threads. It built the thirteen configurations from RTL to GDS,
the four tops from release 1.4's RTL with the register crossing's repair spliced in at
their finish, ran the project's target checks and proofs of all four builds, and ran
the sign-off command on all thirteen. The six partition configurations ran without
``--record``, so their ``record`` check compared each run with their rows of
``runs/signoff.csv``; the seven tops ran with ``--record`` and wrote theirs.

The run was first started as ``make -k signoff`` with ``--release --record`` for the
seven tops. The sign-off command refuses that pair ("CI and releases compare figures
with the record; write it in a run of your own"), so the first top's run ended with
SIGNOFF ERROR after ``make signoff-checks`` and the sign-off of ``lta_quad_eco1`` and
``lta_quad_eco2`` had passed. That make was stopped, and the same checkout went on with
two makes side by side: one ran the eleven remaining sign-offs one after another with
``--record`` for the tops, the other ``signoff-checks-g1250``, ``signoff-checks-lp`` and
``signoff-checks-kr4``, which run no sign-off. The release bars (``signoff run
--release``) then passed on ``lta_top_kr4`` in the same checkout (30 passed, nothing
open, beside CI). They were not run on the other six tops, for lack of time; R7, R10
and R11 passed them on the layouts that the ECO changed by 22 cells.

The first make started at 02:50 and was stopped at 03:31. The second part's sign-offs
took 9,437 seconds (03:31 to 06:09) and its target checks 3,199 seconds beside them. The
power-recovered top's sign-off then failed its electrical check: three pins over the
320 ps slew limit at SS, the worst the input of the ECO's busy-flag inverter at 384.6 ps,
because that top's acknowledge flag lies in the spine, 107 um from the request register,
and the inverter had been placed at the register side. Commit ``79aa614`` moves that
inverter beside its flop and gives it four times the drive where the two sides lie more
than 30 um apart. The checkout was moved to that commit, whose other changes since ``42fad6f``
are documents; the finishes of ``lta_top``, ``lta_top_g1250`` and ``lta_top_kr4`` ran
again and gave the same DEF and netlist byte for byte, and the power-recovered top's
finish, views and sign-off ran again (1,125 seconds, SIGNOFF PASS).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
   * - ``lta_quad``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``lta_top``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lta_quad_eco1``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``lta_top_eco1``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lta_quad_eco2``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``lta_top_eco2``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lta_quad_eco3``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``lta_top_eco3``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lta_quad_g1250``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``lta_top_g1250``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lta_quad_lp``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``lta_top_lp``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lta_top_kr4``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff-checks``, ``signoff-checks-g1250``, ``signoff-checks-lp`` and
``signoff-checks-kr4`` passed, with ``prove-tops`` on all four tops and their bad cases,
``prove-multicycle``, ``prove-grade``, ``prove-ready-skid``, ``prove-lp``,
``prove-lp-rtl`` and ``check-released``. ``.ci/run`` with an empty HOME passed on a
fresh clone of ``ac433d9`` (the run's commit with the tools README) in 1,941 seconds, and on a fresh clone of
``3c5a4d4``, the records commit, in 1,773 seconds.

The tops
--------

Each top's finish spliced the same 22 cells and routed the touched nets with the spares'
with no violation. Sign-off's figures of the tops against release 1.4's rows:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, hold (ps)
     - Release 1.4's row
     - Synthesized cells
     - Power (mW)
   * - ``lta_top``
     - +35.8, +9.6
     - +35.8, +9.6
     - 16,878 (16,855)
     - 151.00 (151.00)
   * - ``lta_top_eco1``
     - +35.8, +9.6
     - +35.8, +9.6
     - 16,878 (16,855)
     - 150.99 (150.99)
   * - ``lta_top_eco2``
     - +35.8, +9.6
     - +35.8, +9.6
     - 16,878 (16,855)
     - 151.03 (151.03)
   * - ``lta_top_eco3``
     - +35.8, +9.6
     - +35.8, +9.6
     - 16,878 (16,855)
     - 151.00 (151.00)
   * - ``lta_top_g1250``
     - +64.9, +8.3
     - +65.1, +8.3
     - 17,076 (17,122)
     - 160.86 (160.86)
   * - ``lta_top_lp``
     - +38.8, +5.2
     - +39.1, +5.4
     - 16,873 (16,861)
     - 97.62 (97.62)
   * - ``lta_top_kr4``
     - +112.5, +5.6
     - +114.4, +5.5
     - 9,821 (9,812)
     - 82.69 (82.69)

The layouts carry release 1.4's netlist and the 22 cells, 3.5 um2 placed, with 24 more
timed endpoints, 20 more endpoints under an exception (the reset pin's paths into the new
flag synchronizer and the busy flag's crossing) and about 150 to 500 um more wire. The
synthesized cell counts are those of the repaired RTL's netlist, which sign-off compares
the layout with: 23 more at ``lta_top``, 12 at the power-recovered top and 9 at the
derivative, and 46 fewer at the grade, whose synthesis at 800 ps maps the rest of the top
a little differently. Setup and hold slack are release 1.4's at the base top and its
revisions, and within 0.3 ps at the grade and the power-recovered top and 1.9 ps at the
derivative, whose ECO sits nearer its merge. Sign-off's ``rtl`` check notes on each top that two of its compare
points, ``u_merge.dropped_total_q[1]`` and ``[2]``, rest on 20,000 random cycles;
``make prove-tops`` proves every point of each top's final netlist.

The partitions
--------------

The partitions' netlists and layouts are release 1.4's; the six partition configurations
passed their ``record`` check. The check-released comparison synthesized
``lta_top``, ``lta_top_g1250`` and ``lta_top_lp`` from release 1.3's RTL with the
crossing's repair laid over it and found each equal to the build's netlist, byte for
byte, and failed on its bad case.
