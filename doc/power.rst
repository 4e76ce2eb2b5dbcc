IORA-MLA power and IR drop
==========================

The engine draws about 0.8 W at SS, 0.63 V and 900 MHz, and nearly all of
it in the eight heads. The twelve SRAMs of a head draw about 82 mW of its
99 mW. Static IR drop is held to 3% of 0.63 V per rail at 1.25
times the power-virus power. The drops of the two levels add, so the
limit is shared out: 1.0% for the head, from the engine's M7 crossings on
its M6 pins to its cells, and 1.4% for the engine, from the bumps to the
heads' pins and to the spine's cells. At the power that sign-off measures
the two shares together are 2.4%, since static drop is linear in current
and 2.4 times 1.25 is 3.

Power virus
-----------

The specification defines the power virus as all eight heads attending on
dense random operands, with no zero probabilities, while the next tile
expands and the latent broadcast toggles every cycle. The power of both
levels is analysed over a window of the testbench's power-virus run
(``+test=virus +case=tests/cases/virus``), on the final netlist with its
extracted parasitics. Until commit d5b3428 it was a window of the
sustained workload run (``+test=workload +case=tests/cases/workload``),
which falls short of the definition, as below.

Each of the two runs holds one latent tile back and releases it when ``STATUS.phase``
shows PV and PAIRS (the pairs whose expansion every head has finished)
reaches a count. The tile then streams at one beat a cycle. The window is
the longest run of that tile's beats in consecutive cycles, at least 100
cycles, and the run prints its first and last beat as ``FIGURE
virus_start_ns`` and ``FIGURE virus_end_ns``. The power check of each level
counts the activity between those two times. A second window, ``qk``,
holds another tile until ``STATUS.phase`` shows QK^T, and the head's run on
it (``-D window=qk``) shows whether the score phase draws more than the PV
phase.

You can check what the heads do in a window with the virus census, a build
of the same bench that probes each head's phase, expansion, probabilities
and broadcast pins (``make virus-census``). It prints one line a head and
the phase of every cycle, and fails the run unless every head attends and
expands in every cycle of the window, no probability that reaches the
lanes is zero, and the broadcast pins change in every cycle. The sign-off's
own bench may not reach inside the design, so the census stays out of it.
Add plusargs for other windows, for example
``make virus-census VIRUS_CENSUS_ARGS="--plusargs +virus_pairs=5"``.

The census shows that the workload run's window falls short of the
definition (record *Power-virus IR drop*). With four pairs expanded, the
heads attend pair 3, the diagonal pair of query tile 2, whose causal mask
gives zero probabilities. The next expansion runs and the broadcast
changes in every cycle. Holding the tile for five pairs gives the
off-diagonal pair 4 with no zero probability, but the last expansion then
waits for the tile that streams. A job of three query tiles has no pair
that can hold all three, because the query beats of a query tile follow
its diagonal latent tile in the stream. A job of four or more query tiles
has such pairs.

The testbench's virus run (``+test=virus +case=tests/cases/virus``) takes
the shortest of them. It runs a job of four query tiles, holds latent
tile 6 until PV with five pairs expanded, and ends once that tile is in.
In the sign-off's simulation its window of 128 cycles runs from
163,369.773 to 163,510.870 ns and lies in pair 4. The census passes at
every head in the four-state simulator's run of the same case, whose
window opens at 202,058.126 ns (record *Power-virus IR drop*, section
Virus run). The census was not run on the sign-off's window. The run fails by itself when what
the ports show falls short of the definition (*Engine testbench*, section
Power-virus run). Both levels take their power and IR drop from it
(``[power]`` in ``signoff/head.toml`` and ``signoff/engine.toml``).

Feeding the heads
-----------------

Each head's grid has M1 and M2 rails, M5 straps and M6 straps, and the M6
straps are its supply pins. The engine lays M7 straps across every head at
the same offsets from the head's origin, and V6 vias join them to the
head's M6 pins wherever they cross. These feed vias are the only way a
head's current enters the engine's grid.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Fed at
     - Head current
   * - head sign-off (``signoff/head.toml``)
     - 1,092 VDD and 1,072 VSS points on the head's M6 pins, where the
       engine's M7 straps cross them, held at the ideal supply
     - every cell and SRAM pin of the head
   * - engine sign-off (``signoff/engine.toml``)
     - 308 VDD and 304 VSS points on M9 under the bumps
     - each head as one node near its centre, at its own run's power
   * - engine grid check (``make grid-drop``)
     - the same bump points
     - each head's power spread evenly over its 1,145 VDD and 1,072 VSS
       feed vias

The engine's sign-off draws each head as a single node, so its worst drop
sits on those nodes and is not the drop that the layout has. The grid
check solves the engine's M7, M8 and M9 straps and the vias between them
from the routed DEF, with the sign-off's sheet and cut resistances, and
gives the drop at every feed via. The engine's share is the larger of the
grid check's worst feed via and the sign-off's worst spine cell.

SRAM power
----------

The SRAMs have abstract models, so their power is an estimate. Each one
draws the specification's figure for full access at 900 MHz on top of
what its Liberty view states (about 2.55 mW of clock and leakage), whether
it is accessed in the window or not.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Stated (mW)
     - Liberty (mW)
     - Used (mW)
     - In a head
   * - 256x128 (``fakeram_256x128``)
     - 5.5
     - 2.55
     - 8.05
     - 6
   * - 256x64 (``fakeram_256x64``)
     - 3.5
     - 2.55
     - 6.05
     - 4
   * - 128x64 (``fakeram7_128x64``)
     - 2.0
     - 2.55
     - 4.55
     - 2

A head's SRAMs draw 81.8 mW in the virus run's window, and its logic 17.2 mW.

Figures
-------

The virus run's figures come from the build of commit 15ad07f: from the
sign-off runs of both levels, each head counted at the head's power, and
from the grid check (``make grid-drop``). The QK^T window's come from the
build of commit 08bc354, from the head's run on that window (``-D
window=qk``) and an engine run from a copy of its configuration with that
window and the head's QK^T power. The records *Engine: query tiles
ahead of their latent tiles* and *Engine: surplus query beats and STATUS
pairs* have the whole tables, drawn by ``scripts/ir_table.py``, and the
maps are drawn by ``make ir-maps``.

.. list-table::
   :header-rows: 1

   * - Window
     - Head
     - Engine
     - Worst sum to a head's cells
     - At 1.25 times
   * - virus run, 163,369.773 to 163,510.870 ns
     - 99.04 mW
     - 804.86 mW
     - 10.30 mV (1.64%, VSS)
     - 12.88 mV (2.04%)
   * - QK^T, 85,675.321 to 85,816.418 ns of the workload run
     - 99.31 mW
     - 806.96 mW
     - 10.32 mV (1.64%, VSS)
     - 12.90 mV (2.05%)

The limit is 18.9 mV (3%). The two windows bind alike: the QK^T window
reads 0.02 mV more. The spine's own cells
draw about 12.5 mW.

What could change the result
----------------------------

* The window. The virus run's window meets the definition at every head
  by the census, but it is one window of one case: other operands, or a
  window in which the broadcast and the SRAMs switch more, can draw more.
  A head's logic draws 17.2 mW of its 99.0 mW. The worst sum at 1.25
  times stays under 3% unless the power rises by more than 46%.
* The SRAM figures. They rest on the specification's estimates and on
  abstract views. The SRAMs are 83% of a head's power, so the drop follows
  them almost one for one.
* How a head's current is spread over its feed vias. The grid check
  spreads it evenly, while a head draws most of it under its SRAM columns
  and lane array. The head's own run has that spread, but it holds the
  feed points at the ideal supply.
* The head's activity. The head's run simulates head 0, and every head is
  counted at its power. The heads run in step, but their data differ.
* Adding the worst drops. The sum adds the worst head node to the worst
  feed via, wherever each lies, which overstates the drop.
* What static analysis leaves out: glitch power, since the activity comes
  from a run without cell delays, and dynamic droop, which has not been
  analysed.
