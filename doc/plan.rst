IORA-MLA plan
=============

IORA-MLA is the prefill engine for multi-head latent attention in an LLM
inference accelerator. The accelerator carries sixteen engines, one for
each group of eight heads of a 128-head layer. The engine is built in
ASAP7 at 900 MHz as a top level (``mla_engine``) and one hardened
partition, the head (``mla_head``), placed eight times.

Dimensions
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - latent width
     - 256 (INT8)
   * - head dimension
     - 64
   * - tile
     - 16 tokens
   * - up-projection weights
     - W_UK and W_UV, 256 x 64 each, MXFP4
   * - MX block
     - 32 elements sharing one E8M0 scale
   * - lanes (``LANES``)
     - 16, one 9 x 8-bit signed multiplier each

For query tile i a head visits key tiles j = i, 0, 1, ..., i-1. For each
pair it expands latent tile j into K_j and V_j, requantizes them to MXINT8,
and runs one online-softmax step of query tile i against them. The
diagonal tile comes first because it usually holds the row maximum, as
shown in *A 28nm 27.5TOPS/W Approximate-Computing-Based Transformer
Processor with Asymptotic Sparsity Speculating and Out-of-Order Computing*
(section on the bidirectional asymptotic speculation unit), so later tiles
seldom rescale the accumulator.

``LANES`` may be 16 or 32, and a pair costs 17,408 lane-bound cycles at
32 lanes and twice that at 16. The first synthesis gave 62,177 cells for
a head at 32 lanes and 45,405 at 16 (record *First synthesis* in runs/),
so ``LANES`` is 16, the value nearest the planned 28,000 cells. The
throughput goal scales with it, to at most 36,560 cycles a pair.

Numerics
--------

The reference model in ``model/`` is bit-exact to this section. All
integer arithmetic is two's complement, ``>>`` on a signed value is an
arithmetic shift (rounds toward minus infinity), and E8M0 byte e stands for
2^(e-127) for e from 0 to 254; byte 255 (NaN in OCP MX) must not be sent.

Weights
~~~~~~~

An FP4 (E2M1) nibble has sign bit 3, exponent bits 2:1 and mantissa bit 0.
The head uses twice its value, w2, a signed integer in {0, 1, 2, 3, 4, 6,
8, 12}: exponent 0 gives w2 = m, exponent x > 0 gives w2 = (2 + m) << (x -
1), and the sign bit negates. Row c of group g (see the interface) has
scale ``sw[g][c]``. While the WSCALE beats arrive, the head keeps
``emax[g]``, the largest scale of each group.

Expansion
~~~~~~~~~

For token t and group g, the lanes accumulate over c = 0 to 255, in a
32-bit signed accumulator:

* ``dsh = emax[g] - sw[g][c]``
* if ``dsh > 11`` the term is dropped, else
  ``acc[k] += (lat[t][c] * w2[g][c][k]) << (11 - dsh)``

The sum is exact: each product fits 12 bits, so no accumulator can
overflow. The real value is ``acc[k] * 2^(emax[g] - 139)``.

Requantization
~~~~~~~~~~~~~~

The 32 accumulators of one (t, g) form one MX block. With ``amax`` the
largest ``|acc[k]|``:

* ``X = 0`` if ``amax < 128``, else ``X = floor(log2(amax)) - 6``
* ``q[k] = (acc[k] + (1 << (X - 1))) >> X`` for ``X > 0``, else
  ``acc[k]``, then clamped to -127 .. 127
* the block scale is ``X + emax[g] - 12``, clamped to 0 .. 254

Groups 0 and 1 give K[t] and its two scales ``sk[t][0..1]``, groups 2 and
3 give V[t] and ``sv[t][0..1]``.

Scores
~~~~~~

Queries arrive prescaled by log2(e)/8, so a score is directly the base-2
logit. For query row r, key t and block b (dimensions 32b to 32b+31):

* ``dot[b] = sum(q[r][d] * k[t][d])`` over the block, exact
* ``sh[b] = sq[r][b] + sk[t][b] - 254 + 6``
* ``part[b] = floor(dot[b] * 2^sh[b])``
* ``s = sat24(part[0] + part[1])``, a signed 24-bit value with 6
  fractional bits

``sat24`` clamps to -2^23 .. 2^23-1, and each ``part`` is clamped to the
same range before the sum. In the diagonal pair, key t > r is masked: it
takes no part in the maximum and its probability is 0.

Online softmax
~~~~~~~~~~~~~~

Each row keeps a running maximum ``m`` (24 bits, the largest unmasked
score so far) and a reference exponent ``M = (m >> 6) + 1``, an integer.
The row maximum is one compare-and-select a cycle as scores arrive. After
all 16 scores of a row in a pair:

* ``x = s - 64 * M``, always negative; ``u = x >> 6``, ``f = x & 63``,
  ``n = -u``
* ``LUT[f] = round(256 * 2^(f/64))``, 256 to 506
* ``p = (LUT[f] + (1 << (n - 1))) >> n`` if ``n <= 9``, else 0; masked
  scores give 0
* ``rs = sum(p)`` over the 16 keys
* ``a = M_new - M_old``, the rescale, in powers of two

So p is an unsigned byte, 0 to 253. A lane whose probability is 0 is
gated and adds 0.

PV and the accumulator
~~~~~~~~~~~~~~~~~~~~~~

``vmax[b]`` is the largest ``sv[t][b]`` of the tile, over all 16 keys,
masked ones included. For row r and dimension d in block b:

* ``dsh = vmax[b] - sv[t][b]``; if ``dsh > 11`` the term is dropped, else
  ``acc += (p[r][t] * v[t][d]) << (11 - dsh)``, over the 16 keys, in 32
  bits, exact
* ``pv = fp32(acc * 2^(vmax[b] - 146))``

The output accumulator holds O (16 x 64) and the row sums l (16) in FP32.
The first pair of a query tile writes ``O = pv`` and ``l = fp32(rs *
2^-8)`` without reading, because the accumulator holds nothing valid then.
Every later pair writes ``O = O * 2^-a + pv`` and ``l = l * 2^-a +
fp32(rs * 2^-8)``.

FP32 arithmetic
~~~~~~~~~~~~~~~

Every conversion, sum and product is IEEE 754 binary32 rounded to nearest
even, computed as if the exponent range were unbounded, then:

* a result below 2^-126 in magnitude becomes zero of the same sign (the
  test is made after rounding, so a value that rounds up to 2^-126 is kept)
* a result above the largest finite value becomes that value, same sign
* an exact zero sum is +0, also when both operands are -0

Scaling by 2^-a changes only the exponent, with the same flush to zero.
No NaN or infinity can arise.

Drain
~~~~~

After the last pair of a query tile, for each row, ``rl = fp32(1 / l)``
and each output is ``fp32(O[r][d] * rl)``. l is at least 0.5, because the
pair that set a row's maximum gave that key a probability of at least 128.

Reference model
~~~~~~~~~~~~~~~

The reference model is ``model/mla_model.py``, in Python with NumPy. It has
one function for each step above, and it carries FP32 values as bit
patterns and rounds them with integer arithmetic. ``python3
model/gen_cases.py`` writes the six test cases in ``tests/cases/``
(``workload``, ``short``, ``one_tile``, ``sparse``, the eight-tile
``long_sparse`` and the four-tile ``virus``) from fixed seeds in about 15 s. For the dense cases it draws latent bytes and nonzero FP4
weights uniformly, and real queries from a normal distribution scaled so
that the natural logit q.k/8 has a standard deviation of 0.5. The queries
are then prescaled by log2(e)/8 and quantized with the requantizer's rule.
The generator stops if a dense case leaves any off-diagonal probability at
zero. The sparse case has zero latent, weight and query operands, weight
scales up to 27 binades apart and a logit deviation of 8, so most
probabilities quantize to zero. In ``config.hex``, flag bit 0 means that
the case has off-diagonal pairs and none of their probabilities is zero,
and bit 1 means that some unmasked probability is zero.

``python3 -m pytest -v -s tests/test_model.py`` checks the FP32 operations
against NumPy's float32 and on directed cases, the FP4 table, the
requantizer, the softmax table and the schedule. It also rebuilds the
operands of three cases from their input beats and reproduces their
output beats. Against float64 softmax attention on the unquantized
operands, the model's output has a relative error (Frobenius norm over
every head) of 1.03% on ``workload``, as the generator prints, and 0.99%
on a separate two-tile dense case, as ``test_accuracy`` prints. The test
fails above 3%.

Head interface
--------------

``mla_head`` has these ports. Every input is registered at the pin and
every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - ``rst_n`` is synchronous, from a register stage at the top
   * - ``head_id[2:0]``
     - in
     - tied per instance
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight chains
   * - ``bc_valid``, ``bc_kind[2:0]``, ``bc_head[2:0]``,
       ``bc_addr[8:0]``, ``bc_data[255:0]``
     - in
     - one input beat, as on the engine's ``in_*``; every head sees every
       beat and takes latent beats and those with ``bc_head`` equal to
       ``head_id``
   * - ``bc_pair_valid``, ``bc_pair_first``, ``bc_pair_last``,
       ``bc_pair_diag``
     - in
     - the pair command, sent with the first beat of its latent tile, or before it:
       first pair of a query tile, last pair of it, diagonal pair
   * - ``bc_credit_valid``, ``bc_credit_head[2:0]``
     - in
     - one result beat may be sent by that head
   * - ``bist_en``, ``bist_start``, ``bist_elem[2:0]``, ``bist_bg``
     - in
     - BIST mode, start of a March C- element, the element (0 to 5), the
       background (0: 0x00, 1: 0x55)
   * - ``res_valid``, ``res_last``, ``res_data[255:0]``
     - out
     - one result beat, as on ``out_*``
   * - ``lat_free``, ``qry_free``
     - out
     - one-cycle pulses: a latent buffer, or the query memory, has become
       free
   * - ``bist_done``
     - out
     - high from the end of an element until the next ``bist_start``
   * - ``bist_fail[11:0]``
     - out
     - sticky fail flag of each memory, cleared by a ``bist_start`` of
       element 0 and by ``rst_n``
   * - ``act_phase[1:0]``
     - out
     - attention phase, Gray code: 0 idle, 1 QK^T, 3 softmax, 2 PV

A head starts with two free latent buffers and a free query memory. It
raises ``lat_free`` once the expansion has read the last latent word of a
tile, and ``qry_free`` once the last QK^T read of the last pair of a query
tile is done. The query memory is complete after 32 QUERY beats and the
QSCALE beat. The head holds the last K/V write of a tile until the query
tile is complete and its output of the previous query tile is drained, so
the first attention read of a tile always follows the last K/V write of it
within 6 cycles.

March C- elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0,
w1), 4 down (r1, w0), 5 up (r0). Here 0 and 1 stand for the background and
its complement.

Head datapath
-------------

The head computes with one array of ``LANES`` lanes. A lane holds a signed
9 x 8 multiplier, a left shift by an amount that all lanes share, and two
32-bit accumulators, one for the expansion and one for PV. In QK^T the
products of eight lanes are summed into one query row instead. Expansion
and attention share the array a cycle at a time. Attention has the first
claim on even cycles and the expansion on odd ones, and either takes a
cycle that the other leaves free, so the attention of pair p runs at half
rate beside the expansion of pair p+1 and at full rate when no expansion
is waiting.

With R = ``LANES`` / 8 query rows in a row group, a pair has 16 / R row
groups. At 16 lanes a row group is two rows, and the expansion makes two
passes over each token and group, columns 0 to 15 and then 16 to 31.

K/V buffers
~~~~~~~~~~~

Key tile k of a job is expanded into K/V buffer k mod 2, which has the
number of its latent buffer. A buffer holds one K tile and one V tile.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 8t + j (t 0 to 15, j 0 to 7)
     - K[t][8j] to K[t][8j+7], byte i is dimension 8j + i
   * - 128 + 8t + j
     - V[t][8j] to V[t][8j+7], the same way

The requantizer writes block (t, g) as the four words 128(g/2) + 8t +
4(g mod 2) + w, w from 0 to 3. The block scales ``sk[t][b]`` and
``sv[t][b]`` of both buffers (1,024 bits) and ``vmax[b]`` of each buffer
are kept in registers. ``vmax[b]`` is updated as each V block of the tile
is finished.

Lane mappings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Product
     - Lane k computes
     - Loop order, outer to inner
     - Ops a pair, 32 / 16 lanes
     - Reads an op
   * - expansion
     - lat[t][c] x w2[g][c][n] for column n = ``LANES`` h + k
     - token t, group g, pass h, row c
     - 16,384 / 32,768
     - weight word c of group g, a latent word when c mod 16 = 0, a scale
       word when c mod 8 = 0
   * - QK^T
     - q[r][8j+i] x K[t][8j+i] for row r = R rg + k/8, i = k mod 8
     - row group rg, key t, word j
     - 512 / 1,024
     - K word 8t + j
   * - PV
     - p[r][t] x V[t][8j+i] for the same r and i
     - row group rg, word j, key t
     - 512 / 1,024
     - V word 128 + 8t + j

Before the QK^T ops of a row group, its 8R query words are loaded into
registers (R x 64 bytes), which rotate by one word slot each op. The
probabilities of the row group (16 x R bytes) are kept in a store that
rotates by one key each PV op. The 32 expansion accumulators of a block
(t, g) are complete after its last row, and the R x 8 PV accumulators of a
word group after key 15.

A lane whose operands hold a zero, or that has no op, keeps its operand and
product registers by clock gating and carries a zero flag down the
pipeline. Its add stage then adds 0, and a held product is never added.

Pipeline
~~~~~~~~

An op is chosen for a lane slot in cycle n - 1 and its memory requests are
registered at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - n
     - memory access
   * - n+1
     - the wrapper registers the read data
   * - n+2
     - operands: FP4 decode, latent, scale, query or probability byte,
       zero detection, clock gate enables
   * - n+3
     - multiply; the expansion or PV shift is formed from the scales
   * - n+4
     - shift and add into an accumulator, or the sum of eight products of
       a query row
   * - n+5
     - accumulators final; QK^T adds the row sum into the block dot

After the last word of a key, the R scores leave the dot registers one a
cycle through five stages: the block shifts ``sh[b]``, the scaling of each
dot, the clamp of each part, the sum and ``sat24``, and the running row
maximum with the score store. The row maximum is one compare-and-select in
one cycle. The softmax reads the store back one score a cycle through four
stages: the distance n to the reference exponent with the fraction f, the
table of 2^(f/64), the rounding shift, and the row sum with the
probability store.

When the last pass of a block ends, the expansion accumulators are copied
into a capture register and the expansion goes on with the next block. The
requantizer reads the capture register twice, one value a cycle: first to
OR the magnitudes, whose top bit gives floor(log2(amax)), then to round,
clamp and pack eight bytes into each of the four K/V words. A block takes
about 75 cycles against the 256 of its expansion, so the expansion waits
only while a held last word keeps the requantizer busy.

Schedule
~~~~~~~~

A pair command is stored with the latent buffer that its tile will fill.
Tiles fill buffers 0, 1, 0, 1 from reset, so this relies on the top sending
a pair command only once it holds the credit for that buffer. The
expansion of the tile in latent buffer u starts when the tile is loaded,
the previous expansion has issued its last op and K/V buffer u is free,
which is when the attention of its previous tile has ended. The pair flags
go with the tile. ``lat_free`` pulses in the cycle after the last latent
read of the tile.

The attention of a pair works through its row groups in order, and for
each:

1. QK^T takes 128 ops at 32 lanes, with ``act_phase`` 1, and then waits
   for the last score.
2. The softmax reads the 16R scores back, one a cycle, with no lane ops
   and ``act_phase`` 3. The R row sums are sent after it.
3. PV runs in eight word groups of 16 ops, with ``act_phase`` 2. After
   each group the PV accumulators go to the accumulator unit one a cycle,
   and the next group waits until they have all been taken.
4. ``act_phase`` is 0 for one cycle, so that it never changes two bits at
   once.

The query words of the next row group are loaded during the softmax and PV
of the current one. After the last score of the last row group of the last
pair of a query tile, the head releases the query memory and pulses
``qry_free``. Once the last items of that pair have reached the
accumulator unit and it is idle, the head starts the drain.

The attention side is armed when the attention of the previous pair has
ended, the query tile is complete, the output of the previous query tile
is drained and the query words of the first row group are loaded. The
requantizer holds the last K/V word of a tile until then. The cycle in
which that word is written starts the attention, whose first K read
follows two or three cycles later. An assertion in ``mla_head`` checks that
it follows within 6 cycles.

Cycles of a pair
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - 32 lanes
     - 16 lanes
   * - expansion of a tile
     - 16,384
     - 32,768
   * - attention ops of a pair
     - 1,024
     - 2,048
   * - pair, lane bound
     - 17,408
     - 34,816
   * - attention of a pair beside an expansion
     - 3,617
     - 5,937
   * - attention of a pair alone
     - 2,593
     - 3,889

Every cycle issues a lane op while expansions follow each other, so each
pair after the first costs 17,408 cycles plus one at the change of tile.
A run adds the load of its first latent tile (about 130 cycles), the
attention of its last pair alone and the drain of its last query tile. Up
to that drain, a run of six pairs takes about 17,700 cycles a pair at 32
lanes and 35,150 at 16. The drain of the last query tile (1,024 beats of
eight heads) then adds a sixth of its length, so it must end within about
3,500 cycles at 32 lanes for the goal of 18,280 cycles a pair.

Accumulator and drain
---------------------

The accumulator unit (``mla_head_acc``) keeps O in the two accumulator
memories and the 16 row sums l in registers. The drain (``mla_head_drain``)
turns them into the 128 result beats of the head. Both work in the FP32
arithmetic of the numerics above, with these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Latency
     - Used for
   * - integer to FP32, ``mla_fp32_from_int``
     - 3 cycles, 4 stages
     - the PV term, and the row sum as rs x 2^(138 - 146)
   * - scale by 2^-a, ``mla_fp32_scale``
     - none
     - the old O or l
   * - adder, ``mla_fp32_add``
     - 4 cycles, 5 stages
     - the update
   * - multiplier, ``mla_fp32_mul``
     - 2 cycles, 3 stages, three 24 x 8 partial products
     - O x rl
   * - reciprocal, ``mla_fp32_recip``
     - 15 cycles, two quotient bits a cycle
     - rl = fp32(1 / l)

A zero l would give the largest finite rl. It cannot occur, because l is at
least 0.5.

Word layout
~~~~~~~~~~~

A word holds dimensions 2k (bits 31:0) and 2k+1 (bits 63:32) of one row.
Dimension d of row r is in ``u_acc0`` when bit 1 of d is 0 and in
``u_acc1`` otherwise, at address 16r + d/4 (rounded down). The eight
dimensions 8j to 8j+7 that one flush delivers for a row, and that one
result beat carries, are therefore four words, two in each macro:

.. list-table::
   :header-rows: 1

   * - Dimensions of row r
     - Macro
     - Address
   * - 8j, 8j+1
     - ``u_acc0``
     - 16r + 2j
   * - 8j+2, 8j+3
     - ``u_acc1``
     - 16r + 2j
   * - 8j+4, 8j+5
     - ``u_acc0``
     - 16r + 2j + 1
   * - 8j+6, 8j+7
     - ``u_acc1``
     - 16r + 2j + 1

Update
~~~~~~

PV items must come in word pairs, that is dimensions 2k and 2k+1 of one row
in consecutive transfers, in either order, with idle cycles allowed between
them and with equal ``pv_first``, ``pv_shift`` and ``pv_vexp``. An assertion
checks this. The unit holds the first item until its partner arrives, reads
the word once, passes both values through one FP32 lane a cycle apart, and
writes the word back once. A first pair is written without a read, so the
memory contents before it never matter. The row sums go through the same
lane, and the result goes to the row's l register.

.. list-table::
   :header-rows: 1

   * - Lane position
     - Work
   * - 0
     - read request of the word from registers, and magnitude of the term
   * - 1
     - coarse normalization of the term
   * - 2
     - read data, the old value (a half of the word, or l) registered, and
       fine normalization of the term
   * - 3
     - the term rounded to FP32, and the old value scaled by 2^-a (+0 for a
       first pair)
   * - 4 to 8
     - FP32 add (order by magnitude, align, add, normalize, round)
   * - 9
     - write request of the word, from registers

The second value of a pair follows the first by one cycle, so the write
comes 10 cycles after the read. For a first pair the sum is +0 + pv, and a
-0 term gets its sign back, so O = pv exactly.

These rules keep the lane correct:

* A pair that needs a read waits while an item of the same word is at
  positions 0 to 7. Position 8 writes in the cycle of the new read, and the
  next rule covers it.
* A write takes its macro's port. A read of that macro in the same cycle
  waits one cycle. Because the write follows the read by 10 cycles (2
  modulo 4) and a flush alternates the macros pair by pair, a stream of
  pairs meets no conflict, even after a one-cycle slip.
* A row sum waits while another row sum is at positions 0 to 5, because l
  is read at position 2 and written at the end of position 8.
* A row sum takes a cycle in which no pair can start, or any cycle once it
  has waited 15 cycles.

In flush order the unit takes one PV item a cycle. ``pv_ready`` and
``rs_ready`` depend only on the unit's registers, not on ``pv_valid`` or
``rs_valid``. ``acc_idle`` is high when no item is held or in
the lane and no write is pending. The drain reads l through the port
``l_row`` and ``l_value``. The unit must receive no item while the drain
runs, because the memory ports then belong to the drain.

Drain
~~~~~

``drain_start`` lowers ``drained``. The drain computes rl for row 0, and
then for each row r + 1 while the beats of row r are read, so rl is ready
when a row starts. Beat b carries row b/8 (rounded down) and dimensions
8(b mod 8) to 8(b mod 8)+7, value k in bits 32k+31:32k, and ``res_last``
marks beat 127. A beat is started only against a credit. Credits are
counted from reset, so one may arrive before its beat is ready. Each beat
is read, multiplied by rl and sent from registers six cycles after its
last read request. ``drained`` rises after beat 127 has been sent. ``mla_head`` gives
the accumulator memories to the drain while ``drained`` is low.

The parameter ``PRODUCTS`` sets the drain rate:

.. list-table::
   :header-rows: 1

   * - ``PRODUCTS``
     - Reads
     - Beat
     - 128 beats, credits ready
   * - 2 (default)
     - one macro a cycle
     - 4 cycles
     - about 540 cycles
   * - 4
     - both macros each cycle
     - 2 cycles
     - about 280 cycles

Heads drain one after another, so the output of the last query tile of a
job takes about eight times these figures.

Memories and BIST
-----------------

Each SRAM of a head sits behind a wrapper for its macro type
(``mla_ram_256x128``, ``mla_ram_256x64``, ``mla_ram_128x64``). The wrapper
holds the BIST collar, which is an input multiplexer that gives the macro
to the March C- engine while BIST runs, the engine itself, a comparator
with a sticky fail flag, and a register on the read data. A requester
drives the enable, address and write data from its own registers in cycle
n. The macro takes them at the end of cycle n, and the read data is a
register output in cycle n+2, exactly. That register loads only after a
read, so it keeps the last word read.

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - m
     - Instance
     - Macro
     - Word layout
   * - 0 to 3
     - ``u_wgt0`` to ``u_wgt3``
     - ``fakeram_256x128``
     - word c of ``u_wgt<g>`` is row c of weight group g, nibble k is
       column k
   * - 4
     - ``u_wscale``
     - ``fakeram7_128x64``
     - the scale of row c of group g is byte c mod 8 of word 32g + c/8
   * - 5, 6
     - ``u_lat0``, ``u_lat1``
     - ``fakeram_256x128``
     - beat b of the tile in latent buffer u is word 128u + b, bytes 0 to
       15 in ``u_lat0`` and bytes 16 to 31 in ``u_lat1``
   * - 7, 8
     - ``u_kv0``, ``u_kv1``
     - ``fakeram_256x64``
     - key/value buffer 0 and 1, laid out by the requantizer
   * - 9
     - ``u_qry``
     - ``fakeram7_128x64``
     - dimensions 8j to 8j+7 of query row r are word 8r + j, byte i is
       dimension 8j + i
   * - 10, 11
     - ``u_acc0``, ``u_acc1``
     - ``fakeram_256x64``
     - output accumulator, laid out by the accumulator

The query block scales of a QSCALE beat are kept in a 256-bit register in
the beat's own byte order. The number m is the bit of ``bist_fail`` and of
the BIST_FAIL registers.

Writes from beats
~~~~~~~~~~~~~~~~~

The head registers every ``bc_*`` pin. A WEIGHT, QUERY or WSCALE beat for
this head stays in the pin register while its words are written, one a
cycle. WEIGHT beat a writes word 2(a mod 128) and then 2(a mod 128) + 1 of
group a/128. QUERY and WSCALE beat a write words 4a to 4a+3, from the low
64 bits up. The engine keeps the input port closed for those cycles, and
an assertion checks that no beat for this head arrives in them. A QUERY
beat counts toward ``q_complete`` once its last word is written, so every
query word can be read when ``q_complete`` rises.

``emax[g]`` includes each WSCALE word of group g two cycles after the word
is written. The first word of beat 8g replaces the old value, so a group
reloaded with smaller scales gets its new maximum.

Latent write buffer
~~~~~~~~~~~~~~~~~~~

A latent beat writes one word into each latent macro in the cycle it
arrives. A read by the expansion always takes the port, and a write that
meets it waits in that macro's buffer of eight words (136 bits each, with
the address), which drains in order in the next free cycles.
``lat_loaded`` pulses once both macros hold all 128 words of the tile.

Eight words suffice while each macro is read at most once in 16 cycles.
Take an interval of W cycles in which the buffer is never empty. Every
cycle without a read writes one word, so at the end of the interval the
buffer holds B + R - W words, where B is the number of beats and R the
number of reads in it. One tile gives B <= min(W, 128), and the read
spacing gives R <= ceil(W/16). For W <= 128 the buffer thus holds at most
ceil(W/16) <= 8 words. Past 128 cycles no beat arrives, so the fill drops
by one word in each cycle without a read. The worst case is a tile
streamed without a gap against reads in its cycles 0, 16, ..., 112, which
leaves exactly eight words. Assertions in the buffer check the read
spacing and that no word is pushed into a full buffer.

The bound assumes that a tile starts with an empty buffer. Two tiles back
to back with reads throughout both could leave 16 words at one read per
16 cycles. The expansion reads one word per 16 cycles over both macros,
because the channels change macro every 16 bytes, so each macro is read
at most once in 32 cycles. The same count then gives at most ceil(256/32)
= 8 words over two tiles.

BIST
~~~~

Each wrapper runs the element given on ``bist_elem`` over its own depth D
(256 or 128 words), up or down, one operation a cycle, with a read and
then a write at each address in elements 1 to 4. Background 0 writes 0x00
and 0xFF, background 1 writes 0x55 and 0xAA, in every byte of the word. A
read is compared two cycles after it is issued, and a mismatch sets the
memory's fail flag. ``bist_start`` of element 0 clears the flags.
``bist_done`` falls two cycles after ``bist_start`` at the head pin and
rises when every wrapper has compared its last read, D + 5 cycles after
``bist_start`` for element 0, 2D + 6 for elements 1 to 4 and D + 7 for
element 5.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Cycles, 256 words
     - Cycles, 128 words
   * - 0
     - up
     - w0
     - 261
     - 133
   * - 1
     - up
     - r0, w1
     - 518
     - 262
   * - 2
     - up
     - r1, w0
     - 518
     - 262
   * - 3
     - down
     - r0, w1
     - 518
     - 262
   * - 4
     - down
     - r1, w0
     - 518
     - 262
   * - 5
     - up
     - r0
     - 263
     - 135

The 256-word memories set the pace, so one background takes 2,596 cycles
at the head and the whole test 5,192 cycles (5.8 us), plus the BIST
controller's own latency for each element.

Hold margin on SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' Liberty asks for 50 ps of hold on every input, at every
corner, and the hold uncertainty adds 8 ps. A flop's clock-to-output at
FF with a short wire does not cover that, so you should expect hold
buffers on the 1,270 macro inputs of a head (six 256x128 with 138 inputs,
four 256x64 with 74 and two 128x64 with 73). At about five buffers an
input that is 6,350 cells, counted in the head estimate (design review,
DR-18).

Constraints
-----------

Each level has one constraint file for each mode in ``constraints/``
(``engine_func.sdc``, ``engine_shift.sdc``, ``engine_bist.sdc`` and the
same three for the head). They share ``margins.sdc`` (uncertainty and
derates), ``engine_ports.sdc`` or ``head_ports.sdc`` (drivers, loads and
budgets of every interface, and the engine's crossings) and
``head_memories.sdc``. Times are in ps and capacitances in fF. Read the
files from the repository root, because they source each other by that
path.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - ``mbist_en``
   * - func
     - 1111 ps
     - 2000 ps
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 0
   * - bist
     - 1111 ps
     - 2000 ps
     - 0
     - 1

The enables are held by case analysis. The head has no ``mbist_en`` and
registers ``bist_en`` at its pin, where case analysis stops, so its BIST
mode is timed like its functional mode. Uncertainty is 35 ps for setup and
8 ps for hold on every clock. Cells and nets get a 5% derate, early and
late. The memories have a single timing view for every corner, so their
own delays get 10% instead.

Clock tree budget
~~~~~~~~~~~~~~~~~

The clock tree has 590 ps from the engine's ``clk`` port to any flop of
either level, and 100 ps of skew over all of them, at SS with the late
derate. The two levels split that time as below.

.. list-table::
   :header-rows: 1

   * - Segment
     - Insertion
     - Spread
   * - engine ``clk`` port to each head's clock pin, a trunk of its own
       along the spine
     - at most 310 ps
     - 25 ps between the eight pins
   * - head clock pin to each of its flops
     - at most 250 ps
     - 50 ps

The split follows the trunk's geometry. The far head pins lie about
780 um from the west-edge port. The trunk has one buffer at each column of
heads, 208 um apart, and each stage costs about 65 ps at SS, so the far
pins are reached in about 290 ps with the late derate; the near columns
are delayed to match. Sign-off's extraction reads the trunk's long wires
slower, and there the far pins come 14 ps over the share (record *Engine:
query tiles last and the heads' clock trunk*). A routed head measures
about 200 ps from its pin. The split was 270 ps and 280 ps
before layout.

Engine ports
~~~~~~~~~~~~

Every budget below is the time outside the engine, counted from the mean
clock arrival at the engine's registers, because the neighbours are built
to the same insertion delay. Every minimum is 0, so hold holds against a
neighbour that changes its output right at the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Source
   * - ``in_*`` inputs, ``in_ready``
     - ``clk``
     - 500 ps
     - specification
   * - ``out_*`` outputs, ``out_ready``
     - ``clk``
     - 445 ps
     - specification
   * - AHB-Lite inputs with ``hresetn``, AHB-Lite outputs
     - ``hclk``
     - 1000 ps
     - specification
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 500 ps
     - registered status, on the terms of ``in_ready``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500 ps, 5000 ps in shift
     - chain ends
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 500 ps, 5000 ps in shift
     - chain ends

In shift mode a chain end gets half the 10 ns period outside. In the other
modes the chain ends keep the input stream's budget, so that they stay
timed without an exception. Note that this times the path from the last
register of a chain in head 7 to ``scan_out`` at 900 MHz.

Head ports
~~~~~~~~~~

The head's budgets follow from the spine's registered interface. Every
head input is registered at its pin and every output comes from a
register, and the spine puts a register stage beside each head. A path
across the boundary therefore runs from one register to another in
1111 - 35 = 1076 ps. It splits at the pin as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Holds
     - Estimate at SS
     - Budget
   * - engine
     - clock-to-output of a spine register (about 75 ps), up to 130 um of
       spine and channel in three buffered segments of about 30 ps, 5%
       derate
     - about 175 ps
     - 600 ps
   * - head
     - up to 50 um from the pin to the register beside it (about 30 ps),
       its setup (about 30 ps)
     - about 60 ps
     - 476 ps

The engine gets the larger share because its wire is longer and its
register stages are placed along the spine by script, while the head's
register sits at the pin. Every head input and output therefore has a
budget of 600 ps outside the head, with a minimum of 0, in every mode.
This includes ``rst_n`` and ``head_id``, which the engine drives from a
register and a tie, and the scan chain ends in the functional and BIST
modes. In shift mode ``scan_in`` and ``scan_out`` get 5000 ps, as at the
engine. Both sides keep a wide margin, and the split leaves room for the
head's pin registers to move inward towards their loads.

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs
     - Clock inputs
     - Output load
   * - engine
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx8_ASAP7_75t_L``
     - 10 fF
   * - head
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx8_ASAP7_75t_L``
     - 5 fF

A data input is driven by the last buffer of a neighbour's route, and a
clock pin by the last buffer of a clock tree. An engine output sees the
neighbour's first buffer or register (0.55 fF) and about 50 um of wire at
0.17 fF/um, 10 fF in all. A head output sees the engine's first buffer
within about 25 um of the pin, 5 fF in all. The driving cells stand in a
block of their own, which a file that sets ``no_driving_cells`` leaves out,
because the timing views of the head must be written without them.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Reason
   * - ``hclk`` to ``clk``
     - at most 1111 ps, no hold check
     - each ends at a two-stage synchronizer, or at data that the
       handshake holds until its request is synchronized
   * - ``clk`` to ``hclk``
     - at most 1111 ps, no hold check
     - the acknowledge, the read data and the status bits, likewise
   * - ``hresetn`` to ``clk``
     - at most 2111 ps, no hold check
     - ``hresetn`` enters a ``clk`` synchronizer straight from its pin, so
       its 1000 ps outside come on top of one ``clk`` period
   * - from ``rst_n``
     - at most 1111 ps, no hold check
     - ``rst_n`` is asynchronous and reaches only the reset synchronizers
   * - ``scan_en``, ``mbist_en``
     - case analysis
     - static in every mode

Each crossing bound ignores clock latency, so it bounds the wire and logic
between the two registers, and one ``clk`` period is the shorter period of
the two domains. There are no false paths between whole clocks and no
clock groups.

Floorplan
---------

Both levels are laid out by ``flow/common/floorplan.py``, which writes the
macro, pin and grid settings of a level from its netlist, its settings
(``flow/head/config.mk``, ``flow/engine/config.mk``) and the macros' LEF.
The flow's hooks then find every macro, head and pin by its master and
instance name. Distances are in um.

Head
~~~~

The head is a square whose core holds the twelve SRAMs and the cells at
54% utilization, counted as cells (taps included) plus macros over the core
area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - SRAM area
     - 11,958
     - 6 x 16.72 x 84 + 4 x 16.72 x 42 + 2 x 16.72 x 21.6
   * - cell area, planned
     - 4,200
     - 28,000 cells
   * - taps
     - 190
     - one every 25 um of row
   * - core
     - 172.8 square (29,860)
     - (11,958 + 4,200 + 190) / 0.54 = 30,274, taken as 640 rows, 54.7%
   * - die
     - 173.88 square
     - core plus two rows (0.54) on each side

Four columns of 168 (two 84-high, two 84-high, two 84-high, four 42-high
SRAMs) stand flush with the north edge of the core, away from the spine.
The outer columns are flush with the west and east edges of the core, and a
20 channel separates each outer column from its inner one. Cells are kept
2.16 clear of a macro's sides and 1.08 clear of its top and bottom. Rows
under 14 beside a macro get no tap, so a channel must be at least 18.3
wide. The 20 channel keeps rows of 15.7 and leaves room for the hold
buffers on the outer SRAMs' inputs. The two 128x64 stand in a short column
(43.2) at the north edge, in the middle of the lane region. Stacked SRAMs
stand 0.096 apart (two M4 tracks), because the metal at the edges of two
abutting SRAMs breaks M4 spacing. Every SRAM then drops by less than one
track (0.012 here) so that its pins sit on M4 tracks, which the router
needs to reach them.

.. list-table::
   :header-rows: 1

   * - Column
     - West edge
     - Orientation
     - SRAMs, north to south
   * - west outer
     - 0.54
     - MY
     - ``u_lat0``, ``u_lat1``
   * - west inner
     - 37.26
     - MY
     - ``u_wgt0``, ``u_wgt1``
   * - short
     - 78.57
     - R0
     - ``u_wscale``, ``u_qry``
   * - east inner
     - 119.88
     - R0
     - ``u_wgt2``, ``u_wgt3``
   * - east outer
     - 156.60
     - R0
     - ``u_kv0``, ``u_kv1``, ``u_acc0``, ``u_acc1``

Every SRAM has its pins on its west edge, so the MY columns face east and
the R0 columns face west, all toward the lane region between the inner
columns. The latent SRAMs take the west outer column because they are read
least (16 bytes in 16 cycles), and the weights, read every cycle of an
expansion, stand next to the lanes.

Every signal pin is on M5 on the south edge, the spine edge. The clock pin
is at the middle of that edge, the inputs (``bc_data`` first) run west of
it and the outputs (``res_data`` first) east of it, on every third M5 track
and clear of the M5 straps.

The first synthesis at 32 lanes gives 62,600 cells and 9,570 of cell
area, and scan, taps and repair bring the placed cells to 11,630, 79% of
the core at 173.88. At 16 lanes (45,500 cells) the placed cells take 8,920,
which is 69.9%. Holding 54% needs a core of (11,958 + 8,920) / 0.54 =
38,660, so a die of 197.64 at 16 lanes, and 209.52 at 32 lanes. Both were
placed with these settings and hold 54%. The size is fixed at RTL freeze,
so the settings keep 173.88 until then. At 197.64 the engine becomes 862 x
437, still about 2:1.

Engine
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - width
     - 766.58
     - 40 (top-logic column) + 4 x 173.88 + 3 x 10 (channels) + margin
   * - height
     - 389.88
     - 2 x 173.88 + 40 (spine) + margin
   * - heads 0 to 3
     - north row, R0, west to east
     - pins face the spine
   * - heads 4 to 7
     - south row, MX, west to east
     - head k + 4 under head k, both served by column stage k

Cells are kept 5 clear of a head's sides, which closes the 10 channels to
cells and taps, and 2 clear of its top and bottom. The spine edge of every
head sits on an M6 track (the north row moves up by 0.036, the south row
down by 0.028), so that the first M6 track outside the edge keeps its
spacing to the head's M6 obstruction. Every port is on M4 on
the west edge, with the clock at the spine, the input stream and AHB-Lite
north of it and the output stream, BIST and scan south of it.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Width
     - Pitch of a net
     - Use
   * - M1, M2
     - both
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - both
     - 0.216
     - 5.4
     - straps, also over every SRAM to its M4 supply pins
   * - M6
     - both
     - 0.288
     - 5.4, 10.8 over the corridors
     - straps; the head's supply pins
   * - M7
     - engine
     - 0.544
     - 5.4
     - at the same offsets from every head's origin, across its M6 pins
   * - M8
     - engine
     - 1.68
     - 5.4
     - mesh
   * - M9
     - engine
     - 3.8
     - 10.0
     - mesh under the bumps

VDD and VSS alternate, half a pitch apart. Vias from M6 to M7 use a cut
pitch of 0.078 and from M8 to M9 of 0.114, which the rule deck accepts.
Outer-column buses cross the inner columns on M6, so every other M6 pair
is left out over each inner column and its channel (the corridor).

The head's share of the drop is 1.0% (6.3 mV at SS), from the M7 crossings
on its M6 pins to its cells. The densest load is a 256x128 SRAM, 8.05 mW
(12.8 mA) over 1,404 um2, 9.1 uA/um2, against about 1.7 uA/um2 of logic.
The per-um resistance of the platform at minimum width gives 0.46 ohm per
square on M5 and 0.38 on M6, and each V4 or V5 cut is 11.8 ohm. These
figures are estimates until the head's IR run.

.. list-table::
   :header-rows: 1

   * - Drop over a 256x128 SRAM (mV)
     - Outer column
     - Inner column, in the corridor
   * - M4 pins to M5, 330 vias
     - 0.46
     - 0.46
   * - along M5, 51 uA/um at 2.1 ohm/um
     - 0.40
     - 1.58
   * - M5 to M6, two cuts a crossing
     - 1.62
     - 3.25
   * - along M6 between M7 straps
     - 0.25
     - 0.49
   * - total, against 6.3
     - 2.7
     - 5.8

Bumps are on a 50 pitch over the engine, VDD and VSS alternating as on a
checkerboard, as many as fit with every 20 pad inside the die (9 rows by 17
columns). A pad is modelled as two source points on each M9 strap of its
net under it; the floorplan writes them, and ``make engine-sources`` copies
them into the sign-off configuration.

The engine's share of the drop is 1.4%, from the bumps to the feed vias
on every head's M6 pins. Each head draws about 98 mW (156 mA at 0.63 V),
about 2.5 W/mm2, and at that density the drop builds up in M8 and M9
between the bumps. M9 at 3.8 wide and M8 at 1.68 on half the first pitch
keep VDD and VSS 1.2 and 1.02 apart, above the 1.0 that metal over 1.0
wide needs, and M8 stays under its 2.0 maximum width. The first grid
(1.6 wide on both, eight bump rows) read 3.9% in the project's grid check
(record *Engine power grid*).

How the power-virus window is chosen, how each head's current enters the
engine's grid, the SRAM figures used and the drops of both levels added up
are given in *IORA-MLA power and IR drop*.

Scan chains
~~~~~~~~~~~

Flops are swapped for scan flops of the same size after the floorplan
(``flow/common/scan_swap.tcl``) and stitched by location after the first
global placement (``flow/common/scan_stitch.tcl``). The flops of a head
are cut into eight strips of equal count by x. A chain runs north through
the west half of its strip and back south through the east half, so both
ends lie near the spine edge. A register that drives a ``scan_out`` pin
ends that chain. Engine chain k runs through one of eight bands of the
``clk`` flops cut by y, east on every other flop and back west on the
rest, then through chain k of heads 0 to 3 and 7 to 4, with a lockup latch
(``DLLx1``, clocked by ``clk``) ahead of each head. The chain runs east
along the north row and back west along the south row, so no hop between
heads crosses the engine (from head 3 to head 4 it would be 590 um). Chain
8 holds the ``hclk`` flops, and a synchronizer's first stage is moved off
its end.

Every engine chain ends on a scan flop of its own, fixed at the west edge
beside its ``scan_out`` pin, with SI from the chain and SE from ``scan_en``.
Its D is tied high, so its inverting output holds ``scan_out`` at 0 outside
shift, as in the RTL. This is done because the wire from the last head to
the port does not fit the 500 ps budget outside in functional mode. It now
ends on the SI pin of a register, with a whole cycle, and ``scan_out``
leaves a register at the pin. Note that the extra flop inverts the chain
once more.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. Both levels have
been routed from it, and the outlines below are fixed. A later RTL change
needs a reason from a report, a review finding or a failing test, and goes
into the design review.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization at freeze
   * - head
     - 197.64 x 197.64
     - 0.54 to 197.10 on both axes
     - 54.1% placed, 56.3% routed (cells and taps plus SRAMs)
   * - engine
     - 861.84 x 437.4
     - 0.54 to 861.30 by 0.54 to 436.86
     - 84.2%, counting the eight heads as macros

The last changes before the freeze, each with its reason:

* ``LANES`` set to 16, the value nearest the planned size (record *First
  synthesis*).
* The drain's output-beat write decoded into fixed slices, because the
  RTL as read back from synthesis lost six values of each beat (design
  review DR-31).
* The weight-scale maxima kept through a core reset, like the weights,
  because a rerun on kept weights gave zeros (found by the engine's
  reset run).
* The head's assertions disabled while its reset is unknown, because they
  fired in four-state simulation before reset had acted.

Changes after the freeze:

* The engine's input port sends a pair command with the first beat of its
  latent tile, where it used to send it one cycle ahead, so that a tile
  enters in 128 cycles, not 129 (design review DR-32). Only the engine's
  RTL changed; the head is untouched.
* The head's assertions start seven cycles after the head has seen its
  reset, because gate-level simulation from random and all-ones start
  states fired them in the cycles before reset reached the head (design
  review DR-33). The flags that gate them drive no logic, so the
  synthesized head is the same netlist as before.
