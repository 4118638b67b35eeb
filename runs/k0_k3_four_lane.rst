K0 to K3: the four-lane derivative
==================================

The four-lane derivative ``lta_top_kr4`` places release 1.1's base partition twice in
one column with a spine on its east, and must meet every target of the 1.125 GHz top on
a die of at most 50,000 um2 (specification, *Four-lane derivative*). K0 kept the
released tops' netlists while the units took their lane counts, K1 built the first
layout and its clock trunk, K2 tried a narrower spine, and K3 is the layout that the
review's findings left. Figures are sign-off's where marked *sign-off*, else the flow's
final report at SS (*flow*). The layout stages ran at four threads, apart from K1's
routing at eight.

K0: the released tops' netlists
-------------------------------

The lane stage, the event merge and the register decode took their counts as
parameters with the released values as defaults. Synthesized with the defaults,
``lta_top``'s netlist came out with 16,863 cells against release 1.3's 16,855. Taking
the units one at a time back to their released text found the cause in the merge's
lane encoder: written as a loop that ORs each granted lane's number, it gives the same
logic as the released per-bit ORs but another netlist. Written as a loop over the four
bits, each an OR of the grants of the lanes that have that bit set, it gives release
1.3's netlist byte for byte for ``lta_top``, ``lta_top_g1250`` and ``lta_top_lp``.
``make check-released`` now synthesizes each released top from release 1.3's RTL
(``git archive 9446417``) and compares the netlists, and fails on its bad case, the
merge with the whole-number encoder.

K1: the first layout and the clock trunk
----------------------------------------

The die was counted as 2 x 11.88 + 88.02 + 46 um by 3 x 11.88 + 2 x 131.76 um, rounded
down to the site and rail grids: 157.73 um by 298.62 um. Each lane's queue was placed in a
22 um region beside its event pins, and synthesis gave 9,812 cells. Placement met setup
with +76.8 ps (*flow*). The clock took four tries, each judged at the clock tree stage
by the mean and latest arrival at the top's own flops (estimated wires, SS):

.. list-table::
   :header-rows: 1

   * - Try
     - Tree
     - Mean / latest
     - Finding
   * - 1
     - The tree builder's tree from the clock pin, then a trunk laid between the pin and
       the tree's root buffer
     - 677.4 ps / not read
     - The tree builder had put its root buffer at the pin and run its own path to the
       spine's south end, so the trunk ran east and back west and added 180 ps
   * - 2
     - Trunk and branches laid first, the tree builder run on the whole clock
     - 558.0 ps / not read
     - The tree builder rebuilt each trunk net, moved the corner buffer 140 um and repair
       cloned the last one
   * - 3
     - Trunk laid first, the tree builder given the trunk's end, the west branch's end
       and every clock gate's output as roots
     - 515.5 ps / 583.6 ps
     - Gated branches came out 30 to 70 ps late, since the tree builder does not balance
       them against the ungated flops; hanging them higher again made the latest 603 ps
   * - 4, kept
     - Root buffers at the spine's middle and the west channel's middle, the tree
       builder's tree on the whole clock, then its buffers between the pin and the two
       roots replaced by the laid trunk, and each partition's and the west channel's
       branch delayed to its aim
     - 487.4 ps / 542.8 ps
     - Gated branches balanced; partitions' pins within 10 ps of the mean less 283.1 ps

Routed, K1 met setup with +102.1 ps and hold with +8.1 ps at FF (*flow*), with no
detailed-routing violation, and the repaired global route wrote no congestion report,
so it used none of the reserve kept for the detailed router. Sign-off (*sign-off*,
``--out`` of its own) passed 26 groups and failed four:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 50 s
           fail gds/cells: 1 cells differ between the GDS and the database: lta_quad is not drawn as in its library
   FAIL  drc          2 of 3 items passed, 1055 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

The GDS merge had looked for the partition in ``lta_quad_kr4``, beside the top's
folder, found none and gone on without it. It now takes the base partition for the
derivative and stops when a top's partition GDS is missing. ``levels`` failed because
the work folder's partition sign-off predated release 1.3's RTL, and ``record`` because
the derivative had no row yet; a clean release run settles both.

K2: a 40 um spine
-----------------

At 46 um the spine's cells filled 21.7% of its free area in K1's routed layout, so K2
tried the plan's narrowest spine, 40 um, in a copy of the work folder. It met setup with
+112.4 ps and routed with no violation, but the repaired global route left 935 gcell
edges in the detailed router's reserve, all along the spine's west side at
x = 111.7 to 112.9 um, where the partitions' events enter the lane regions. The logic
column beside the SRAMs is 22 um at 40 um, the lane regions' own width, so the other
spine logic had to share the regions' edge. The spine stays 46 um.

K3: the layout after the review
-------------------------------

The review found the channel east of the partitions 12.05 um wide (Y1), since the die
had been counted from an 11.88 um west channel while the partitions stand at
x = 11.664 um, and the die's height a rail pair short (Y2). The die is now counted from
the partitions' placed west edge, and its height rounded with a tolerance: 157.52 um by
299.16 um, 47,123 um2, channels 11.66 (west), 11.88 (east of the partitions), 11.90
(south), 11.86 (middle) and 11.88 um (north), spine 45.95 um. The layout moved a little
with the outline: its repaired global route used 243 gcell edges of the detailed
router's reserve, all at the lane regions' west side (x = 111.7 to 113.4 um), where K1
used none, and detailed routing again ended with no violation. Moving the regions 2 um
further east, tried in a copy, raised the count to 330 and was not kept. The top's
global routes in ``lta_top`` vary the same way between layouts that differ a little
(run R3).

.. list-table::
   :header-rows: 1

   * - Figure
     - K1
     - K3
   * - Die
     - 157.73 x 298.62 um, 47,103 um2
     - 157.52 x 299.16 um, 47,123 um2
   * - Setup, sign-off at SS
     - +111.4 ps
     - +114.5 ps
   * - Hold, sign-off (FF)
     - +7.3 ps
     - +5.6 ps
   * - Cell area, top's own
     - 3,183.5 um2
     - 3,264.2 um2
   * - Sign-off groups failed
     - drc, lvs, levels, record
     - levels, record
   * - Reserve used at global route
     - none
     - 243 gcell edges

``make signoff-checks-kr4`` passed on K3:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan at route
     - column, R0, channels and spine as above, SRAMs 0.02 um from the core's east edge
       facing west, 762 pins on their sides, nothing above M7, chains 8 to 10 and 11
   * - SLVT
     - partition 0.89%, top's own cells 5.25%, all 2.70%
   * - Clock at SS / TT / FF
     - insertion 476.2 ps (an SRAM clock pin), skew across the hierarchy 55.0 / 42.1 /
       38.2 ps, in each partition 34.0 / 27.3 / 25.0 ps, top's own 42.7 / 34.6 / 32.2 ps
   * - Flat timing, worst setup / hold
     - func SS +32.7 / +23.7 ps, func FF +263.0 / +8.0 ps, shift SS +186.0 / +23.7 ps,
       shift FF +525.2 / +8.0 ps
   * - Scan flush
     - 12 chains, partitions 839 to 840 flops, top 1,676, 1,665 and 1,668 on
       ``clk_core`` and 87 on ``clk_reg``, 64 of 64 bits back on every chain
   * - Hand-off views
     - port slacks within 0.28 ps of the router's; the 16 unread write-data pins timed
       from the views alone, worst +118.1 ps at slow
   * - Reset check
     - ``evt_valid`` known in 725 ``clk_core`` cycles and ``reg_ack`` in 64 ``clk_reg``
       cycles, on the RTL and on the final netlists
   * - Released netlists
     - ``lta_top``, ``lta_top_g1250`` and ``lta_top_lp`` equal release 1.3's; the bad
       case differs as it must

The views check first failed on the derivative: the open timer calls a partition pin
without a check "not a valid endpoint" when the hand-off SDC bounds it, though it still
times the path. The check now accepts that warning only on pins that a maximum delay
ends on, and only where the session shows a path timed from the bound's start to each;
a bad case whose bound ends on a pin that no path from its start reaches fails it.

The merge-queue entries, measured on the routed DEF by ``scripts/queue_spread.py``:

.. list-table::
   :header-rows: 1

   * - Top
     - Registers from their entry's median, median / widest
     - Gate from its registers' median, median / farthest
   * - ``lta_top`` (release 1.1's layout)
     - 82.1 / 147.0 um
     - 12.0 / 63.8 um
   * - ``lta_top_kr4`` (K3)
     - 16.3 / 25.2 um
     - 15.7 / 27.1 um

Each entry's registers and gate stand together in their lane's region, no density cap
is set, and the latest clock sink is an SRAM's pin at 476.2 ps, so finding R20 is closed
in the derivative. The worst of the 16 bounded write-data paths has +115.8 ps at SS
(*sign-off*, ``u_quad1/rs_wdata[26]``).

Not run on K3: the release bars (``signoff run --release``), which R12 runs on the
release commit.
