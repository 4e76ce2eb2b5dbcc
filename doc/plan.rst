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
     - 32, or 16; one 9 x 8-bit signed multiplier each

For query tile i a head visits key tiles j = i, 0, 1, ..., i-1. For each
pair it expands latent tile j into K_j and V_j, requantizes them to MXINT8,
and runs one online-softmax step of query tile i against them. The
diagonal tile comes first because it usually holds the row maximum, as
shown in *A 28nm 27.5TOPS/W Approximate-Computing-Based Transformer
Processor with Asymptotic Sparsity Speculating and Out-of-Order Computing*
(section on the bidirectional asymptotic speculation unit), so later tiles
seldom rescale the accumulator.

Numerics
--------

The reference model in ``model/`` is bit-exact to this section. All
integer arithmetic is two's complement, ``>>`` on a signed value is an
arithmetic shift (rounds toward minus infinity), and E8M0 byte e stands for
2^(e-127).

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
* ``LUT[f] = round(256 * 2^(f/64))``, 256 to 508
* ``p = (LUT[f] + (1 << (n - 1))) >> n`` if ``n <= 9``, else 0; masked
  scores give 0
* ``rs = sum(p)`` over the 16 keys
* ``a = M_new - M_old``, the rescale, in powers of two

So p is an unsigned byte, 0 to 254. A lane whose probability is 0 is
gated and adds 0.

PV and the accumulator
~~~~~~~~~~~~~~~~~~~~~~

``vmax[b]`` is the largest ``sv[t][b]`` of the tile. For row r and
dimension d in block b:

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

* a result below 2^-126 in magnitude becomes zero of the same sign
* a result above the largest finite value becomes that value, same sign
* an exact zero sum is +0

Scaling by 2^-a changes only the exponent, with the same flush to zero.
No NaN or infinity can arise.

Drain
~~~~~

After the last pair of a query tile, for each row, ``rl = fp32(1 / l)``
and each output is ``fp32(O[r][d] * rl)``. l is at least 0.5, because the
pair that set a row's maximum gave that key a probability of at least 128.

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
     - the pair command, sent before the first beat of its latent tile:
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
       element 0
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
