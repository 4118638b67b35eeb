C1 to C3: the register crossing's repair in the tops
=====================================================

The register crossing let a request that a core reset met before ``reg_ack`` be served
in the cycles before the core's internal reset, cleared by that reset and still
acknowledged, and let ``reg_ack`` rise while ``rst_core_n`` was low. The
``core_reset_sweep`` run of the testbench, which drops ``rst_core_n`` at every core
cycle of a write and of a read, failed on the released RTL at offsets 8 to 39 of writes
and reads and 14 to 50 of a history record's two reads, with ``reg_ack`` during the reset
from offset 20 on. The repaired crossing (specification, *Clocks and resets*) passes it.
The crossing is in every top, so the four tops' layouts had to change, while the
partitions and their late-change revisions stay as released. Figures are the flow's
final report at SS with hold the worse of SS and FF (*flow*), or sign-off's where
marked. Every layout stage ran at four threads.

C1: new layouts from the repaired RTL
-------------------------------------

Each top was laid out again from synthesis with the first form of the repair, whose
busy flag also carried the internal core reset. The same flow was run on release 1.4's
RTL (commit ``6d26436``) beside it.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.4's RTL
     - Repaired RTL
   * - ``lta_top``
     - +19.0 ps, hold +9.7 ps
     - -107.6 ps, TNS -11,381.9 ps
   * - ``lta_top_g1250``
     - +61.1 ps, hold +8.8 ps
     - -36.7 ps, TNS -1,280.9 ps
   * - ``lta_top_lp``
     - not run
     - +1.8 ps, hold +10.1 ps (release 1.3: +39.1 ps *sign-off*)
   * - ``lta_top_kr4``
     - not run
     - +68.7 ps, hold +8.1 ps; +83.5 ps and +6.4 ps *sign-off*

The repair adds 22 cells to about 17,000, yet it moved placement and the clock tree
far more. In ``lta_top`` the routed top read +2.9 ps, but the FIFO head's 83 registers,
hung 25 ps late on the leaf buffers below their clock gate, were each moved one buffer
up by the port-register step of the route stage, onto the gate's own net, and setup
fell to -460.6 ps before the last repair. In the grade the repair on global routes took
setup from -104.4 to -199.0 ps: the global route overflowed its reserve-adjusted
capacity by 9,516 tracks at the west end of the east middle channel, against 3,759 on
release 1.4's RTL, and the merge's select-to-record paths came out 36 ps short.

C2: the clock gate moved instead of its registers
-------------------------------------------------

The port-register step was changed to walk up from a late register through its leaf
buffers and move the clock gate above them, once. ``lta_top`` then moved two cells, but
finished at -123.8 ps with hold -26.1 ps: the merge's record register took its clock
127 ps before its select registers, through another branch of the rebuilt tree. Each
top's closure would have had to be found again on a placement that differs in every
region, so the change was taken out and the released layouts kept.

C3: the repair as an ECO on the released layouts
------------------------------------------------

The tops are laid out from release 1.4's RTL and each finish splices the repair
(``flow/common/crossing_eco.tcl``, ``eco/crossing_repair_splice.v``): the reset pin's
flag synchronizer, ``core_down_q``, ``hold_q``, ``busy_q`` and the busy flag's
synchronizer with their gates, 22 cells beside the crossing on its nearest leaves and in
its chains, with only the touched nets routed again, together with the spares'.

The first try reused the core reset's synchronizer into ``clk_reg`` for the busy flag.
Its first stage samples the core reset on the trunk net at the root of the reset's tree,
which had to be routed again without it, and the finish read -63.5 ps at
``u_lane_stage.valid_1[2]``: the root's inverter went from 31.4 to 106.6 ps. The RTL
was revised so that the core reset's synchronizer stays and releases the hold, and the
busy flag carries the synchronized request and the acknowledge flag alone (commit
``9bf5476``); the bench's reset runs pass on it. The ECO then touches no net of the
reset tree, and each top finishes as its base:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup, hold (*flow*)
     - Cells added
   * - ``lta_top``
     - +19.0 ps, +9.7 ps
     - 22
   * - ``lta_top_g1250``
     - +61.1 ps, +8.8 ps
     - 22 (one repair buffer on the running level followed)
   * - ``lta_top_lp``
     - +40.8 ps, +8.7 ps
     - 22
   * - ``lta_top_kr4``
     - +106.1 ps, +8.0 ps
     - 22

The new flops take the names of the repaired RTL's synthesis, and each top's final
netlist is proved equal to the repaired RTL with the partitions as boxes at every
compare point (``make prove-tops``): ``lta_top`` 2,001 of 2,001 points, the derivative
1,231 of 1,231.
