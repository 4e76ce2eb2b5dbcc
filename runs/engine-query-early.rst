Engine: query tiles ahead of their latent tiles
===============================================

A job whose second query tile came ahead of its first latent tile never
ended. The engine's input was mended (commit 8ba5ab0), the testbench
gained two streams of that kind (commit 15ad07f), and the engine was laid
out again from synthesis. The head's RTL and layout did not change.

Fault
-----

Stream: weights, CONFIG 2 and START, the 32 QUERY beats and the QSCALE
beat of every head for query tile 0, the same for query tile 1, then
latent tiles 0, 1 and 0, each beat offered as soon as ``in_ready``
allowed. The engine took every beat and sent the 1,024 output beats of
query tile 0. Then no beat moved, STATUS read 0x2 and PAIRS read 2. The
same happened when only heads 0 to 3 sent query tile 1 early and heads 4
to 7 sent it in its place after latent tile 1.

Query tile 1 arrived while every head's query memory held tile 0 and
before any latent tile that would release it, so ``mla_engine_input``
dropped its 264 beats, as it must to keep the stream moving. Pair (1, 1)
then went out with latent tile 1, and query tile 1 was never completed.
The input completed a started query tile only while the first beat of a
latent tile waited for a latent credit, and the last latent tile found
its credit, since latent tile 0 was released once expanded. Nothing was
left to wait, so the heads waited for query tile 1 for good.

Mend
----

``mla_engine_input`` notes for each head that it has dropped a QUERY or
QSCALE beat, for a full memory or as a 33rd QUERY or second QSCALE beat
of a tile. The note is cleared when the job ends (``job_end``, a new
output of the scheduler) and by core reset. While it is set, a head whose
query memory is incomplete for a pair already sent gets its missing QUERY
beats and QSCALE beat from the input, in any cycle in which the input has
no beat of its own to send. The fill behind a waiting latent tile stays as
it was. A stream in the documented order drops no query beat, so it
behaves as before. In that order query tile i follows latent tile i,
whose pair is sent first, so completing a tile on the pair alone would
spoil every job.

Test
----

``late_query`` gained ``+surplus=query_early`` and
``+surplus=query_early_some``, both in the default: the two streams
above, built from the short case's tiles. Each must take all 912 beats,
send 2,048 output beats with ``out_last`` on every 128th, end with
``STATUS.done`` and read PAIRS 3, and is followed by a core reset and a
job of the case checked bit-exact. The testbench was written from the
interface and the integration notes, apart from the RTL.

In the four-state simulator, on the RTL before the mend, both fail:

.. code-block:: text

   [301814.7 ns] 912 of 912 job beats in, 1024 of 2048 output beats out, phase idle, 2 pairs
   ERROR at 311372.707 ns: engine stopped, no beat, pair or phase change for 100 us: 912 of 912 job beats in, 1024 of 2048 output beats out, 2 pairs, STATUS 00000002
   BENCH FAIL: 1 errors in test late_query

After it, ``+surplus=query_early`` passes (57 s):

.. code-block:: text

   [259076.7 ns] all 2048 output beats in, 0 mismatches
   [259120.7 ns] job done: STATUS 00000004, CYCLES 112055
   [259453.5 ns] core reset after the job with query tile 1 early in heads 0 to 7
   [382636.7 ns] all 2048 output beats in, 0 mismatches
   BENCH PASS

The whole ``late_query`` run, with the five streams outside the order,
passes in 183 s, and the other ten runs of the list, all but the sparse
one, passed in the same simulator before the testbench changed.

Layout
------

``make handoff`` laid the engine out again from synthesis with the new
RTL (stamps of commit 8ba5ab0; the testbench commit 15ad07f changed no
stage). The head's stages were unchanged. Synthesis gave 13,998 cells of
the engine's own (13,922 before), 6,167 of them registers (eight more,
the notes of dropped beats). After layout the engine has 33,601 cells
(33,927) and 4,603.9 um2 of cells, and the levels 519,865 cells. The
layout comes from the flow alone: every ECO script of the earlier build
(``flow/engine/eco.tcl`` with its clock balance) runs in this one too, and
no script or patch was left unused. The clock trunk and its ECO ran as
before:

.. code-block:: text

   check sdc: PASS: mla_engine_func.sdc: loads on the netlist, its SPEF and 16 SS views with no warning or error, worst slack +28.1 ps setup, +48.7 ps hold

Sign-off
--------

``make signoff-head SIGNOFF_ARGS="-j 7 --record"`` and then, beside its
mutant check, ``make signoff-engine SIGNOFF_ARGS="-j 8 --record"``:

.. code-block:: text

   SIGNOFF PASS head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  drc          3 of 4 items passed, 6030 s
           fail rule/M4.W.3: 14214 of 'M4 vertical width may not be an even integer multiple of its minimum width' [...] [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 6061 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mla_head: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: levels; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The engine's levels check ran while the head's run, which empties its
folder first, was still going. Alone after it
(``signoff run signoff/engine.toml --only levels --out
build/signoff/engine-levels``):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 5 s

.. list-table::
   :header-rows: 1

   * - Engine
     - Build of c875c1a
     - This build
   * - setup (SS), hold (FF)
     - +24.5 ps, +7.4 ps
     - +34.9 ps, +18.0 ps
   * - power, IR drop (virus run)
     - 804.65 mW, 1.238%
     - 804.86 mW, 1.238%
   * - cells after layout
     - 33,927
     - 33,601
   * - mutants (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20, the same survivors
   * - line and branch coverage
     - 99.0%, 98.3%
     - 99.0%, 98.3%
   * - DRC
     - 14,214 M4.W.3 markers ('tool:')
     - 14,214 M4.W.3 markers ('tool:')

The bench's runs took 540 s in Verilator and the engine's mutants 6,061 s
beside the head's run. With the head's views written from its sign-off
extraction (``make head-views-signoff-rc``, then ``signoff run
signoff/engine.toml --only slack,electrical -D
head_views=build/head/views_signoff_rc``), both checks pass with setup
+39.4 ps and hold +18.0 ps.

Flat timing and the clock split
-------------------------------

``make flat-timing`` (the flow's extraction) passes every target:

.. code-block:: text

   flat: pass: port to head clock pin ps (latest) 296.1 (target <= 310)
   flat: pass: head clock pin spread ps 6.6 (target <= 25)
   flat: pass: clock insertion ps (latest flop) 497.5 (target <= 590)
   flat: pass: clock skew ps (every flop) 48.4 (target <= 100)

with setup +20.1 ps at SS and hold +48.7 ps at SS and +14.6 ps at FF.
``make flat-timing-signoff-rc`` (sign-off's extraction) misses the plan's
clock split (DR-37) as before, though by less:

.. code-block:: text

   flat: FAIL: port to head clock pin ps (latest) 320.8 (target <= 310)
   flat: FAIL: head clock pin spread ps 27.1 (target <= 25)
   flat: pass: clock insertion ps (latest flop) 519.7 (target <= 590)
   flat: pass: clock skew ps (every flop) 64.3 (target <= 100)

with setup +27.7 ps and hold +18.0 ps at FF. The pins lie at 293.7 to
293.9 ps (column 0), 298.0 to 298.4, 310.3 to 310.7 and 320.6 to
320.8 ps (column 3). The entry ``flat_timing_signoff_rc_head_pins`` in
``signoff/pending`` stays, with these figures and the trial below.

Wide trunk wires (trial)
------------------------

On sign-off's extraction the thin trunk wires of the last layout read 6
to 11 ps slower a stage than on the flow's, with the same total
resistance and capacitance (for ``clktrunk_1_net``, 2,718 against 2,710
ohm and 31.1 against 29.6 fF), and each stage runs 208 um of M6 at its
default 32 nm. The layers' width table allows 0.16 um next, so the trunk's
long nets (the port's net and the first three trunk nets) were given a
rule of 0.16 um width and 0.072 um spacing on M6 and M7, on this build's
placement in a scratch flow run:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Far column
     - Columns 0 to 3
   * - the flow's
     - 259.3 ps
     - 262.2, 258.7, 260.6, 259.3 ps
   * - sign-off's
     - 300.6 ps
     - 240.2, 253.2, 275.1, 300.6 ps

The flow's extraction gives one trunk stage 791 ohm, and sign-off's
2,765 ohm, that of a default wire: sign-off's extraction does not apply
the net's width rule, so it reads the trial's trunk as thin again and its
near columns, balanced on the flow's figures, 60 ps apart. The placement
estimate put the far column at 200.8 ps, and repair's hold buffers
against that estimate left setup at -14.7 ps after the ECO. The trial was
not taken further, and its scripts are not in the tree.

Own checks and IR drop
----------------------

Vt mix (engine SLVT 2.4%, all levels 6.8%), scan shift, four-state
reset, BIST on the final netlists, the head's equivalence job, the
engine's grid drop (1.101%) and ``drc-macro-pins`` (all 14,214 markers
on memory supply pins) pass. ``make ir-table`` gives 10.30 mV (1.64%) to
a head's cells on VSS and 12.88 mV (2.04%) at 1.25 times the virus power
against 18.90 mV. ``make ir-maps`` and ``make pictures`` drew the maps
and pictures again. The QK^T window was not run again on this build.

CI
--

``.ci/run`` passed from a clean clone at 15ad07f with an empty build
folder and an empty HOME, in 5,613 s with ``CI_JOBS=8`` and
``NUM_CORES=6``.
