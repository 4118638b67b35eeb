R4: release 1.0
===============

Run R4 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``0cdd318``, placed beside the locked limits so that the sign-off command's lock check
compared them (``PASS lock``), followed by ``signoff run --release`` on each of the six
configurations in the same checkout. The build started from an empty folder. ``make
signoff`` took 61 minutes 54 seconds, from synthesis of both levels to the sixth
verdict.

Two earlier attempts at the release stopped short, and each was fixed before the next
started from a new clean checkout:

* On commit ``8db3868`` the flat timing check failed at -2.1 ps on ``evt_ready``'s path
  into the FIFO's head clock gate. In the flat netlist the sign-off helper in the
  project's SDC took the mean clock arrival over every register, the partitions'
  included, about 18 ps later than the mean at the top's registers from which the
  specification counts the port budgets. The flat run now reads the hand-off SDC,
  whose budgets are resolved from the top's registers (commits ``6b0480d`` and
  ``03ff6fa``), and the path reads +3.4 ps. A repair of the top's routed setup to a
  30 ps margin was tried first and gained only 1.5 ps.
* On commit ``03ff6fa`` the sign-off of ``lta_quad_eco1`` failed its structure check:
  the revisions' configurations still allowed the unread inputs ``ts_value[47:24]``,
  which the 24-bit port no longer has (fixed in ``0cdd318``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lta_quad_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lta_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lta_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` reads N/A because the run wrote its figures to ``runs/signoff.csv`` instead of
comparing them. The release bars, each ``signoff run signoff/NAME.toml --release`` in
turn:

.. code-block:: text

   SIGNOFF PASS lta_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (270 s)
   SIGNOFF PASS lta_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (702 s)
   SIGNOFF PASS lta_quad_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults          (303 s)
   SIGNOFF PASS lta_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (649 s)
   SIGNOFF PASS lta_quad_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults          (298 s)
   SIGNOFF PASS lta_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults           (627 s)

The six release runs took 47 minutes in all. With nothing in ``signoff/pending`` none of
them had an item that it could leave open, and each compared its figures with the ones
that ``make signoff`` had just recorded (``record`` passes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lta_quad``
     - ``lta_top``
   * - Setup and hold slack (ps, sign-off, worst corner)
     - +66.2, +10.1
     - +5.4, +10.6
   * - Setup and hold slack, lock-rule revision (ps)
     - +66.4, +10.1
     - +5.4, +10.6
   * - Setup and hold slack, premature-request revision (ps)
     - +40.6, +10.1
     - +5.4, +10.6
   * - Static IR drop (sign-off)
     - 0.44%
     - 1.58%
   * - Die (um2)
     - 11,597.5 (goal at most 12,000)
     - 76,386.4 (goal at most 78,000)
   * - Routed partition utilization (``check-floorplan``)
     - 47.20%
     - n/a
   * - Clock skew in a partition, in all, insertion at SS (``check-clock``)
     - 43.8 ps
     - 69.6 ps, 589.2 ps
   * - Flat timing, func SS setup and FF hold (``check-flat``)
     - n/a
     - +3.4 ps, +10.8 ps
   * - Lock path and aligner at placement (``check-margins``)
     - 206.6 ps, 281.5 ps
     - n/a
   * - SLVT share (``check-slvt``)
     - 0.53%
     - 8.11% own cells, 3.65% in all
   * - Hand-off SDC against the router's port slacks (``check-views``)
     - 0.15 ps at most
     - 0.30 ps at most

The top's setup slack of +5.4 ps is ``evt_ready``'s path into the FIFO's head clock
gate, which the specification's *Top floorplan* section and run record A2 discuss; the
router's own final figure for the same layout was +15.9 ps, because its timer credits
the clock path that the reference register and the gate share.

The top's global route exceeds no gcell edge's physical tracks and uses part of the 25%
reserve on 3,938 gcell edges, by 5,224 tracks (3,791 edges and 5,088 tracks after the
repair on global routes), and detailed routing ends with no violation. The partition's
global route uses none of the reserve.

Late changes
------------

Both revisions were applied by their scripts to this routed partition, with the clock
tree and the top frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lock rule (eco1)
     - Premature request (eco2)
   * - Cells added or moved (sign-off figure, at most 400)
     - 12 (13 removed)
     - 61
   * - Sign-off's proof of the layout against the revised RTL (``rtl``, ``equiv``)
     - passes
     - passes
   * - The project's equivalence proof (``make eco-prove-N``)
     - proved
     - proved
   * - Scan flush through the top's netlist (``eco-check-scan-N``)
     - every chain flushes
     - every chain flushes
   * - Clock check with the revised partition (``eco-check-clock-N``)
     - skew 69.6 ps, insertion 589.2 ps
     - skew 69.9 ps, insertion 589.5 ps
   * - Bench with the revision's own runs (sign-off ``bench``)
     - passes
     - passes

The project's own proofs ran in the same checkout right after ``make signoff``, with
``make eco-prove-1 eco-prove-2``. The new flops of each revision hang on the base's clock leaves and join its scan
chains: the clock check sees them within the skew and insertion limits and every chain
of the revised netlist flushes.

Not run in R4: ``.ci/run``, which passed on a fresh clone of ``8db3868`` with an empty
HOME (its inputs differ from ``0cdd318`` only in the flat check and the revisions'
sign-off configurations, which CI does not run).
