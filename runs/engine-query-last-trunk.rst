Engine: query tiles last and the heads' clock trunk
===================================================

A stream that sent a job's latent tiles ahead of its query beats stopped
the engine, and the engine layout of commit 08bc354 missed the plan's
clock split (DR-37). The engine's input was mended (commit 474c75a), the
testbench gained a test of such a stream, and the heads' clock pins were
moved onto a trunk of their own (commits 30cbc6f and c875c1a). The head's
RTL and layout did not change.

Fault
-----

Stream: weights, CONFIG 3 and START, the job's six latent tiles in their
order (0; 1, 0; 2, 0, 1), then every head's 32 QUERY beats and QSCALE beat
of query tiles 0, 1 and 2. The engine took latent tiles 0, 1 and 0 and two
beats of tile 2, and then held ``in_ready`` low for good.

The first beat of a latent tile is sent only with a latent credit. The
credit that tile 2 waited for returns once every head has expanded latent
tile 1, and each head stopped that expansion at the last row of its first
pass: ``mla_head_expand`` holds its request while the capture register is
full, and the register held tile 0's last key/value write, which the head
keeps until query tile 0 is complete. Query tile 0 was behind the waiting
beat.

Mend
----

``mla_engine_input`` counts, for each head, the query tiles whose first
pair is in and whose memory the head has not released (``started``, three
bits, assertion ``started_bounded``). When the first beat of a latent tile
has no credit and a head's query memory is incomplete for such a tile, the
input sends that head's missing QUERY beats (at the next free addresses)
and its QSCALE beat itself, with the waiting beat's data, instead of
holding the stream. The head then finishes the tile with undefined
results, and the credit returns. In the documented order every query beat
is ahead of the latent tiles that need it, so the condition never arises
there. Query beats that arrive after such a job fill the memories for the
next job, so the integration notes ask for a core reset after a wrong
stream. Synthesis gave 13,922 cells of the engine's own (13,727 before),
6,159 of them registers (24 more, the eight counters).

Test
----

``late_query`` gained a third part, ``+surplus=query_last`` and in the
default: the stream above, built from the short case's tiles in turn,
which must take all 1,560 beats, send 3,072 output beats with ``out_last``
on every 128th, end with ``STATUS.done`` and read PAIRS 6. A core reset
follows, after which STATUS, PAIRS and CYCLES must read 0 and CONFIG 3,
and a job of the case is checked bit-exact. ``run_job`` also fails when no
input beat is taken for 100 us after the last output beat.

In the four-state simulator, on the RTL before the mend:

.. code-block:: text

   [263222.7 ns] 386 of 1560 job beats in, 0 of 3072 output beats out, phase idle, 1 pairs
   ERROR at 271280.707 ns: no beat, pair or phase change for 100 us: 386 of 1560 job beats in, 0 of 3072 output beats out, 1 pairs
   BENCH FAIL: 1 errors in test late_query

After it, the whole ``late_query`` run passes (868 us simulated, 145 s):

.. code-block:: text

   [744062.7 ns] all 3072 output beats in, 0 mismatches
   [744106.7 ns] job done: STATUS 00000004, CYCLES 215211
   [744439.4 ns] core reset after the job with its query tiles last
   [867622.7 ns] all 2048 output beats in, 0 mismatches
   BENCH PASS

The other eleven runs passed on the mended RTL in the same simulator.
Without the core reset, the next job of the case had 1,024 mismatches
from its second query tile on, which is why the test applies it.

Clock trunk
-----------

The tree builder balanced the heads' clock pins against the spine's flops
and reached the far heads (3 and 7) in six uneven stages. The heads now
leave the built tree (``flow/engine/clock_trunk.tcl``, after the tree is
built): the eight clock pins and the four buffers left without a load are
taken off, and a trunk of BUFx12f SLVT runs from the port along the spine
with one buffer at each column of heads, 208 um apart and none before the
first column. The far column hangs on the last trunk buffer. Each near
column has a chain of BUFx2 and a BUFx12f driver, sized on the placement
estimate so that timing repair sees the heads against the spine's tree as
they will be. In the ECO (``flow/engine/clock_balance.tcl``) each chain is
lengthened or shortened on the extracted wires, then the chain and driver
take the flavours (SLVT, LVT, RVT) nearest the target, which is the far
column plus 7.5, 5.0 and 2.5 ps for columns 0 to 2, because sign-off's
extraction slows the trunk's long wires more than the chains. The ECO
also takes out hold buffers on paths under 25 ps of setup where the fast
corner keeps 20 ps of hold. The global route's estimate of the trunk put
such buffers on the half-cycle paths from the heads' scan outputs into the
lockup latches, where the trials' extracted wires did not need them.

Trials
~~~~~~

Each tree was built on the placement of 08bc354 and taken through
routing and the flow's extraction, and timed at SS without derate, the
heads by their views (the far column's pins, or the latest pin where the
chains were not balanced):

.. list-table::
   :header-rows: 1

   * - Tree
     - Far heads' pins
     - Result
   * - stock tree
     - 302.2 ps (279.0 to 302.2)
     - over the split once derated
   * - trunk of 104 um stages with a buffer before the first column
     - 300.2 ps; 296.2 ps with wires of double width and spacing
     - about 35 ps a stage
   * - trunk of 208 um stages with a buffer before the first column
     - 284.6 ps; 287.9 double width; 296.5 on M6 and M7; 309.3 with
       BUFx16f, 330.5 with BUFx24, 346.5 with BUFx12f LVT
     - 65 to 75 ps a stage
   * - trunk of 208 um stages, no buffer before the first column
     - 267.7 ps
     - kept
   * - near columns fed by detours of trunk stages in place of chains
     - 286.4 to 288.7 ps at the far column, near columns 251.8 to
       311.9 ps
     - the near columns' taps load the trunk, and a half stage cannot
       be matched to a whole one
   * - chains sized to 0.72 of the estimated gap, balanced in the ECO
     - 271.8 to 277.9 ps, 6.2 ps apart
     - repair then saw column 0 40 ps early and put hold buffers on its
       lockup paths, setup -53.4 ps
   * - chains sized on the estimate, balanced in the ECO, hold buffers
       taken out where setup needs it
     - 267.7 to 275.4 ps, 7.7 ps apart; setup +4.5 ps, hold +13.0 ps
     - kept

Layout
------

The engine was laid out again from synthesis with the trunk
(``make handoff``, build of commit c875c1a; the head's stages were
unchanged). After the tree was built:

.. code-block:: text

   clock trunk: the built tree reaches the columns at 320.0 304.2 318.4 329.5 ps
   clock trunk: 4 tree buffers left without a load removed
   clock trunk: far column 322.9 ps (estimated), column 0 334.2 ps with 8 delay buffers, column 1 311.7 ps with 4 delay buffers, column 2 314.1 ps with 1 delay buffers

and in the ECO, on the extracted wires:

.. code-block:: text

   clock balance: far column 277.8 ps
   clock balance: column 0 320.1 ps with 8 buffers, target 285.3 ps
   clock balance: column 0 285.3 ps with 7 buffers, 0 SLVT and 4 LVT, driver R
   clock balance: column 1 282.5 ps with 4 buffers, 0 SLVT and 1 LVT, driver L
   clock balance: column 2 281.8 ps with 1 buffers, 0 SLVT and 1 LVT, driver R
   eco: 0 hold buffers taken out
   eco: 0 hold ends under 10.0 ps

The first build of this layout, at commit 30cbc6f, had the same result,
but its whole-buffer loop added and removed column 2's second buffer
eight times before the flavour search; commit c875c1a leaves a column
within 6 ps of its target to that search.

The flat timing (``make flat-timing``, SS with the late derate, flow's
extraction) reads the clock split as met:

.. code-block:: text

   flat: pass: port to head clock pin ps (latest) 293.3 (target <= 310)
   flat: pass: head clock pin spread ps 5.9 (target <= 25)
   flat: pass: clock insertion ps (latest flop) 494.8 (target <= 590)
   flat: pass: clock skew ps (every flop) 42.9 (target <= 100)

The pins lie at 287.4 ps (heads 3 and 7) to 293.3 ps (head 0). The trunk
is balanced at SS only. Timed without derate on the flow's extraction,
the pins spread 6.7 ps at SS and 58.4 ps at FF, where the chains' cells
speed up more than the far column's wires (158 ps at column 0 against
216 ps at column 3).

The trunk cost cells. Timing repair after global routing placed 6,635
hold buffers (2,729 in the trial of the stock tree on the same
placement), because its estimate of the trunk, like the extracted wires
at FF, shows the near columns early. The engine has 33,927 cells after
layout (29,789 at 08bc354) and 4,623 um2 of cells (4,274), and the
levels 520,191 cells (516,053). Hold at FF is thinner: +1.7 ps in the
flat timing, on a path from ``scan_in[1]`` into a spine flop (+13.9 ps
before).


Sign-off
--------

``make signoff-engine SIGNOFF_ARGS="-j 8 --record"`` on this build (a
first run at ``-j 12`` beside the flat timing ran out of memory and was
stopped by the system), then ``make signoff-head`` with ``-j 7``, beside
CI:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 104 s
   PASS  power        4 of 4 items passed, 801 s
   PASS  bench        16 of 16 items passed, 813 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 5744 s
   OPEN  drc          3 of 4 items passed, 5884 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mla_head: build/signoff/head/report.json says PASS, but changed since: rtl/engine/mla_engine_input.sv
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: levels; open: drc

The head's configuration lists the engine's RTL among its sources, so its
report of the earlier build no longer counted. ``make signoff-head`` then ended in SIGNOFF PASS (28 checks, the
figures of release 1.0: setup +24.7 ps, hold +20.2 ps, 99.04 mW, 0.534%),
and ``signoff run signoff/engine.toml --only levels`` passed on its
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 08bc354
     - c875c1a
   * - engine setup, SS (sign-off)
     - +41.0 ps
     - +24.5 ps
   * - engine hold, FF (sign-off)
     - +14.0 ps
     - +7.4 ps
   * - the same with the head's views from sign-off's extraction
     - not run
     - +28.0 ps, +7.4 ps
   * - engine power, virus window
     - 804.85 mW
     - 804.65 mW
   * - engine IR drop (sign-off; grid check)
     - 1.238%; 1.10%
     - 1.238%; 1.101%
   * - DRC markers of M4.W.3, 766 windows ('tool:')
     - 13,798
     - 14,214, all on memory supply pins
   * - mutants, all and control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20, the same survivors
   * - line and branch coverage
     - 98.8%, 98.2%
     - 99.0%, 98.3%
   * - bench in Verilator
     - 525 s
     - 500 s
   * - flat, flow's extraction: pins, spread
     - 288.8 to 311.9 ps, 23.1 ps
     - 287.4 to 293.3 ps, 5.9 ps
   * - flat, flow's extraction: insertion, skew
     - 512.5 ps, 54.5 ps
     - 494.8 ps, 42.9 ps
   * - flat, flow's extraction: setup, hold at FF
     - +20.1 ps, +13.9 ps
     - +20.1 ps, +1.7 ps
   * - flat, sign-off's extraction: pins, spread
     - 304.1 to 332.5 ps, 28.4 ps
     - 291.9 to 323.7 ps, 31.8 ps
   * - flat, sign-off's extraction: insertion, skew
     - 531.4 ps, 58.3 ps
     - 522.6 ps, 60.5 ps
   * - flat, sign-off's extraction: setup, hold at FF
     - +27.7 ps, +11.9 ps
     - +27.7 ps, +1.5 ps

The other project checks pass on this build: Vt mix (engine 2.3% SLVT),
scan shift of every chain, four-state reset, BIST on the final netlists,
the grid drop and the DRC markers, and the head's final netlist proved
equal to its RTL. The ten worst paths are in ``runs/worst_paths.tsv`` and
``runs/worst_paths_signoff_rc.tsv``, copied from the flat timing runs.

On sign-off's extraction the clock split is missed: the far pins come at
323.7 ps and the pins spread 31.8 ps. That extraction slows the trunk's
long wires by 36 ps at the far column (287.4 to 323.6 ps), while the near
columns, whose delay is mostly cells, move by 5 ps or less (293.3 to
292.3 ps at column 0). The ECO's offsets, chosen from the stock tree's
20 ps between the two extractions, were too small for the trunk. Larger
offsets would bring the spread under 25 ps on both extractions, but the
far pins would still miss 310 ps on sign-off's. The miss stands in
``signoff/pending`` as ``flat_timing_signoff_rc_head_pins``. What was not
tried: a trunk judged on sign-off's extraction during the trials, and
chains of wire stages whose taps do not load the trunk.

The drops of both levels added up for the virus window (``make
ir-table`` on this build, below) equal those of 08bc354 to 0.01 mV; the
maps were drawn again (``make ir-maps``). The QK^T window's power and drop were not run again on this
build.

.. list-table::
   :header-rows: 1

   * - Window
     - Rail
     - Head, M7 crossings to cells
     - Engine, bumps to head feed vias
     - Sum to a head's cells
     - Sum at 1.25 x
     - Engine, bumps to spine cells
     - Spine at 1.25 x
     - Limit (3%)
   * - virus (163369.773 to 163510.870 ns), head 99.04 mW, engine 804.65 mW
     - VDD
     - 3.14 mV (0.50%)
     - 6.56 mV (1.04%)
     - 9.71 mV (1.54%)
     - 12.13 mV (1.93%)
     - 3.65 mV (0.58%)
     - 4.56 mV (0.72%)
     - 18.90 mV
   * - virus (163369.773 to 163510.870 ns), head 99.04 mW, engine 804.65 mW
     - VSS
     - 3.37 mV (0.53%)
     - 6.94 mV (1.10%)
     - 10.30 mV (1.64%)
     - 12.88 mV (2.04%)
     - 3.32 mV (0.53%)
     - 4.15 mV (0.66%)
     - 18.90 mV

CI
--

``.ci/run`` from a clean clone at c875c1a, with an empty build folder and
an empty HOME, ``CI_JOBS=8`` and ``NUM_CORES=6``, beside the head's
sign-off run: passed in 5,554 s. The engine's bench, coverage and mutants
passed (mutants 3,260 s), as did the head's (1,583 s), the bench runs in
the four-state simulator with the jitter runs, and the layout,
equivalence and early checks.
