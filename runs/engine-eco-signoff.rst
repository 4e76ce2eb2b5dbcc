Engine hold ECO and first sign-off
==================================

The routed engine (``engine-cts-route``) closed setup with 77.5 ps to spare
at SS, but one scan hop missed hold at FF after extraction:

.. code-block:: text

   u_output.g_entry[3].word[257]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  367.1  355.5  -11.6 (VIOLATED)
   u_output.g_entry[6].word[231]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  364.3  367.8    3.5 (MET)

Both are SI pins of the output FIFO, fed by the previous flop of the chain
a few microns away. Hold repair after the tree had left them 25 ps clear
on the placement estimate, and the routed wires took that margin back.

ECO
---

``make engine-eco`` runs ``flow/engine/eco.tcl`` on the final database as
a flow variant of its own (``eco``), then the final report of that variant
(extraction, database, DEF, netlist and SPEF) and the stage report at SS
and FF. The script reads the final database with the SPEF at both
corners and finds every hold end under 10 ps at FF whose setup slack at
SS can pay for a delay cell. It puts an ``HB3xp67`` before each such pin
(``insert_buffer -load_pins`` with ``-buffer_name`` and ``-net_name``),
legalizes with every other cell locked, drops the wires of the touched
nets, and routes them again by an incremental global route and a detailed
route. The rows are then filled and the supplies connected again. The GDS
(``make engine-gds``) is streamed from the variant.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Final
     - ECO
   * - setup WNS at SS
     - +77.5 ps
     - +77.5 ps
   * - hold WNS at SS
     - -0.8 ps
     - +42.7 ps
   * - hold WNS at FF
     - -11.6 ps
     - +10.4 ps (an untouched end)
   * - setup WNS at FF
     - +293.2 ps
     - +293.2 ps
   * - router markers
     - 0
     - 0
   * - heads' clock pins at SS
     - 287.2 to 297.5 ps
     - 287.2 to 297.5 ps

GDS
---

The GDS step merges the head's GDS (``ADDITIONAL_GDS``). The merged file
holds eight ``mla_head`` instances, each at the place and orientation of
the DEF (heads 0 to 3 R0 at y 238.736, heads 4 to 7 mirrored at y 1.032).
Of the 8 x 583 signal pins of the heads on M5, 4,650 meet engine metal on
M5 in the GDS. The 14 others are ``act_phase[1:0]`` of heads 1 to 7, which
the engine leaves open because it reads the phase of head 0 only.

Sign-off
--------

``signoff/engine.toml`` now names the ECO's DEF and GDS, and its
``[power]`` table holds the bump feed points of the floorplan, two points on
each M9 strap under every pad. The first run was ``signoff run
signoff/engine.toml --only timing,layout,decks``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1115 s
   FAIL  electrical   16 of 19 items passed, 1112 s
           fail slew/func/SS: 32 pins over; worst load_slew12768/A 0.3257 ns (at most 0.32),
           u_column_2.u_result_gate.u_icg/SE 0.3256 ns (at most 0.32)

Sign-off times hold at 6.8 ps at FF (a scan input into the output FIFO)
and setup at 516.7 ps at SS in every mode. The slew fault is one net of the
``scan_en`` tree, a ``BUFx2`` (``rebuffer1039``) that drives the SE pins of
31 flops and a clock gate in ``u_column_2``. The functional constraints
hold ``scan_en`` at 0 by case analysis, so the flow's timer gives that net
no slew and repair never saw it, while sign-off limits slew in every mode.
Timed with the test enables free, the flow read 334 ps there. The ECO now
also finds every net within 20 ps of the 320 ps limit with the test enables
free, and doubles the drive of its buffer: ``rebuffer1039`` (334 ps) and
``rebuffer917`` (306 ps) go from ``BUFx2`` to ``BUFx4``.

The other checks of that run passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, parasitics, corners, macros, routing
     - pass
   * - slack (three modes, SS, TT and FF)
     - pass, setup 516.7 ps at SS, hold 6.8 ps at FF
   * - clocks, exceptions, constrained, sdc
     - pass
   * - power
     - pass, on the virus window from 163,378 to 163,516 ns
   * - ir, from the 272 bump points of each rail
     - pass, VDD 0.48% and VSS 0.59% against the engine's 1.4%
   * - antenna
     - not applicable, the kit has no antenna rules

Open
----

The slew fix is in ``flow/engine/eco.tcl`` and was tried on a scratch
variant (routed with no marker), but the ``eco`` variant, its GDS and the
sign-off were not yet run again with it. The electrical check must then be
run again on its own (``--only electrical``).

DRC and LVS of the engine had not finished when this record was written.
DRC reads a fifth of the 10 um windows of the die, about 760 of them, at
about a minute a window on six cores.

The drop figures hold the heads at the power that their Liberty views
give, since the head's own sign-off run had not finished, so they are
estimates. The heads' clock pins stay 17 to 28 ps late against the engine
segment's 270 ps, although every flop is reached within the 590 ps total.
Flat timing across both levels was not run here.
