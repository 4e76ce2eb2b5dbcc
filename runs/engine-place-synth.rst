Engine placement of the first synthesis
=======================================

The engine's first synthesis (13,713 cells of its own, 6,102 flops) was
placed with its functional constraints (``constraints/engine_func.sdc``)
and eight heads as hardened blocks. The heads' LEF and slow timing view were
written from the first head synthesis placed at 173.88 um
(``head-place-size``), before any clock tree, so the heads' timing is an
estimate. The run decided the order of the heads.

Order of the heads
------------------

The first run kept the order of the stand-in runs: north row heads 0 to 3
west to east, south row heads 4 to 7 east to west. The engine's spine has
one stage per column (``u_column_0`` to ``u_column_3``), and column k serves
heads k and k + 4, north and south of it. In that order heads 3 and 7
stood at opposite ends of the engine, so each column stage pulled 256-bit
result buses across the die:

.. code-block:: text

   u_column_3.res_data[247]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1027.90  1528.99  -501.09 (VIOLATED)
   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill,
   up to 463% near (310.1, 241.7) um.

The floorplan now places head k + 4 under head k, both rows west to east.

.. list-table::
   :header-rows: 1

   * - Figure
     - South row east to west
     - Heads k and k + 4 in one column
   * - setup WNS at placement
     - -501.1 ps
     - -247.1 ps
   * - setup TNS
     - -100,289 ps
     - -1,609 ps
   * - hold WNS
     - +26.3 ps
     - +17.4 ps
   * - cells, with taps, repair and lockup latches
     - 39,775
     - 24,372
   * - trial global route
     - 12% of the die over capacity, up to 463%
     - 25 edges over the adjusted capacity, all with free tracks
   * - floorplan check
     - pass
     - pass
   * - run time at 8 threads
     - 8 min 20 s
     - 3 min 30 s

Scan outputs
------------

With the heads in columns, the worst paths end at the engine's scan
outputs:

.. code-block:: text

   scan_out[6] (output)   576.00   823.07  -247.07 (VIOLATED)
   scan_out[3] (output)   576.00   820.52  -244.52 (VIOLATED)

Chain k leaves head 7, at the east end of the south row, and runs 700 um
back to its port on the west edge, against a budget of 500 ps at the port.
The engine's RTL drives ``scan_out`` with no register of its own. Chain k
also jumps 590 um from head 3 (north-east) to head 4 (south-west), through
a lockup latch, which has a whole cycle. The spine's share of each chain
now starts and ends at the west edge (bands by y, walked east and back), so
no other hop of a chain is long.

Heads of 197.64 um
------------------

With the heads at the size that holds 54% at 16 lanes (``head-place-size``),
the engine grows to 861.84 x 437.4 um (1.97 to 1). The same netlist and
settings placed it with WNS -289.0 ps and TNS -1,957 ps, again at the scan
outputs, now 800 um from head 7 (``scan_out[3]``, -289.0 ps), hold
+17.7 ps, 26,238 cells and 26 edges of the trial route over their adjusted
capacity. The floorplan check passed.

Open
----

A register for each ``scan_out`` at the west edge, or heads visited 0 to 3
and then 7 to 4, would remove the long hop to the port; both change the
plan (section Scan chains), so neither is done here.
Nothing was routed, the grid was not analysed for drop, and the heads'
views are from a placed, not a routed, head.
