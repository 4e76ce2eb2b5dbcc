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
tile leaves the issue register one cycle before the first latent beat of
that tile.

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
     - by the 33rd QUERY or QSCALE beat of a head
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
     - core reset, core half reset, ``busy``, ``done``, ``mbist_done``,
       ``mbist_fail``, head 0 ``act_phase`` (Gray code)
     - synchroniser
     - ``u_ahb.u_status_sync``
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
  low in the RTL, because the chains are stitched in layout. Engine chain k
  (0 to 7) takes an eighth of the spine's ``clk`` registers (about 750 by
  the trial synthesis) and then chain k of heads 0 to 7. Chain 8 holds the
  ``hclk`` registers (about 85).
- A head's ``rst_n`` comes from the spine stage of its column and is
  synchronous. A head must take its inputs from its first rising edge with
  ``rst_n`` high.
- Latent beats that arrive while no job runs, or after the last pair of a
  job has been sent, are accepted and dropped, so a wrong stream never stops
  the engine.
- The heads' memories are the kit's abstract SRAMs, with LEF views and no
  layout. Each head joins their M4 supply pins from its M5 straps with
  two-cut vias whose M4 landing (216 by 96 nm) lies inside the pin. Merge
  the memories' layout into the heads' GDS before a full-chip DRC: without
  it, each landing stands alone and breaks M4.W.3 (an M4 height of four
  minimum widths), 13,508 times in the engine's sampled windows (record
  *Whole sign-off runs*).
