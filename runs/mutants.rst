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
