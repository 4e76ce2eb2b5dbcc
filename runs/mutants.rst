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
