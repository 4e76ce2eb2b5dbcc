Engine placement on a stand-in netlist
======================================

The engine flow was brought up to placement on a stand-in engine (4,656
cells, 1,723 flops, a four-stage broadcast pipeline along the spine, a
result chain and a small ``hclk`` register file), kept outside the
repository, with eight heads as hardened blocks. The heads' LEF and slow
timing view came from the stand-in head placed at 173.88 um
(``head-place-placeholder``). The run brought up the engine's floorplan,
grid and chains, and tried an order of the heads in the south row that the
engine's first synthesis then overturned (``engine-place-synth``).

Order of the heads
------------------

In the first run heads 4 to 7 stood west to east in the south row, like
heads 0 to 3 in the north row. Engine chain k runs through chain k of heads
0 to 7 and leaves head 7 for ``scan_out[k]`` on the west edge, so every
chain crossed the whole engine back to its port. The repair strung each of
those nets with buffers, 15 and more in a row:

.. code-block:: text

   net746   ( g_head[7].u_head scan_out[0] ) ( rebuffer7752 A )
   net7752  ( rebuffer7752 Y ) ( output746 A )
   net6626  ( output746 Y ) ( load_slew10398 A )
   ...      ( rebuffer8041 Y ) ( rebuffer8045 A )

The second run placed the south row east to west (head 4 at the east end,
head 7 at the west end), so that the chains ran round the engine and ended
beside their ports. That order was dropped again once the real engine was
placed, because the engine's spine serves heads k and k + 4 from one
column stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Heads 4 to 7 west to east
     - Heads 4 to 7 east to west
   * - setup WNS at placement
     - -271.9 ps
     - -217.8 ps
   * - setup TNS
     - -1,954 ps
     - -1,529 ps
   * - hold WNS
     - +68.5 ps
     - +50.1 ps
   * - trial global route, edges over the adjusted capacity
     - 486
     - 356
   * - cells, with taps and repair
     - 20,103
     - 19,163
   * - floorplan check
     - 12 failures (chains not traced to their ports, M7 straps not found)
     - pass

In both runs the worst paths end at the heads' ``scan_en`` pins, which the
stand-in constraints time at 200 ps against the head model's setup. The
project's constraints hold ``scan_en`` by case analysis, so these paths say
nothing of the engine. The first run's check failures were faults of the
check itself (too short a search through repair buffers, and a test that
wanted M7 straps to span a head's whole height, where the grid stops them
1.4 um short); both were mended before the second run.

Nothing was routed, and the grid was not analysed for drop.
