R5 and R6: release 1.1
======================

Run R6 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``23f710c``, placed beside the locked limits so that the sign-off command's lock check
compared them (``PASS lock``), from an empty build folder. It built the base and the
three late-change revisions of both levels from RTL to GDS, ran the project's own target
checks, and ran the sign-off command on the revisions, which ``make`` takes ahead of the
base levels. It took 66 minutes 53 seconds and stopped at ``lta_top_eco3``, whose setup
check fails. The two base levels were then signed off in the same checkout with
``make signoff-lta_quad signoff-lta_top THREADS=4 SIGNOFF_FLAGS=--record`` (16 minutes 27 seconds),
and ``signoff run --release`` was run on each of the eight configurations in turn.

Run R5, on commit ``2518e5e``, stopped at ``lta_quad_eco3``: its sign-off found none of the
revision's design files, because nothing in the metal-only revision's layout patches the
sources, and on a clean checkout nothing had. The sign-off rule of a partition revision
now depends on its synthesized netlist, which patches the sources first (``23f710c``).
Two earlier attempts on the way to R5 were stopped by hand: one found the flat check
failing (run A4, T9), the other the parasitics check of the metal-only revision, where
three stubs ended in the middle of an old segment (``2518e5e``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lta_quad_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lta_top_eco3 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars, each ``signoff run signoff/NAME.toml --release`` in turn:

.. code-block:: text

   SIGNOFF PASS lta_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (304 s)
   SIGNOFF PASS lta_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (793 s)
   SIGNOFF PASS lta_quad_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults         (300 s)
   SIGNOFF PASS lta_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (610 s)
   SIGNOFF PASS lta_quad_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults         (295 s)
   SIGNOFF PASS lta_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (663 s)
   SIGNOFF PASS lta_quad_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults         (285 s)
   SIGNOFF FAIL lta_top_eco3 (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults (668 s)

The eight release runs took 65 minutes in all. Each of the seven that pass compared its
figures with the ones that R6 had just recorded (``record`` passes).

The open item
-------------

``lta_top_eco3`` fails setup by 350.3 ps at SS on five paths from the register decode's
write data into the partitions' ``rs_wdata[27:24]``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 115 s
           fail setup/func/SS: -0.35028 ns (at least 0), u_decode.write_data_q[25]$_DFF_P_/QN to u_quad1/rs_wdata[25]; 5 of 19895 endpoints miss, by 0.8121 ns in all

The base partition reads write-data bits 31:24 nowhere, so its timing views carry no
check at those pins, and the base top's router never timed the nets that feed them. It
left them as chains of 18 buffers, about 960 ps from the register to the pin. The
revised partition samples the bits through its write-data delay chain, so its view now
asks for them within the input budget, which the frozen top can't give. The bench runs
the new bits at gate level through the frozen top and passes (``gatesim``), so the
connection is right and only its timing is open. The next step written here
was a two-cycle setup constraint on these paths with a proof or bench assertion that the
data holds, or a top revision that buffers them; the item stood in ``signoff/pending``.
(This record first said that the decode loads the data three cycles ahead; it launches
the data two edges before a partition uses it, as run R7's proof shows. R7 closes the
item; see :doc:`r7_release`.)

Figures
-------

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
     - -350.3
     - +9.6
     - n/a
     - 151.0

The project's target checks, from ``make signoff-checks`` in R6: utilization 47.45%, lock
path at placement 192.9 ps, flat timing +9.1 ps (func SS, at ``evt_data[15]``) and
+9.7 ps hold (func FF), insertion delay 561.0 ps and skew 65.1 ps across the hierarchy
(34.0 ps within a partition), SLVT 3.84% in all, every chain flushed with the spare
flops in it, for the base and each revision, and the hand-off views within 0.26 ps of
the router's port slacks.

The project's equivalence proofs (``make eco-prove-N``) were run on netlists identical to
R6's (the same bytes, built in the working folder at the same thread count): all three
revisions proved. CI (``.ci/run`` with an empty ``HOME``, on a fresh clone of ``9e702f5``, whose flow is
R6's) passed in 14 minutes 21 seconds.
