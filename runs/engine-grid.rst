Engine power grid
=================

The engine's IR check first ran while the head's own run had not ended,
and counted each head with its Liberty power only: 0.48% (VDD) and 0.59%
(VSS) of drop. Run again once the head's run had ended (``signoff run
signoff/engine.toml --only power,ir``, commit bf872ef), it counted each
head with the 98.2 mW of its own run, 797.8 mW in all:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.9346 % (at most 1.4), 18.5 mV at u_head_5 (346.399, 94.573)
         fail drop/VSS: 2.9695 % (at most 1.4), 18.7 mV at u_head_7 (761.695, 93.229)

The check's voltage report lists each head as one node near its centre,
so the figure could have come from a whole head's 155 mA entering the grid
at one point. To tell, ``signoff/scripts/grid_drop.py`` solves the
engine's M7, M8 and M9 straps and the vias between them from the routed
DEF, with the sign-off's sheet and cut resistances, the bump points of the
configuration held at the supply, and each head's current spread evenly
over its feed vias (the 1,145 VDD and 1,072 VSS V6 vias where the engine's
M7 straps land on the head's M6 pins). It read worse, not better:

.. code-block:: text

   grid drop: VDD M7: worst 24.71 mV over 17830 nodes
   grid drop: VDD M8: worst 24.51 mV over 10121 nodes
   grid drop: VDD M9: worst 24.07 mV over 3798 nodes
   grid drop: VDD u_head_3: 1145 feed vias, worst 24.75 mV (3.929%) at (859.7, 429.6)

So the drop is real, and nearly all of it builds up on M9 and M8 between
the bumps, worst at the die's north, south and east edges. Eight rows of
bumps at 50 um left strips of 44 um at the north and south edges with no
bump, and M9 straps of 1.6 um at 10 um (and M8 of 1.6 um at 10.8 um per
net) spread a bump's current with about 2.5 ohms a square.

Fix
---

* The bump array has as many rows and columns as fit with every 20 um pad
  inside the die: 9 rows by 17 columns (was 8 by 17), so the edge strips
  are 19 um at the north and south.
* M9 straps are 3.8 um wide at 10 um (1.2 um between VDD and VSS, above
  the 1.0 um that wide metal needs).
* M8 straps are 1.68 um wide at 5.4 um per net (1.02 um apart; M8 is at
  most 2.0 um wide).

Trial widths were judged with the grid check on the old layout, with the
bump rows changed and the strap widths scaled, before the engine was
rebuilt:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop at a head's feed vias
   * - as built (8 bump rows, M9 1.6 um, M8 1.6 um at 10.8 um)
     - 3.93%
   * - 9 bump rows
     - 2.27%
   * - 9 bump rows, M9 3.8 um
     - 1.62%
   * - 9 bump rows, M9 3.8 um, M8 conductance doubled
     - 1.13%

On the rebuilt engine (commit b3bd0b8, layout in the whole-run build), the
grid check reads 1.03% (VDD, head 7) and 1.09% (VSS, head 7) against the
engine's 1.4%. The sign-off, with each head counted at the 98.18 mW of
its own run (``power.macro_mw``, since the head's run no longer matched
its rewritten files), passes:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 308 points of power.sources; VSS at the 304 points of power.sources
   figures: power_mw=797.89 ir_drop_pct=1.227 ir_drop_mv=7.731

With the head's own 0.53%, the drop from a bump to a head's cells is
1.76% at the virus power, or 2.2% at 1.25 times it, against 3%.

The rebuilt engine's netlist differs from the first layout's, since its
repair ran again. Timing, electrical, clocks, constraints, placement,
routing, grid, LVS, structure, equivalence, RTL comparison, crossings and
gate-level simulation were run again on it (``--only``) and pass. Setup
slack fell from +107.4 ps to +3.9 ps at SS, on a head's scan output into
its lockup latch, which closes on the falling edge; hold is +20.3 ps at
FF. Flat timing over both levels gives +7.0 ps of setup at SS and +20.8 ps
of hold at FF in every mode, 491.2 ps of insertion and 50.4 ps of skew.

IR maps
-------

Drawn by ``make ir-maps`` (``scripts/ir_map.py``), each pixel the worst
node in it, blue for no drop and red at the level's share (6.3 mV for the
head, 8.82 mV for the engine). The head's maps are from its sign-off run
(every cell pin, fed at the M7 crossings); the engine's are from the grid
check's nodes on M7 to M9 and the heads' feed vias, since the sign-off's
voltage report holds only cell pins and one node a head.

.. list-table::

   * - .. image:: ir_head_VDD.png
          :width: 200
     - .. image:: ir_head_VSS.png
          :width: 200
   * - head VDD, worst 3.13 mV
     - head VSS, worst 3.37 mV
   * - .. image:: ir_engine_VDD.png
          :width: 290
     - .. image:: ir_engine_VSS.png
          :width: 290
   * - engine VDD, worst 6.51 mV
     - engine VSS, worst 6.88 mV

The captions give the figures of the pictures as first drawn here. The
pictures have since been drawn again from later runs, and now show the
release build (record *Power-virus IR drop*, section *Release build*).

Not run on the new grid: DRC (wide M8 and M9 straps and their via arrays
are new shapes for the deck).
