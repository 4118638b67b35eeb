V1: hand-off SDC that stands alone
==================================

Up to this run the views' SDC was a copy of ``constraints/LEVEL.MODE.sdc``. Those files
source the sign-off command's helper (``/opt/signoff/sdc.tcl``) and count every port
budget from ``at_mean_arrival``, a register that the session picks near the mean clock
arrival, so a timer outside the project could not read them. The views folder also had
no GDS.

The views stage now writes one SDC for each mode and corner
(``flow/common/views_sdc.tcl``). Once the corner's SPEF is out, a session reads the
routed database, that SPEF and the project's constraints, writes the constraints back
with ``write_sdc`` and puts a number in place of each reference pin: an input's setup
budget gets the register's late clock arrival added and its hold budget the early one,
and an output's budgets take off the other arrival. The files hold SDC commands only,
and each says in its first lines which script and make rule wrote it. The GDS is copied
into the views folder of every level and of each revision's partition, and the merged
top of a revision gets a views folder with its GDS.

Run V1 is ``make views THREADS=4``, ``make check-views`` and ``make eco1 THREADS=4``
with ``make eco-check-views-1``, on commit ``4cad05e`` with these changes. The layout
inputs are those of R3. The registers that the budgets count from arrive at:

.. list-table::
   :header-rows: 1

   * - Clock, level
     - SS early / late (ps)
     - TT
     - FF
   * - ``clk_core``, ``lta_quad``
     - 231.8 / 275.6
     - 164.1 / 193.1
     - 125.3 / 146.6
   * - ``clk_core``, ``lta_top``
     - 506.4 / 586.3
     - 358.6 / 414.9
     - 275.4 / 315.2
   * - ``clk_reg``, ``lta_top``
     - 163.9 / 189.3
     - 115.3 / 132.9
     - 87.4 / 100.6

``check-views`` read each file in a fresh OpenSTA session with the views alone, with no
warning or error, and compared the worst setup and hold slack through every port but
the clocks with the router's figures from the project's constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Largest difference, SS / TT / FF (ps), both modes
   * - ``lta_quad``
     - 529
     - 0.20 / 0.16 / 0.07
   * - ``lta_top``
     - 1,296
     - 0.34 / 0.21 / 0.17
   * - ``lta_quad``, revision 1
     - 529
     - 0.20 / 0.16 / 0.07

Two effects of the router's timer are left out of its figures for the comparison. It
credits an output whose budget counts from a register with the clock path that this
register shares with the launching one: up to 13.4 ps in the partition
(``evt_data[116]``, SS) and 35.0 ps at the top (``evt_data[108]``, SS, both setup and
hold). It also times the inputs of a gate that carry one signal as switching together,
which OpenSTA does not (6.2 ps of hold at ``rs_req`` in the partition). Read back in the
router with both left out, the hand-off SDC gave every port's figures of the project's
constraints within 0.0005 ps, in both modes of both levels at SS.

The check failed on a copy of the partition's SS file with the setup budget of
``lane_data[5]`` raised by 5 ps (``largest difference 4.91 ps at lane_data[5] FAIL``),
on the project's own constraints in its place (``does not stand alone: line 32 runs
source``) and on a file that names a port that does not exist (``Warning 366 ... port
'lane_data[300]' not found``). The self-test keeps the first two cases on the stand-in
partition of ``tests/cases/tiny_hierarchy``.

Revision 2 was not run. Its rules are those of revision 1. Sign-off was not run again,
since its configurations read the project's constraints and the views' LEF and Liberty
as before.
