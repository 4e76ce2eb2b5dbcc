Layout pictures
===============

The pictures in this folder show both levels as built by ``make
handoff``: the engine's layout of commit 15ad07f and the head's of commit
d6bbc6b, which 08bc354 rebuilt byte for byte in its DEF and later builds
did not rebuild. The head's pictures name commit 15ad07f, where they were
drawn again from the same DEF. They are generated files:
``make pictures`` draws them again from the DEFs, route guides and
congestion reports under ``build/``, with ``scripts/layout_picture.py``
and ``scripts/congestion_map.py``. Each picture carries its own legend and
names the layout it came from. Set ``PICTURE_RUN`` to name another run,
and the scripts print the commit of the checkout they ran at.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Picture
     - Layout
   * - ``head_placed.png``
     - head after detailed placement (``3_place.def``)
   * - ``head_routed.png``
     - head after routing (``6_final.def``)
   * - ``engine_placed.png``
     - engine after detailed placement (``3_place.def``)
   * - ``engine_routed.png``
     - engine after routing and its ECO (``eco/6_final.def``)

Each standard cell is drawn at its placed size and coloured by the unit
in its instance name (``u_lanes``, ``u_column_2``, ``scan_lockup_*``,
``clkbuf_*`` and so on). A cell that synthesis or the flow left unnamed,
which is most of the logic and every hold and repair buffer, takes the
unit it shares the most signal nets with. Nets of more than 40 pins are
left out of that vote, because resets and test controls would tie every
unit together. Grey marks the few cells that no unit reaches. Where
cells are sparse the colour fades into the dark core, so the brightness
shows the density. Macros are grey outlines with their names, and the
power grid is not drawn.

The engine's pictures repeat the spine at twice the scale, west half and
east half, below the whole die. The four spine stages (``u_column_0`` to
``u_column_3``) are red, orange, yellow and green from west to east. In
the routed pictures, cyan marks the clock trunk: the routed wires of the
clock nets from the ``clk`` port (cyan square) through the trunk's
buffers and delay chains to the eight head ``clk`` pins, or in the head
through the clock buffers to the leaf clock buffers. The other clock nets
(329 in the engine, 972 in the head) are
not drawn, since at this scale they would hide the cells. The placed
pictures have no clock tree yet.

Routing congestion
------------------

``head_congestion.png`` and ``engine_congestion.png`` show GCell usage at
global route. The congestion report lists only the GCells that
overflowed, each with its capacity and usage summed over the layers of
one direction: 15 in the head (13 horizontal, 2 vertical) and 30 in the
engine. These are the red squares in white frames. The report holds no other GCell, so the coloured map behind them
comes from the route guides. For every 0.57 um GCell the colour is the
number of nets whose guides cover it on each routing layer, over the
tracks of those layers, in the fuller of the two directions. A macro's
obstruction removes its layers' tracks, and the grid straps do not. A
guide spans more GCells than the wire that follows it, so the map
over-counts, and its scale runs to 150%. Read it for where the demand
sits, and the red squares for where the router ran out of tracks.
