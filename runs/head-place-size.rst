Head placement of the first synthesis: size
===========================================

The head's first synthesis at 32 lanes was placed with the flow's settings
at the planned 173.88 um, and again at 209.52 um, the size that holds 54%.
The netlists came from the synthesis runs of the first synthesis (62,177
and then 62,610 cells) and the constraints were the functional ones
(``constraints/head_func.sdc``). The RTL then moved to 16 lanes, and that
netlist (45,455 cells) was placed at 173.88 um and at 197.64 um. The runs
showed that the head cannot hold its planned utilization at the planned
size with either lane count.

Cause
-----

Synthesis gives about 9,550 um2 of cells where the plan counted 4,200.
Scan adds 0.073 um2 to each of the 18,167 flops, and the repair at placement
and the taps add the rest, so 11,630 um2 of cells sit beside 11,958 um2 of
SRAMs. At 173.88 um that fills 79% of the core. The placer then filled the
channels between the columns and the lane region alike, and the trial
global route found 263 gcell edges over their adjusted capacity.

.. code-block:: text

   [INFO DPL-0009] Utilization: 79.2%
   place report: 72176 cells, area 23589 um2 with macros, utilization 79.0%
   [INFO GRT-9010] 263 gcell edges exceed the adjusted capacity by 263 tracks; all have free tracks.

Holding 54% needs a core of (11,958 + 11,630) / 0.54 = 43,680 um2, that
is 208.98 um on a side, and a die of 209.52 um. The columns keep their
168 um against the north edge, and the extra 36 um form a band along the
spine edge for the input stage, the drain and the lanes. The corridors,
where every other M6 pair is left out, first ran down into that band; they
now stop 1.08 um below the columns, so the band keeps the whole M6 grid. At 209.52 um the
same settings placed the head at 54.4% with 48 edges over the adjusted
capacity. A head of 209.52 um makes the engine 909 x 461 um, still 1.97
to 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 173.88 um, first netlist
     - 209.52 um, first netlist
     - 173.88 um, second netlist
     - 209.52 um, second netlist
   * - cells, with taps and repair
     - 72,176
     - 73,416
     - 72,879
     - 73,764
   * - area with SRAMs
     - 23,589 um2
     - 23,634 um2
     - 23,643 um2
     - 23,665 um2
   * - utilization
     - 79.0%
     - 54.4%
     - 79.2%
     - 54.5%
   * - setup WNS at placement
     - -71.9 ps
     - -20.0 ps
     - -25.7 ps
     - -72.8 ps
   * - setup TNS
     - -1,492 ps
     - -268 ps
     - -274 ps
     - -1,569 ps
   * - hold WNS
     - +17.4 ps
     - +20.7 ps
     - +17.1 ps
     - +28.8 ps
   * - trial global route, edges over the adjusted capacity
     - 263
     - 48
     - 26
     - 5, and none once the corridors stopped at the columns' foot
   * - floorplan check
     - utilization fails
     - pass
     - utilization fails
     - pass

At 16 lanes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 173.88 um
     - 197.64 um
   * - cells, with taps and repair
     - 55,495
     - 56,070
   * - area with SRAMs
     - 20,880 um2
     - 20,903 um2
   * - utilization
     - 69.9%
     - 54.1%
   * - setup WNS at placement
     - -67.8 ps
     - -50.9 ps
   * - setup TNS
     - -1,964 ps
     - -465 ps
   * - hold WNS
     - +19.4 ps
     - +21.8 ps
   * - trial global route, edges over the adjusted capacity
     - 20
     - 1
   * - floorplan check
     - utilization fails
     - pass

Setup at placement moves by 50 ps from one netlist to the next and does not
follow the size, so it decides nothing here. Utilization and the crowding
of the trial route do follow it.

Worst paths
-----------

At 173.88 um the worst paths ended inside the lanes
(``u_lanes.g_lane[21].product_held[15]``, -71.9 ps) and in the score
(``u_score.score[0]``, -67.7 ps) with the first netlist, and in the drain's
multipliers (-25.7 ps) with the second. With the second netlist at
209.52 um they end on the address pins of the east weight SRAM:

.. code-block:: text

   u_mem.u_wgt2.u_ram/addr_in[7] (fakeram_256x128)   1026.00  1098.84  -72.84 (VIOLATED)
   u_mem.u_wgt2.u_ram/addr_in[0] (fakeram_256x128)   1026.00  1098.50  -72.50 (VIOLATED)

One address feeds the four weight SRAMs, two in each inner column, 82 um
apart. A copy of the address register for each inner column would shorten
that wire by half.

Open
----

The head's size is fixed at RTL freeze and the settings keep 173.88 um
until then, so ``make check-floorplan`` fails on utilization for either
netlist. At 16 lanes the head needs 197.64 um and the engine 862 x 437 um. The
setup misses at placement are before the clock tree and timing repair, and
nothing was routed. The grid was not analysed for drop at either size.
