Head clock tree, routing and views
==================================

The 16-lane head at 197.64 um was taken from placement through the clock
tree, routing, the final database, the GDS and its views (``make head-place
head-cts head-route head-final head-gds head-views``), with the functional
constraints, eight threads, and both corners loaded for repair (SS for
setup, FF for hold, ``HOLD_SLACK_MARGIN`` of 25 ps). After the tree the
SDC is read again with the tree built, so the port budgets count from the
mean arrival at the flops, and timing is repaired then. The four runs
below each fixed one fault.

Pins off their tracks
---------------------

The first detailed route stopped before its first pass:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_mem.u_acc1.u_ram/rd_out[0] (fakeram_256x64).
   2434 pins have none ... 2434 pins of blocks lie on no track of their layer

The floorplan placed each SRAM at a site-grid position, which leaves its
M4 pins between the M4 tracks (pitch 0.048, offset 0.012). The macro
placement now moves every SRAM down by less than one track, here 0.012 um,
so that its first signal pin, and with it every other, is centred on a
track. The floorplan check allows a column top 0.05 um under the core edge
for this.

SRAMs that abut
---------------

With the pins on tracks the router closed all but ten markers, every one on
M4 where two stacked SRAMs abut, between a wire and the lower SRAM or
between the VDD and VSS metal at the two edges:

.. code-block:: text

   [WARNING DRT-9910] 10 violations are left after 11 rounds; this layout does not close.
   violation type: Metal Spacing  srcs: net:VDD net:VSS
   bbox = (180.4080, 113.0400) - (197.0320, 113.0880) on Layer M4

Stacked SRAMs now stand 0.096 um apart (two M4 tracks). The routes then
closed with no marker.

Insertion of the tree
---------------------

The tree was built with ``-max_skew 40``, the clock wire estimated on M5,
and the SRAM clock pins taken off the tree before it was built. The first
tree, of LVT buffers, gave 209 to 226 ps, and the same settings after the
macros moved by 0.012 um gave 314 to 334 ps, with one level more. Trial
trees from the same placement gave:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Tree's own latency
     - Spread by the timer, all derates
   * - LVT, as chosen by the tree builder
     - 314 to 334 ps
     - 72 ps
   * - LVT, slew aim 50 ps
     - 271 to 308 ps
     - 83 ps
   * - SLVT (``BUFx4`` to ``BUFx16f``)
     - 192 to 212 ps
     - 53 ps
   * - SLVT, slew aim 50 ps
     - 190 to 214 ps
     - 57 ps

The tree is now built of SLVT buffers (765 cells, well inside the 32%
limit on SLVT).

SRAMs on the register tree
--------------------------

Each SRAM clock pin was first joined to the leaf net of the nearest
ungated flop. Two SRAMs (``u_lat0``, ``u_wgt0``) landed on one
``BUFx4`` leaf up to 67 um away, which then took 86 ps, and the clock
gate behind it brought its flops to 285 ps, with a spread of 69 ps over
all flops. Each SRAM now gets a ``BUFx8`` of its own, fed from the net that
feeds the nearest ungated leaf buffer and placed halfway to the pin, so
the leaves keep their load. The SRAM pins then arrive at 145 to 242 ps at
SS, against 188 to 219 ps at the flops.

Results
-------

Figures after the final stage are from the extracted parasitics, in one
session a corner with the driving cells of the SDC (``make head-report``):

.. code-block:: text

   stage report: 6_final WC, 14204 flops, late arrival 188.1 to 219.0 ps, spread 30.9 ps
   stage report: 6_final BC, 14204 flops, late arrival 123.9 to 141.7 ps, spread 17.9 ps
   u_lanes.g_lane[5].product_held[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1244.2 1224.4   19.8 (MET)
   scan_out[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  144.8  164.2   19.4 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree, before repair
     - Tree, after repair
     - Global route
     - Final, extracted
   * - setup WNS at SS
     - -71.4 ps
     - -129.0 ps
     - +6.8 ps
     - +14.9 ps
     - +19.8 ps
   * - setup TNS at SS
     - -2,230 ps
     -
     - 0
     -
     - 0
   * - hold WNS at FF
     - +2.1 ps
     - -28.8 ps
     - +25.0 ps
     -
     - +19.4 ps
   * - insertion at SS, late derate, flops
     -
     - 202 to 230 ps (trial report)
     -
     -
     - 188 to 219 ps
   * - skew at SS, spread of late arrivals
     -
     - 28 ps
     -
     -
     - 31 ps
   * - cells, without fill
     - 55,957
     -
     -
     -
     - 66,313 (5,518 taps)
   * - utilization
     - 54.1%
     - 54.6%
     - 56.4%
     -
     - 56.3%

Repair after the tree added 9,101 hold buffers, on the SRAM inputs and on
the scan hops between flops, whose SI pins keep a hold check in functional
mode. Global routing left 11 gcell edges over their adjusted capacity, all
with free tracks, and detailed routing none of its markers. The views were
written in one session a corner without the driving cells (setup and hold
slack in those sessions: WC +19.8 and +26.9 ps, TC +139.9 and +17.9 ps,
BC +189.4 and +11.5 ps).

Sign-off's slack and electrical checks (``signoff run signoff/head.toml
--only slack,electrical``), which time all three modes at both corners from
their own extraction, passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 324 s
   PASS  slack        54 of 54 items passed, 327 s
   figures: period_ns=1.111 setup_slack_ns=0.024685 hold_slack_ns=0.020194

Open
----

No other sign-off check was run on this layout, nor were the drop, the
scan flush or equivalence of the routed netlist. The setup miss of -129 ps right after the tree, before
repair, was not traced to its paths. The placement figures are before the
tree, with ideal clocks.
