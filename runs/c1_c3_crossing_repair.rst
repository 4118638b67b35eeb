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

Register-port figures after a core reset
----------------------------------------

The Interface gave ``reg_ack`` at most 5 ``clk_reg`` cycles after ``reg_req`` outside a
core reset, and let a request wait longer only when it was in flight as ``rst_core_n``
fell or was raised while the pin was low. A request raised at the first ``clk_reg`` edge
after the pin rose was acknowledged 6 cycles after ``reg_req``. The RTL was left as it
is (no transfer is accepted while the core is in reset, and the wait is bounded); the
Interface (*Clocks and resets*, ``rst_core_n``; *Register port*) and the specification's
crossing paragraph now state the window.

The window, read from ``rtl/lta_reg_crossing.v`` edge by edge, with E1 the first
``clk_reg`` edge after the pin rises outside a synchronizer's setup window:

- E1: the first flop of ``lta_reset_flag`` takes the pin; E2: its output (the core-up
  flag) rises; E3: ``core_down_q`` falls.
- ``hold_next`` is high at E2 and E3, since ``core_down_q`` is still high there, and
  ``request_q`` takes ``reg_req & ~hold_next``. At E4 ``hold_next`` is low when the busy
  flag is low and the synchronized internal core reset shows the core running: the
  internal reset ends at the fourth ``clk_core`` edge after the rise (about 3.6 ns), and
  its two-flop synchronizer into ``clk_reg`` has it by E3.
- A request raised at E1 is registered at E4 in place of E2, two cycles late; one raised
  at E2 at E4 in place of E3, one cycle late; one raised at E3 on time. Held requests are
  all registered at E4, so ``reg_ack`` rises by E8, less than 8 cycles after the rise.
  A rise inside the setup window of the pin's synchronizer moves every step by one edge.

Measured with ``runs/reg_ack_window/reg_ack_window_tb.sv`` on ``lta_top``'s RTL of
commit ``897cedb`` (the crossing as released in 1.5), in the simulator at four threads:
clocks at their rated periods (``clk_core`` 889 ps, ``clk_reg`` 10 ns), lanes idle, 400
transfers without a core reset and 200 for each raise edge, with the pin's rise spread
over the ``clk_reg`` cycle, each a write of ``EVENT_ENABLE`` or a read of partition 0's
``TIMEOUT``, of its ``HIST_LO`` (lane 0, entry 0) or of ``FIFO_LEVEL``. Cycles count
from the edge that raised ``reg_req`` to the edge that raised ``reg_ack``:

.. list-table::
   :header-rows: 1

   * - Request raised
     - Write, ``TIMEOUT``, ``FIFO_LEVEL``
     - ``HIST_LO`` read
     - Latest ``reg_ack`` after the rise
   * - without a core reset
     - 4 cycles
     - 4 (3 transfers), 5 (97)
     - n/a
   * - at the last edge before the rise (pin low)
     - 7
     - 7 (22), 8 (28)
     - 7.98 cycles
   * - at E1
     - 6
     - 6 (23), 7 (27)
     - 7.98 cycles
   * - at E2
     - 5
     - 5 (23), 6 (27)
     - 7.98 cycles
   * - at E3
     - 4
     - 4 (22), 5 (28)
     - not held
   * - at E4
     - 4
     - 4 (10), 5 (40)
     - not held

The history read is the slowest, since the SRAM's read makes the acknowledge flag miss
a ``clk_reg`` edge in most phases; with it a request raised at E2 also exceeds 5 cycles,
so the window is the first two edges, not one. The bench is a measurement for this
record: it checks nothing and runs in no regression. It models no setup window (RTL
simulation), so the window of three edges and the 9 cycles given for a rise inside one
rest on the reading above. Only ``lta_top`` was simulated; the other tops instantiate
the same ``lta_reg_crossing`` and were not run with this bench.
