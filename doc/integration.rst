IORA-MLA integration notes
==========================

The engine top (``mla_engine``) holds the register port, the stream ports,
the scheduler, the BIST controller and a registered spine that joins them to
the eight hardened heads (``mla_head``). These notes give what you need to
place the engine in a chip: its units, the spine pipeline and its latencies,
the credit counts, the reset sequence and the clock-domain crossings. Ports,
beats and registers are specified in *IORA-MLA interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_reset``
     - ``mla_engine_reset``
     - ``clk``
     - reset synchronizer and the core reset registers
   * - ``u_ahb``
     - ``mla_engine_ahb``
     - ``hclk``
     - AHB-Lite slave, ID, CONFIG and STATUS, fabric half of the handshake
   * - ``u_bridge``
     - ``mla_engine_bridge``
     - ``clk``
     - core half of the handshake, START, PAIRS, CYCLES and BIST_FAIL reads
   * - ``u_input``
     - ``mla_engine_input``
     - ``clk``
     - skid buffer, beat decode, pacing, latent and query credits, issue
       register
   * - ``u_sched``
     - ``mla_engine_sched``
     - ``clk``
     - job state, pair walk, PAIRS and CYCLES, job end
   * - ``u_output``
     - ``mla_engine_output``
     - ``clk``
     - output FIFO, result credits, output port register
   * - ``u_bist``
     - ``mla_engine_bist``
     - ``clk``
     - March C- sequencing and result collection
   * - ``u_column_0`` to ``u_column_3``
     - ``mla_engine_column``
     - ``clk``
     - one spine stage each: broadcast, result chain, head status, head
       reset
   * - ``u_head_0`` to ``u_head_7``
     - ``mla_head``
     - ``clk``
     - head k in column k mod 4, north row for k < 4

Every instance except the columns and the heads belongs in the 40 um top
logic column at the west end. Column stage c belongs on the spine at head
column c, between heads c and c + 4.

A trial synthesis at SS with LVT cells gave 11,800 cells, of which 6,100 are
registers, before scan, clock tree and hold repair. The output FIFO is the
largest part (2,400 cells), followed by the skid and issue registers (900)
and the four column stages (about 600 each). Wide data registers load through
clock gates (``mla_clock_gate``), so they need no input multiplexers.

Spine pipeline
--------------

The spine has one register stage a head column, because a stage then drives
at most 183 um to the next column and about 100 um to the pins of its two
heads. With the issue register in the top logic column, the broadcast is
five registers deep. Results, buffer releases and BIST results return
through one stage a column the other way. No ready signal crosses the spine.

.. list-table:: Latencies, in ``clk`` cycles, for a head in column c (0 to 3)
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - beat transferred on ``in_*``
     - issue register (no stall)
     - 1
   * - issue register
     - head pin register (``bc_*`` captured in the head)
     - c + 2
   * - beat transferred on ``in_*``
     - head pin register
     - c + 3 (3 to 6)
   * - head output register (``res_*``, ``lat_free``, ``qry_free``,
       ``bist_done``)
     - top register
     - c + 1
   * - credit issued
     - next credit that the same FIFO entry allows
     - 2c + 6 + d

Here d is the number of cycles a head takes from its credit pin register to
its ``res_valid`` register (1 in the quickest head). The pair command of a
tile leaves the issue register with the first latent beat of that tile.

Credits
-------

The top keeps every count of head buffer space, so a head never needs to
stall the spine.

.. list-table::
   :header-rows: 1

   * - Credit
     - Count
     - Taken
     - Returned
   * - latent buffer
     - 2 a head
     - by the pair command of a tile, in every head
     - ``lat_free``
   * - query memory
     - 1 a head
     - by the last of a head's 32 QUERY beats and its QSCALE beat
     - ``qry_free``
   * - output FIFO entry
     - 8
     - ``bc_credit_valid`` to the head whose turn it is
     - when the entry moves to the output port register

The latent and query counts are the heads' own buffers, and they are
enough. A latent tile loads in 128 cycles, while the expansion of the other
buffer takes 16,384 cycles at 32 lanes, so the second buffer is always
loaded before the first is needed. The queries of tile i + 1 can only enter
after ``qry_free`` of tile i. They then take at most 8 x (32 x 4 + 1) =
1,032 cycles, which is far less than the expansion of latent tile i + 1 that
must finish before they are used.

The FIFO depth sets the drain rate. Eight entries carry 8 / (2c + 6 + d)
beats a cycle from column c, which is 0.57 at c = 3 and d = 2. A head reads
two 64-bit accumulator words a cycle, four FP32 values, so it drains at most
half a beat a cycle. Eight entries therefore do not slow the drain. Credits
are granted only against free entries, counting beats still on the chain, so
``out_ready`` can stay low for any time without a beat being lost.

Credits go to one head at a time, 128 to each in head order, and only while
a job runs. The next head gets none until the last beat of the previous head
has reached the FIFO, so two heads never drive the result chain at once.
Each head change costs one credit round trip (7 to 15 cycles), against
about 256 cycles for a head's drain, and the drains overlap the next
expansion except after the last query tile of a job.

Reset sequence
--------------

``rst_n`` is asserted asynchronously and can have any width. It passes the
reset synchronizer and three ``clk`` registers. The second register is the
core reset. It gates ``in_ready`` and ``out_valid`` and feeds STATUS.
The third releases the logic behind the ports. The heads of column c take
the third register's value delayed by c + 1 further stages, each at its own
spine stage.

.. list-table:: Edges of ``clk`` after ``rst_n`` rises
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - synchronizer released
   * - 4
     - core reset released, ``in_ready`` and ``out_valid`` no longer forced
       low
   * - 5
     - logic behind the ports released, ``in_ready`` rises
   * - 6
     - first beat can be transferred
   * - 6 + c
     - heads and spine stage of column c released

On assertion, the core reset falls on the second ``clk`` edge after
``rst_n`` falls, and ``in_ready`` and ``out_valid`` are low from that edge.
A beat transferred before it is discarded, as are all beats on the spine.
The reset travels east one column a cycle while results travel west, so
every result beat and buffer release in flight meets a stage in reset, even
for the shortest reset of two cycles.

``hresetn`` is synchronous to ``hclk`` and resets the AHB-Lite port and
CONFIG at once. The core half of the handshake sees it through a
synchronizer two ``clk`` edges later. Hold ``hresetn`` low for at least one
``hclk`` cycle.

The handshake halves are each reset by both resets. The fabric half sees the
core reset through its own reset synchronizer on ``hclk``, so a core reset
of any width ends a waiting access with ERROR. The fabric half stays in
reset until the core half's reset, brought back through a synchronizer, has
ended. After its reset, the core half waits until it sees the request low
before it answers, so a request from before the reset is never carried out.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
     - Where
   * - ``rst_n``
     - ``clk``
     - core reset
     - reset
     - ``u_reset.u_reset_sync``
   * - ``rst_n``
     - ``hclk``
     - core reset, seen by the fabric
     - reset
     - ``u_ahb.u_core_reset_sync``
   * - ``hclk``
     - ``clk``
     - ``hresetn``
     - synchroniser
     - ``u_bridge.u_fabric_reset_sync``
   * - ``hclk``
     - ``clk``
     - ``req``
     - synchroniser
     - ``u_bridge.u_req_sync``
   * - ``hclk``
     - ``clk``
     - ``req_write``, ``req_word``, ``req_start``, ``req_tiles``
     - qualified by ``u_bridge.u_req_sync``
     - held in ``u_ahb`` from before ``req`` rises until the access ends
   * - ``clk``
     - ``hclk``
     - ``ack``
     - synchroniser
     - ``u_ahb.u_ack_sync``
   * - ``clk``
     - ``hclk``
     - ``ack_rdata``
     - qualified by ``u_ahb.u_ack_sync``
     - held in ``u_bridge`` while ``ack`` is high
   * - ``clk``
     - ``hclk``
     - core reset, core half reset, head 0 ``act_phase`` (Gray code)
     - synchroniser
     - ``u_ahb.u_status_sync``
   * - ``clk``
     - ``hclk``
     - the pairs ``busy`` and ``done``, ``mbist_done`` and ``mbist_fail``
     - synchroniser, then each pair taken once it reads the same on two
       ``hclk`` edges
     - ``u_ahb.u_status_sync``, ``u_ahb.job_bits``, ``u_ahb.bist_bits``
   * - port
     - both
     - ``scan_en``, ``mbist_en``
     - static
     - set by mode

A core-domain register access takes about six ``hclk`` wait states with
both clocks at their nominal periods.

Integration notes
-----------------

- Every port sits on the west edge. The stream ports are registered inside
  the engine, except that ``in_ready`` and ``out_valid`` are each a register
  ANDed with the core reset register.
- ``scan_en`` and ``mbist_en`` are static. Change ``mbist_en`` only with no
  job running. ``in_ready`` falls on the first ``clk`` edge after
  ``mbist_en`` rises. ``mbist_done`` falls on the second edge after it
  falls, and ``mbist_fail`` and BIST_FAIL0 to BIST_FAIL3 keep their values
  until the next BIST run or core reset.
- Both clocks must run for either reset to act, because every register
  except the reset synchronizers has a synchronous reset.
- ``hsize`` is not read. ``scan_in`` is not read and ``scan_out`` is tied
  low in the RTL, because the chains are stitched in layout. The chains of
  the final netlist are described under *Scan* below.
- A head's ``rst_n`` comes from the spine stage of its column and is
  synchronous. A head must take its inputs from its first rising edge with
  ``rst_n`` high.
- Latent beats that arrive while no job runs, or after the last pair of a
  job has been sent, are accepted and dropped, so a wrong stream never stops
  the engine. The same holds for a 33rd QUERY or a second QSCALE beat of a
  head in one query tile, and for a query beat to a full query memory whose
  release still waits for the last latent tile of its query tile. Such a
  beat would otherwise wait for a release that depends on beats behind it.
  A query beat to a full memory whose last latent tile is in waits for
  ``qry_free``.
- A head's query memory can be incomplete for a pair already sent while
  the missing beats will never arrive, because the engine dropped them or
  because they are queued behind a latent tile that waits for a free
  latent buffer. The engine then sends that head's missing QUERY beats and
  its QSCALE beat itself, with undefined data, and the job ends with
  undefined results. It does so while a latent tile waits for a free
  latent buffer, and at any time for a head that has dropped a query beat
  since the last job ended. A stream in the documented order drops no
  query beat and never gets here. Query beats that arrive after such a job
  can fill the query memories, where the next job would take them as its
  own, so apply a core reset before the next job.

Hand-off
--------

``make handoff`` brings both levels to their final layout and copies their
views into ``build/handoff``, one folder a level. The engine's views come
from its ECO database, and the head's are the ones the engine was built
with. ``build/handoff/MANIFEST`` gives each file's size, its sha256, the
commit of the checkout that made it and the command, followed by the
results of the checks below.

.. list-table:: Views of each level, where ``top`` is ``mla_head`` or ``mla_engine``
   :header-rows: 1

   * - File
     - Holds
     - Use
   * - ``top.gds``
     - the final layout, the engine's with the eight heads merged
     - chip assembly, DRC and LVS, after the memories are merged
   * - ``top.lef``
     - abstract with pins, obstructions and supply pins
     - placement and routing of the level above
   * - ``top_WC.lib``, ``top_TC.lib``, ``top_BC.lib``
     - timing model in functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C), each written in a session of its own
       from the flow's extraction (``top.spef``); sign-off's own
       extraction gives the head's slack a few ps better (design review
       DR-41, ``make head-views-signoff-rc``)
     - timing of the level above at each corner
   * - ``top.v``
     - final netlist with scan
     - gate-level simulation, equivalence, flat timing
   * - ``top.spef``
     - parasitics extracted from the final layout
     - flat timing with the netlist, at every corner
   * - ``top.def``
     - final placement and routing
     - flat analysis of the chip, pictures
   * - ``top_func.sdc``, ``top_shift.sdc``, ``top_bist.sdc``
     - the constraints of each mode in one file
     - timing of the level alone, port budgets
   * - ``top_scan_chains.csv``
     - each chain's ports, clock, length, heads, lockup latches and output
       polarity
     - test pattern generation, the chip's scan stitching
   * - ``top_scan_order.csv``
     - each chain's elements in order from ``scan_in``
     - the same
   * - ``mla_engine_bumps.csv``
     - each bump's centre, net and pad size, in um from the engine's lower
       left corner
     - the chip's bump plan and package

Each timing model is written in a session that holds its corner alone,
from the functional constraints without driving cells, so that every arc
starts at the port. ``make handoff`` compares the three models of a level
on every clock-to-output arc and fails if the fast one is not at most 0.90
of the slow one. On the engine's models ``scan_out[0]`` follows ``clk`` by
494.1 ps at WC, 393.6 ps at TC and 340.9 ps at BC, and over all 307 arcs
the BC delay is 0.51 to 0.69 of the WC one, as for the kit's cells (0.54
for a flop's clock to output, 0.66 for an SLVT buffer).

The kit has one set of extraction rules, and the flow extracts each level
once. The single SPEF therefore serves the slow and the fast corner alike.
No corner-specific parasitics exist.

Each constraint file is the mode's file from ``constraints/`` with every
file that it sources put in place. The port budgets of the project's files
are measured from a register near the mean clock arrival, which a helper of
the sign-off command finds on the built tree. The hand-off file names that
register instead (``-reference_pin``) and propagates the clocks. It keeps
the driving cells of the ports. Set ``::no_driving_cells`` before you read
it to leave them out, as the timing models do. ``make handoff`` loads each
file in a fresh OpenSTA session with the level's netlist, its SPEF and the
SS views, and fails on any warning or error.

The heads' memories are the kit's abstract SRAMs, with LEF views and no
layout, and neither GDS holds them. Each head joins their M4 supply pins
from its M5 straps with two-cut vias whose M4 landing (216 by 96 nm) lies
inside the pin. Merge the memories' layout into the engine's GDS before a
full-chip DRC. Without it, each landing stands alone and breaks M4.W.3 (an
M4 height of four minimum widths), 14,214 times in the engine's sampled
windows (record *Engine: query tiles ahead of their latent tiles*).

Clock insertion
~~~~~~~~~~~~~~~

The engine's WC model gives the latency from its ``clk`` pin to its
registers, including the heads' own trees, as clock tree arcs of that pin.
The figures below are read from the model that ``make handoff`` wrote from
the layout of commit 15ad07f.

.. list-table:: Clock tree arcs of ``clk`` in ``mla_engine_WC.lib``, in ps
   :header-rows: 1

   * - Edge at the port
     - Earliest, 0 ps slew
     - Latest, 0 ps slew
     - Latest, 265.0 ps slew
   * - rising
     - 362.9
     - 460.6
     - 472.8
   * - falling
     - 385.5
     - 487.2
     - 519.8

The specification allows 590 ps from the engine's port to any flop and
100 ps of skew across the hierarchy. The latest rising arrival in the
model, 460.6 ps, stays 129.4 ps inside the 590 ps. The spread between the
earliest and the latest arrival (97.7 ps) is not the skew, because it
sets the earliest register under the early derate (0.95) against the
latest under the late derate (1.05). The flat timing of both levels at SS
gives 497.5 ps to the latest flop and 48.4 ps of skew over all flops
(record *Engine: query tiles ahead of their latent tiles*). The model and
that figure come from the flow's extraction; on sign-off's own extraction
the same flat timing gives 519.7 ps and 64.3 ps, so allow about 22 ps
more than the model's arcs where the chip's tree is balanced to them.

Since the port budgets are measured from a register near the mean
arrival, they hold as written when the chip's tree brings the clock to the
engine's registers and to its neighbours' registers at the same time. The
specification builds the neighbouring engines and the network-on-chip port
to the same insertion.

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the engine, as a maximum input or output
delay against the reference register. The minimum is 0 for every port in
every mode. In shift mode both clocks run at 100 MHz (10 ns).

.. list-table:: Engine port budgets, in ps
   :header-rows: 1

   * - Ports
     - Clock
     - Functional, BIST
     - Shift
   * - ``in_*`` inputs, ``in_ready``
     - ``clk``
     - 500
     - 500
   * - ``out_*`` outputs, ``out_ready``
     - ``clk``
     - 445
     - 445
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 500
     - 500
   * - AHB-Lite inputs with ``hresetn``, AHB-Lite outputs
     - ``hclk``
     - 1000
     - 1000
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500
     - 5000
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 500
     - 5000

``rst_n`` has no budget against a clock. It must reach the reset
synchronizers within one ``clk`` period (1111 ps) and has no hold check.
The sign-off configuration holds the same budgets, except that in shift
mode it gives the AHB-Lite ports its default of 500 ps, where the shift
constraints keep 1000 ps.

The head's budgets face the spine: 600 ps outside the head on every input
and output in every mode, and 5000 ps on ``scan_in`` and ``scan_out`` in
shift mode.

Bumps
~~~~~

The engine carries 153 bumps, 17 columns by 9 rows on a 50 um pitch, each
a 20 um square pad. The array is centred on the 861.84 by 437.4 um die.
The first bump sits at (30.92, 18.70) um and the last at
(830.92, 418.70) um. VDD and VSS alternate as a checkerboard, VDD where
the column and row numbers add up to an even number, which gives 77 VDD
and 76 VSS bumps. Each pad covers two M9 straps of its net (3.8 um wide on
a 10 um pitch). ``make handoff`` checks the map against the feed points of
the IR analysis that the floorplan wrote.

Scan
~~~~

With ``scan_en`` high every register of a chain shifts on each rising edge
of its clock. Shift at 100 MHz. Hold ``scan_en`` low in functional mode and
during BIST, since the constraints of both modes take it as 0.

Engine chain k (0 to 7) runs through about 750 of the spine's ``clk``
registers, then through chain k of heads 0, 1, 2, 3, 7, 6, 5 and 4, with a
lockup latch (``DLLx1`` on ``clk``, open while ``clk`` is low) ahead of
each head, named ``scan_lockup_h_k`` for head h. It ends on a scan flop of
its own (``scan_end_scan_out_k_``) beside its ``scan_out`` pin, whose D is
tied high, so ``scan_out`` is 0 outside shift. Chain 8 holds the ``hclk``
registers. The lengths below are traced from the final netlists by
``scripts/scan_chains.py`` (``make handoff`` on the layout of commit
15ad07f).

.. list-table:: Engine scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - In the engine
     - In each head
     - Lockup latches
     - ``scan_out``
   * - 0
     - ``clk``
     - 14,959
     - 759
     - 1,775
     - 8
     - inverted
   * - 2, 4, 6
     - ``clk``
     - 14,960
     - 760
     - 1,775
     - 8
     - upright
   * - 1, 3, 5, 7
     - ``clk``
     - 14,968
     - 760
     - 1,776
     - 8
     - upright
   * - 8
     - ``hclk``
     - 93
     - 93
     - none
     - 0
     - inverted

An inverted chain gives at ``scan_out`` the complement of the bit that
entered ``scan_in`` as many cycles earlier as the chain holds flops. A load
of the longest chain takes 14,968 cycles, 149.7 us at 100 MHz. Inside a
head, chains 0, 2, 4 and 6 hold 1,775 flops and do not invert, and chains 1,
3, 5 and 7 hold 1,776 and invert.

BIST
~~~~

Raise ``mbist_en`` after reset with no job running, keep ``scan_en`` low,
and keep ``mbist_en`` high until the run ends. The controller runs March C-
with the backgrounds 0x00 and 0x55 on all 96 memories at once, each over
its own depth. ``mbist_done`` rises 5,304 ``clk`` cycles after
``mbist_en`` (5.9 us at 900 MHz), in the testbench's ``bist`` run on the
RTL and on the final netlists (record *Own checks on the final layout*).
Of these, 5,120 cycles are the memory operations of the 256-word memories
(six elements for each background, four of them with a read and a write
per word), and the rest is the start and collection of each element across
the spine.

.. list-table:: BIST results
   :header-rows: 1

   * - Where
     - Result
   * - ``mbist_done``
     - high from the end of the run while ``mbist_en`` is high
   * - ``mbist_fail``
     - high if any memory failed, valid with ``mbist_done``
   * - STATUS bits 3 and 4
     - ``bist_done`` and ``bist_fail``, up to five ``hclk`` cycles later and
       always from one ``clk`` cycle, so the read that first shows
       ``bist_done`` gives the run's ``bist_fail``
   * - BIST_FAIL0 to BIST_FAIL3
     - one flag for each memory, 12 for each head, numbered as in
       *IORA-MLA interface*

Lower ``mbist_en`` to leave. ``mbist_done`` falls on the second ``clk``
edge after it, and the results stay until the next run or core reset. A
core reset during BIST clears its results, and the run starts again from
its beginning when the reset ends if ``mbist_en`` is still high.
BIST overwrites every memory, so load the weights again afterwards.

Supply drop
~~~~~~~~~~~

The specification allows a static drop of 3% on each rail at 1.25 times
the virus power, 2.4% at the virus power itself, and the drops of the
levels add. The sign-off limits hold the engine's grid to 1.4% and the
head's to 1.0% at the virus power.

On the power-virus run (804.7 mW for the engine with its eight heads at
99.0 mW each), the sign-off's IR checks give 1.24% in the engine's grid
and 0.53% in the head's, 1.77% from a bump to a head's cells. At 1.25
times that power it is 2.2%, which leaves the chip's grid, bumps and
package 0.8% of 0.63 V (4.9 mV) on each rail. The project's grid check,
which spreads each head's current over its feed vias, reads 1.10% for the
engine and so 2.04% for both levels at 1.25 times (record *Power-virus IR
drop*).
