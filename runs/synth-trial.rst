First synthesis
===============

The head was synthesized at ``LANES`` = 32 and 16, and the engine's own
logic with every head as a black box, all at the slow corner (SS, 0.63 V,
100 C) with LVT and SLVT cells, against the functional constraints at
1111 ps. The head comes out at 2.2 times its planned cells at 32 lanes and
1.6 times at 16, while the engine lands on its plan.

.. code-block:: text

   make synth-head BUILD=/var/cache/iora-mla/synth/build
   make synth-head BUILD=/var/cache/iora-mla/synth/build16 SYNTH_HEAD_PARAMETERS=LANES=16
   make synth-engine BUILD=/var/cache/iora-mla/synth/build

Results
-------

Cells include the 12 memories of a head, whose area is 11,695.5 um2. The
slack is the synthesis estimate of the layout (buffers at ports and on
wide nets, an estimated clock tree); the ideal-clock slack before any
repair is given beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Area (um2)
     - Cell area (um2)
     - SLVT
     - Slack, estimate
     - Slack, before repair
   * - head, 32 lanes
     - 62,177
     - 18,167
     - 21,483.0
     - 9,787.5
     - 4,821 (7.8%)
     - +42 ps
     - -147 ps
   * - head, 16 lanes
     - 45,405
     - 14,161
     - 19,072.3
     - 7,376.8
     - 2,239 (4.9%)
     - +16 ps
     - -89 ps
   * - engine, own logic
     - 13,713
     - 6,102
     - 2,436.2
     - 2,436.2
     - 26 (0.2%)
     - +7 ps
     - +42 ps

.. code-block:: text

   head 32:  cells 62165 slvt 4821 share 7.8%
   head 16:  cells 45393 slvt 2239 share 4.9%
   engine:   cells 13705 slvt 26 share 0.2%

These count standard cells only, without the memories and the black boxes.

Size
----

The plan counts about 28,000 cells and 4,200 um2 of cells for a head at
54% utilization of a 173 um square. At 32 lanes the head has 2.2 times the
cells and 2.3 times the cell area, before scan, the clock tree and hold
buffers. With the memories it fills 72% of the core area already. At 16
lanes it is still 1.6 times the cells (64% of the core). The head's limits
set its size at 56,000 cells, which 32 lanes exceeds and 16 lanes does not.
Neither fits the floorplan's utilization, so the head needs smaller RTL or
a larger floorplan before layout.

Registers make up 18,167 of the cells at 32 lanes. A second build kept the
units apart to count their cells (68,063 in all, since no logic crosses a
unit's border there):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 32 lanes, units apart
     - Registers, 32 lanes
     - Registers, 16 lanes
   * - lane array (``u_lanes``)
     - 20,710
     - 3,294
     - 1,654
   * - memories, pin registers and write buffers (``u_mem``)
     - 11,295
     - 4,223
     - 4,223
   * - drain (``u_drain``)
     - 8,297
     - 879
     - 879
   * - scores (``u_score``)
     - 7,813
     - 2,727
     - 1,688
   * - attention (``u_attend``)
     - 5,478
     - 2,172
     - 1,145
   * - requantizer (``u_requant``)
     - 5,302
     - 2,408
     - 2,408
   * - accumulator (``u_acc``)
     - 5,123
     - 1,374
     - 1,378
   * - softmax (``u_softmax``)
     - 1,727
     - 637
     - 337
   * - expansion feed (``u_expand``)
     - 1,228
     - 325
     - 323
   * - flush (``u_flush``)
     - 922
     - 98
     - 96
   * - controller (``u_ctrl``)
     - 90
     - 22
     - 22

Keeping the register polarity costs little here: a build that may store
complements had 62,038 cells against 62,177.

Long paths
----------

The layout estimate puts the latest head paths in the lane array:

.. code-block:: text

   u_lanes.zero_add[17] to u_lanes.qk_sum[59]            slack +42 ps (32 lanes)
   u_lanes.shift_add[0] to u_lanes.g_lane[4].pv_value[31] slack +51 ps (32 lanes)
   u_lanes.zero_add[1]  to u_lanes.qk_sum[19]            slack +16 ps (16 lanes)
   u_drain.operand[0]   to u_drain.u_mul_low.s1_part_low[30] slack +21 ps (16 lanes)

Before repair the worst path runs from ``u_requant.group[0]`` to
``u_requant.vmax[*]`` (-147 ps): a chain of seven full adders, then one
enable that loads 136 registers (297 ps unbuffered). It meets once that net
is buffered, but it is the first path to shorten. In the engine the latest
path runs from ``u_input.skid_valid`` to ``u_input.query_count[*]`` with
7 ps to spare. The path from ``hresetn`` into the ``clk`` synchronizer of
the fabric reset had 21 ps under a plain 1111 ps crossing bound, because
its 1000 ps outside count too; its bound is now 2111 ps.

Checks
------

The early sign-off run took each synthesized netlist with the constraints
of all three modes and passed them (``sdc``, ``constrained`` and
``exceptions``), the engine's with the heads still without a timing view.
The head's synthesized netlist was proved equal to its RTL by the same
equivalence job that will check the placed head, with ``scan_en`` held at
0 and ``scan_out`` taken off both sides.

.. code-block:: text

   head:   PASS  sdc 29 of 29, constrained 26 of 26, exceptions 3 of 3; timed_endpoints=60051
   engine: PASS  sdc 30 of 30, constrained 16 of 16, exceptions 3 of 3; excepted_endpoints=519
   equivalence of the head's netlist: EQUIVALENT (exit 0), 12 memories compared at their pins

The RTL kept changing during the run. A rebuild of the head at 32 lanes
for the equivalence check gave 62,610 cells, 18,222 registers and 10 ps of
estimated slack, with the latest path from
``u_lanes.g_lane[25].product_held[0]`` to ``u_lanes.qk_sum[79]``.

Not checked
-----------

The netlists were not placed, so every slack here is the synthesis
estimate. The engine's paths into and out of the heads were timed against
the guess for a black box, not a view of the head. The crossing entries of
the engine's sign-off configuration can only be checked on a layout.
