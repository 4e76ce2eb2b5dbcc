Mutant checks
=============

The sign-off's mutant check was run at both levels on the frozen RTL with
all twelve bench runs (``signoff run signoff/<level>.toml --only
mutants``). The first engine run stopped before drawing any mutant, and
that led to design review finding DR-31.

First engine run
----------------

.. code-block:: text

   ERROR mutants  with no mutant on, run test=workload,case=workload of
   mla_engine_tb does not pass on the RTL as Yosys reads it: BENCH FAIL:
   3072 errors ... row 0 dim 2: got 00000000 expected c3080000

The drain wrote each 64-bit slice of its output beat at a variable
offset. Read back from synthesis, that became a select starting below
bit 0, which Verilator reads as all zeros, so six of the eight values of
every beat were lost. The write is now decoded into fixed slices, with the
same register, enable and cycle.

Scores
------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Time at 6 cores
   * - engine
     - 23 of 30 (76.7%), fails
     - 19 of 20, passes
     - 2,363 s
   * - head
     - passes
     - passes
     - 2,180 s

The engine's first survivor, a BIST fail flag stuck at 0 in one collar,
got a better test: the memory models now inject faults into all three
memory types, and a twelfth run fails all 96 memories. The mutant then
still survived, because clearing the flag at each element start changes
nothing while the engine collects the flags after every element. The
survivors that remain are listed, with the reason no run reaches them, in
``signoff/pending``. The head's survivors (seven, within its bars) are in
its report.

Not run: a second draw (``--seed``), and mutants on the netlists.

Engine, with the eight-tile run
-------------------------------

Survivor 20 is bit 5 of the PAIRS counter's increment stuck at 0, so the
count falls back to 0 at 32 pairs. Every case of the twelve runs has at
most six pairs. The case ``tests/cases/long`` (eight query tiles, 36
pairs) and the run ``+test=long`` were added as an extra bench in
``signoff/engine.toml`` (commit 1c03e01); on the RTL the run passes in 449
s of simulation. ``signoff run signoff/engine.toml --only mutants -j 6``
at that commit (5,642 s):

.. code-block:: text

   all      86.7% (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  95%   (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: all: 83.3% by the design's own bench alone, which is what binds at a release

The long run caught mutant 20 with ``PAIRS after the job: ... gave
00000004, expected 00000024``. Survivors 2, 8, 14 and 23 (all modules) and
106 (control) remain, with the reasons given in the first draw above. The
engine's whole run at d6bbc6b, before the long run existed, drew the same
30 and caught 25.

Engine, the sparse run at eight tiles
-------------------------------------

At a release only the design's own twelve runs count, and they caught 25
of 30. The four survivors of the all-modules draw were read again against
the mutated netlist of the check, each built and run with the bench:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Why no run of the bench shows it
   * - 2
     - head 7, memory kv0: every BIST element's start clears the collar's
       fail flag, not only element 0's
     - The controller ORs every head's fail into ``fail_flags`` after each
       element, once all heads report done, and a collar sets its flag
       only while its element runs. Each element's fail is collected before
       the next start clears it. Leaving BIST through ``mbist_en`` clears
       ``fail_flags`` and restarts at element 0, which clears the flag in
       both designs.
   * - 8
     - head 2, reciprocal: the sign register's output inverted
     - The inverted output also feeds the register's hold path, so the
       sign toggles every cycle after a load. The result is latched exactly
       14 edges after the load, with nothing that can stop or restart the
       steps, so the toggles and the inversion cancel. 1,024 results of
       the eight-tile run, 384 of ``workload`` and 128 of ``one_tile`` all
       came an even number of cycles after their load.
   * - 14
     - head 2, latent memory 0: its term of ``tile_written_next`` inverted
     - The two latent memories' write buffers differ by at most one word,
       and the last read of an expansion is on memory 1, so the early
       ``tile_loaded`` lasts one cycle and falls while the expansion is
       busy. The next expansion cannot start earlier, and its first reads
       (words 0 to 7) come at least four cycles after the pending word is
       written. CYCLES came out equal with and without the mutant in
       ``workload`` (215,210) and ``stalls`` (270,380).
   * - 23
     - head 7, softmax row 0: bit 1 of the cleared ``row_sum`` inverted
     - Bit 1 then flips in every cycle in which the row is not updated.
       The clear, the adds and the read of row 0 are all at fixed
       distances from the softmax start, an even number of cycles apart,
       since the softmax takes one score a cycle without stalls. 36,866
       adds and 2,304 reads in the eight-tile and short runs were all at
       even distances.

The check's proofs of these four did not finish within their minute, with
the memories cut out as free inputs, so they count as survivors. The
reasoning above is the project's and was not proved formally.

Survivor 20 is the one that a run can reach, and only with 32 pairs or
more in one job (about 35,000 clk cycles a pair, whatever the data). The
bench has twelve runs at most, so the sparse run (``+test=sparse``) now
takes the case ``tests/cases/long_sparse``: the sparse operands of
``tests/cases/sparse`` (quarter-zero latents and queries, zero weight
nibbles, saturated rows, most probabilities zero, the second query tile
interleaved), over eight query tiles and 36 pairs. The head's bench keeps
the two-tile sparse case. The eight-tile extra bench is gone, since the
sparse run covers the PAIRS count past 31. The cost is run time: the
sparse run grows from about 38 s to about 450 s of simulation, against
the sign-off's guidance of 40 s for all runs together, which the twelve
runs already exceeded (about 380 s).
