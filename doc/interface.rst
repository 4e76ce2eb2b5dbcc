IORA-MLA interface
==================

IORA-MLA is one multi-head latent attention prefill engine. It serves a
group of eight heads. You load each head's up-projection weights, start a
job, and then stream the queries and the shared latent rows in on one
256-bit port. The engine returns each head's attention output on a second
256-bit port. This document gives what you see at the ports and the
registers, fully enough to build a testbench from. The numerics are in the
plan (section Numerics).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1111 ps (900 MHz). Every port except AHB-Lite is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - Core reset, active low. It can be asserted at any time. The core
       leaves reset on the fourth rising edge of ``clk`` after ``rst_n``
       rises.
   * - ``hclk``
     - AHB-Lite fabric clock, 2000 ps (500 MHz), asynchronous to ``clk``.
   * - ``hresetn``
     - Fabric reset, active low, synchronous to ``hclk``. It is sampled
       like any other AHB-Lite input.

A core reset clears the job, the scheduler, every head and both streams.
Beats accepted before it are discarded, and no output beat is produced for
them. STATUS.done, PAIRS and CYCLES read 0 after it. The configuration registers are kept, because they are in the fabric
domain. ``rst_n`` is brought into ``clk`` by a two-stage synchronizer and
then by two ordinary ``clk`` registers, so the reset seen by the logic
both starts and ends on a ``clk`` edge. ``in_ready`` is low in every cycle
in which that synchronous reset is asserted and in the first cycle after it
ends. The logic behind the input port leaves reset one cycle after the
port, so the first beat can be offered in the cycle after ``in_ready``
rises.

A fabric reset clears the AHB-Lite port and the fabric-domain registers. A
running job continues, because the core copied the configuration when the
job started. The first transfer after ``hresetn`` rises is taken normally.

Each half of the fabric-to-core handshake is reset by either reset, each
brought into its own clock. An access that is waiting on the core when the
core reset arrives ends with an ERROR response. An access to a core-domain
register while the core is in reset also gets an ERROR response, and
``STATUS.core_reset`` reads 1.

Ports
-----

Every port is on the west edge of the engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``hsel``
     - in
     - ``hclk``
     - AHB-Lite slave select
   * - ``haddr[11:0]``
     - in
     - ``hclk``
     - byte address; bits 1:0 are ignored
   * - ``htrans[1:0]``
     - in
     - ``hclk``
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``hwrite``
     - in
     - ``hclk``
     -
   * - ``hsize[2:0]``
     - in
     - ``hclk``
     - every access is taken as a 32-bit word access
   * - ``hwdata[31:0]``
     - in
     - ``hclk``
     -
   * - ``hready``
     - in
     - ``hclk``
     -
   * - ``hrdata[31:0]``
     - out
     - ``hclk``
     - registered
   * - ``hreadyout``
     - out
     - ``hclk``
     - registered
   * - ``hresp``
     - out
     - ``hclk``
     - registered; 0 OKAY, 1 ERROR
   * - ``in_valid``
     - in
     - ``clk``
     -
   * - ``in_ready``
     - out
     - ``clk``
     - a register gated only by the synchronous core reset
   * - ``in_data[255:0]``
     - in
     - ``clk``
     - beat payload
   * - ``in_kind[2:0]``
     - in
     - ``clk``
     - beat kind, see Input beats
   * - ``in_head[2:0]``
     - in
     - ``clk``
     - target head; ignored for latent beats
   * - ``in_addr[8:0]``
     - in
     - ``clk``
     - beat index within its block
   * - ``out_valid``
     - out
     - ``clk``
     - registered
   * - ``out_ready``
     - in
     - ``clk``
     -
   * - ``out_data[255:0]``
     - out
     - ``clk``
     - eight FP32 values, value k in bits 32k+31:32k
   * - ``out_head[2:0]``
     - out
     - ``clk``
     - head of the beat
   * - ``out_last``
     - out
     - ``clk``
     - last beat of one head's query tile
   * - ``scan_en``
     - in
     - static
     - scan shift enable
   * - ``mbist_en``
     - in
     - static
     - memory BIST mode
   * - ``scan_in[8:0]``
     - in
     - shift
     - chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out[8:0]``
     - out
     - shift
     -
   * - ``mbist_done``
     - out
     - ``clk``
     - registered
   * - ``mbist_fail``
     - out
     - ``clk``
     - registered

Both streams use valid/ready. A beat is transferred on a rising edge of
``clk`` with valid and ready both high. A source must hold a beat and its
sideband stable while valid is high and ready is low, and must not lower
valid before the transfer.

Input beats
-----------

.. list-table::
   :header-rows: 1

   * - ``in_kind``
     - Name
     - ``in_addr``
     - Payload
   * - 0
     - LATENT
     - beat b, 0 to 127
     - latent row t = b/8, bytes c = 32(b mod 8) to 32(b mod 8)+31; byte k
       in bits 8k+7:8k, signed INT8. Sent to every head.
   * - 1
     - QUERY
     - beat a, 0 to 31
     - query row r = a/2, dimensions 32(a mod 2) to 32(a mod 2)+31 of that
       head; byte k in bits 8k+7:8k, INT8 of the row's MX block. An element
       q with block scale e is worth q x 2^(e - 127) (OCP MXINT8: q x 2^(e
       - 133))
   * - 2
     - QSCALE
     - 0
     - the head's 32 query block scales, E8M0, 0 to 254; byte 2r+b in
       bits 8(2r+b)+7:8(2r+b) is the scale of row r, block b
   * - 3
     - WEIGHT
     - beat a, 0 to 511
     - group g = a/128, rows c = 2(a mod 128) and c+1; bits 127:0 hold row
       c, bits 255:128 row c+1, nibble k of a row in bits 4k+3:4k is the
       FP4 weight of column k of group g
   * - 4
     - WSCALE
     - beat a, 0 to 31
     - group g = a/8, rows c = 32(a mod 8) to 32(a mod 8)+31; byte k is the
       E8M0 scale of row c+k of group g, 0 to 254

Groups are W_UK columns 0 to 31 (g = 0), W_UK columns 32 to 63 (g = 1),
W_UV columns 0 to 31 (g = 2) and W_UV columns 32 to 63 (g = 3). Kinds 5 to
7 are reserved; such a beat is accepted and dropped.

The engine paces beats to each head's memory. A WEIGHT beat takes two
cycles, QUERY and WSCALE beats take four, and LATENT and QSCALE beats one.
A two-beat skid buffer at the port can take up to two beats ahead of this
pacing, and ``in_ready`` then stays low for the extra cycles.

Load WEIGHT and WSCALE beats only while no job runs (``STATUS.busy`` is 0).
Send the WSCALE beats of one group in increasing order of ``in_addr``,
starting with beat 8g, because the head derives each group's largest scale
from them.

A job of N query tiles (``CONFIG.tiles``) then takes, in this order, for
each query tile i from 0 to N-1:

1. latent tile i (128 LATENT beats, in any order of ``in_addr``),
2. for each head, the 32 QUERY beats and the QSCALE beat of query tile i,
   in any order of heads and beats,
3. latent tiles 0, 1, ..., i-1.

Latent tile i comes first because the head attends to the diagonal tile
first. The engine accepts a latent tile only when every head has a free
latent buffer, and a head's query beats only when that head's query memory
is free, so ``in_ready`` can stay low for thousands of cycles. Beats sent
outside this order give undefined results but never stop the engine: a job
ends after N(N+1)/2 latent tiles and N x 8 x 128 output beats.

Output beats
------------

For each query tile the engine sends head 0's 128 beats, then head 1's, up
to head 7. Beat b of a head holds output row r = b/8 and dimensions 8(b mod
8) to 8(b mod 8)+7. ``out_last`` marks beat 127. ``out_valid`` never falls
without a transfer, and ``out_ready`` low loses no data.

Registers
---------

Every register is 32 bits wide at a word address. Bits outside the named
fields read 0. Reads of unmapped addresses return 0 and writes to them are
ignored, both with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ID
     - RO
     - fabric
     - 0x4D4C4131
   * - 0x004
     - CONFIG
     - RW
     - fabric
     - bits 7:0 ``tiles``, query tiles in a job, 1 to 255 (0 reads back
       as 0 and is taken as 1); reset 1
   * - 0x008
     - STATUS
     - RO
     - fabric
     - bit 0 ``core_reset``, bit 1 ``busy``, bit 2 ``done``, bit 3
       ``bist_done``, bit 4 ``bist_fail``, bits 6:5 ``phase``
   * - 0x00C
     - START
     - WO
     - core
     - writing 1 to bit 0 starts a job; ignored while ``busy``; reads 0
   * - 0x010
     - PAIRS
     - RO
     - core
     - tile pairs of the current or last job whose expansion every head
       has finished
   * - 0x014
     - CYCLES
     - RO
     - core
     - ``clk`` cycles from the start of the current or last job to its end
   * - 0x018
     - BIST_FAIL0
     - RO
     - core
     - memory fail flags of heads 0 and 1 (12 bits each, head 0 in bits
       11:0, head 1 in bits 27:16)
   * - 0x01C
     - BIST_FAIL1
     - RO
     - core
     - heads 2 and 3, as BIST_FAIL0
   * - 0x020
     - BIST_FAIL2
     - RO
     - core
     - heads 4 and 5
   * - 0x024
     - BIST_FAIL3
     - RO
     - core
     - heads 6 and 7

STATUS shows core values brought into ``hclk`` by synchronizers.
``core_reset`` and ``phase`` lag the core by up to three ``hclk`` cycles
and the other bits by up to five. ``busy`` and ``done`` always come from
one core cycle, and so do ``bist_done`` and ``bist_fail``. The read that
first shows ``bist_done`` at 1 therefore gives the run's ``bist_fail``. No
read shows ``busy`` and ``done`` both at 1, and none shows both at 0 after
a read has shown ``busy`` at 1, until the next core reset.
``phase`` is head 0's attention phase in Gray code: 0 idle, 1 QK^T, 3
softmax, 2 PV. ``done`` is set at the end of a job and cleared by the next
START or a core reset. Fabric-domain registers answer with no wait state. A core-domain
access holds ``hreadyout`` low until the core has answered.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read of CONFIG in the data phase of a write to it
     - Returns bits 7:0 of the written ``hwdata``, with bits 31:8 at 0.
   * - A write to CONFIG during a job
     - Taken, and used by the next job. The running job keeps the value it
       copied at START.
   * - START during a job
     - Ignored, with OKAY.
   * - A core-domain access during a core reset, or one waiting when the
       core reset arrives
     - Two-cycle ERROR response. A write is dropped.
   * - A fabric reset during a core-domain access
     - The access is abandoned. The core finishes its half and the result
       is discarded. A START so abandoned may or may not start a job, and
       STATUS.busy shows which.
   * - A latent beat into a head while its expansion reads the other
       latent tile
     - Both proceed. The head buffers the write, so a tile is taken at one
       beat a cycle.
   * - ``out_ready`` low during a drain
     - Output beats wait in the engine's output FIFO. Heads send only
       against free FIFO entries, and a head whose output is not drained
       holds its schedule, so no beat is lost or reordered.
   * - A core reset in mid-stream
     - Every beat accepted before it is discarded. ``out_valid`` falls at
       the first edge of the reset. Restart with the weights, which the
       reset keeps in the heads' memories, and a new START.

BIST
----

Raise ``mbist_en`` after reset with no job running. The BIST controller
then owns every SRAM and runs March C- with backgrounds 0x00 and 0x55 on
all 96 memories, each over its own depth. ``mbist_done`` rises at the end
and stays high while ``mbist_en`` is high. ``mbist_fail`` is high if any
memory failed, and BIST_FAIL0 to BIST_FAIL3 name them. Memory m of a head
is numbered as follows: 0 to 3 the weight groups, 4 the weight scales, 5
and 6 the latent buffers, 7 and 8 the key/value buffers, 9 the query tile,
10 and 11 the output accumulator. BIST overwrites every memory, so load
the weights again afterwards. ``in_ready`` is low while ``mbist_en`` is
high.

Scan
----

With ``scan_en`` high every register of a chain shifts by one on each
rising edge of its clock. Chains 0 to 7 run through the ``clk`` registers
and chain 8 through the ``hclk`` registers. Chain lengths are given in the
integration notes.
