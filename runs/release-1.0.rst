Release runs
============

The sign-off runs of release 1.0, all on the closing layout, with the
power-virus run as the power workload of both levels: first the release
procedure at commit 4f516de, tagged v1.0, then the whole runs at commit
3ce5cf3 before it, whose tables below the procedure's figures equal.

Release procedure at 4f516de
----------------------------

A clean clone at commit 4f516de, with an empty build folder on a new
machine, ran one command:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 12 --release"

so that both levels' sign-off runs inside it were the release runs, in
their default folders (``build/signoff/head`` and
``build/signoff/engine``), with the record check against the committed
``runs/signoff.csv``. It took 111 minutes 25 s and ended with make's
error, as it must while an item is open:

.. list-table::
   :header-rows: 1

   * - Step
     - Took
     - Result
   * - ``make handoff``: both levels from RTL to GDS, the engine's ECO,
       every hand-off view and the manifest (27 files)
     - 8 min 31 s
     - built
   * - ``signoff run signoff/head.toml -j 12 --release``
     - 32 min
     - **SIGNOFF PASS** head: 29 passed, record 19 of 19
   * - ``signoff run signoff/engine.toml -j 12 --release``, after the
       head's run had passed
     - 59 min (its DRC ended at 3,526 s)
     - **SIGNOFF FAIL** engine: 29 passed; failed: drc, on its one open
       'tool:' row (M4.W.3, 13,508 markers), which a release fails by
       rule; levels 1 of 1 and record 20 of 20 passed
   * - ``make signoff-scripts``: flat timing, Vt mix, scan shift, four-state,
       BIST on the netlists, grid drop, DRC markers on memory pins
     - 11 min
     - each PASS

The last lines of the two runs, from make's log:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1941 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  drc          3 of 4 items passed, 3526 s
         fail rule/M4.W.3: 13508 of 'M4 vertical width may not be an even
         integer multiple of its minimum width' at (41.72, 169.25) in
         mla_engine ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 3531 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL engine (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

After it, from a second clone at 4f516de on the same build folder, each
level's release run was made again with its own folder, one after the
other:

.. code-block:: text

   signoff run signoff/head.toml -j 12 --release --out build/signoff/head-release
       SIGNOFF PASS head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (30 min)
   signoff run signoff/engine.toml -j 12 --release --out build/signoff/engine-release
       FAIL  drc  3 of 4 items passed, 3353 s   (rule/M4.W.3: 13508 ..., open: tool: ...)
       SIGNOFF FAIL engine (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults   (58 min)

Their figures equal those of the runs inside ``make signoff``: head
setup +24.7 ps, hold +20.2 ps, 99.04 mW; engine setup +52.8 ps, hold
+19.1 ps, 804.71 mW; record 19 of 19 and 20 of 20.

The engine's release verdict is FAIL and nothing else in it fails. The
project's check that stands in for the 'tool:' row is ``make
drc-macro-pins``, which passed on this run's markers: all 13,508 lie
inside a memory's M4 supply pin inside a head. Sign-off 1.6d drew the
same 13,508 markers as the earlier version, so the row is unchanged.

The 'tool:' row was tried once more in another way on the same build: a
copy of ``signoff/engine.toml`` outside the repository that also gives
each memory's kit LEF in its ``[[macro]]`` at the engine, run with
``--only macros,drc -j 6 --out build/signoff/engine-memlef``. Its macros
check passed with the note that the memories are not placed at this
level, so their views were not compared. It was stopped after 379 of the
766 DRC windows, when those windows held the same 4,254 M4.W.3 markers
as in the release run, and 23 markers of V4.M4.EN.1 that the release run
does not have. Giving the LEF therefore does not let the check draw the
memories inside the heads, and the configuration was left as it was.

Every figure of both reports equals that of the runs at 3ce5cf3 below:
head setup +24.7 ps (SS), hold +20.2 ps (FF), 99.04 mW, VSS drop 0.534%,
mutants 26 of 30 and 17 of 20; engine setup +52.8 ps, hold +19.1 ps,
804.71 mW, VSS drop 1.238%, VDD 1.196%, mutants 26 of 30 and 19 of 20,
clock latency 450.1 ps and skew 34.3 ps; lines 98.9% and 98.8%. The
project's scripts gave the same figures as on the build of 3ce5cf3
(record *Own checks on the final layout*, section *Release build*):
flat setup +20.1 ps at SS, hold +19.4 ps at FF, insertion 491.4 ps, skew
47.7 ps, port to head pins up to 290.9 ps, head pins to flops up to
200.8 ps, SLVT 6.8%, grid drop 1.101%.

The machine was faster than the one of the 3ce5cf3 runs: the same head
run took 32 minutes here and 89 there.

Runs at 3ce5cf3
---------------

Build
~~~~~

A clean clone at commit 3ce5cf3, with an empty build folder, ran
``make handoff NUM_CORES=8``: both levels from RTL to GDS, the engine's
ECO and every hand-off view, in 15 minutes 16 s. The layout is the
closing one (record *Whole sign-off runs*, section *Closing runs*, commit
a14eef2): no input of synthesis or layout changed between the two
commits. The head's slack, cells, area and wire below equal those of
the closing run, and each figure of its report equals that of the
earlier release run at bea0321.

Head
~~~~

``signoff run signoff/head.toml -j 11 --release`` in that clone, after
the build and beside the flat timing script (one session of three
threads), took 1 hour 29 minutes. It judged the record against
``runs/signoff.csv`` of the closing runs. An earlier run of the same
command at bea0321, on the layout of a14eef2 brought forward without a
rebuild and beside CI, gave the same verdict and figures in 2 hours
37 minutes.

.. code-block:: text

   PASS  lock          2 of 2     PASS  sdc         29 of 29
   PASS  placement     4 of 4     PASS  macros      15 of 15
   PASS  size          2 of 2     PASS  routing      6 of 6
   PASS  structure     6 of 6     PASS  rtl          7 of 7
   PASS  design       14 of 14    PASS  bench       15 of 15
   PASS  grid          7 of 7     PASS  drc          3 of 3
   PASS  crossings     4 of 4     PASS  gatesim     24 of 24
   PASS  equiv         6 of 6     PASS  power        3 of 3
   PASS  lvs           7 of 7     PASS  ir           2 of 2
   PASS  electrical   19 of 19    PASS  mutants      2 of 2
   PASS  parasitics    3 of 3     PASS  goals        2 of 2
   PASS  slack        54 of 54    PASS  record      19 of 19
   PASS  corners      14 of 14
   PASS  coverage      3 of 3
   PASS  exceptions    3 of 3
   PASS  constrained  26 of 26
   PASS  clocks       15 of 15
   SIGNOFF PASS head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, every mode, SS
     - +24.7 ps (func and bist); shift +4,686 ps
   * - hold slack, every mode, FF
     - +20.2 ps
   * - clock latency and skew
     - 186.6 ps, 27.1 ps; clock slew 30.8 ps
   * - power, virus run, 202,056 to 202,197 ns
     - 99.04 mW, of which the SRAMs draw 81.80 mW (estimates)
   * - static IR drop, VSS
     - 3.366 mV (0.534%), limit 1.0%
   * - mutants by the design's own bench
     - 26 of 30 (86.7%), control 17 of 20 (85%)
   * - coverage
     - lines 98.9%, branches 98.4%
   * - cells, utilization, wire
     - 45,443 synthesized, 60,783 placed; 56.3%; 468,088 um
   * - DRC
     - 0 markers beyond the stock blocks' rules on 80 of 400 windows
       (38,151 in the nine rules that stock blocks break too)

Worst paths in the report (every mode's worst; func and bist alike):

.. code-block:: text

   setup/func/SS   +24.7 ps  head_id[1] to u_mem.g_latent_port[0].u_fifo.count[3]$_SDFF_PP0_/D
   output_setup/func/SS  +212.3 ps  u_drain.res_data[17]$_DFFE_PP_/QN to res_data[17]
   hold/func/FF    +20.2 ps  u_requant.g_scale[97].scale_value[7]$_DFF_P_/QN to u_requant.g_scale[98].scale_value[0]$_DFF_P_/SI
   output_hold/func/FF   +56.4 ps  u_drain.res_data[171]$_DFFE_PP_/QN to res_data[171]
   setup/shift/SS  +4,686 ps scan_in[1] to u_attend.query_body[1][58]$_DFF_P_/SI

Notes of the run that limit what it shows: the equivalence of the final
netlist with the RTL is not a full proof (383 of 44,145 compare points rest
on 20,000 random cycles); paths through the memories rest on their typical
views; the DRC deck ran on a fifth of the windows; power is static, from a
run without cell delays.

Engine
~~~~~~

``signoff run signoff/engine.toml -j 12`` in the same clone, started
when the head's run had passed (so that its levels check read the head's
verdict) and beside the flat timing script (one session of three
threads), took 2 hours 18 minutes: its DRC ended last, 8,240 s after
the start, and its mutants at 6,329 s. It
judged the record against ``runs/signoff.csv`` of the closing runs. It
was not run with ``--release``: at a release every open row fails, so
the engine's release run fails on its one 'tool:' row, and ``make
drc-macro-pins`` is the project's check that stands in for it.

.. code-block:: text

   PASS  lock         2 of 2      PASS  crossings   11 of 11
   PASS  size         2 of 2      PASS  macros       7 of 7
   PASS  structure    7 of 7      PASS  power        4 of 4
   PASS  placement    4 of 4      PASS  coverage     3 of 3
   PASS  design      14 of 14     PASS  gatesim     24 of 24
   PASS  parasitics   3 of 3      PASS  routing      6 of 6
   PASS  electrical  19 of 19     PASS  lvs          7 of 7
   PASS  corners     14 of 14     PASS  ir           2 of 2
   PASS  slack       63 of 63     PASS  mutants      2 of 2
   PASS  equiv        6 of 6      OPEN  drc          3 of 4
   PASS  grid         7 of 7      PASS  levels       1 of 1
   PASS  rtl          6 of 6      PASS  goals        3 of 3
   PASS  exceptions   3 of 3      PASS  record      20 of 20
   PASS  bench       16 of 16
   PASS  clocks      24 of 24
   PASS  constrained 26 of 26
   PASS  sdc         30 of 30

   OPEN  drc: fail rule/M4.W.3: 13508 of 'M4 vertical width may not be an
         even integer multiple of its minimum width' ... [open: tool: ...]
   PASS  levels: mla_head: build/signoff/head/report.json says PASS
   SIGNOFF OPEN engine (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, every mode, SS
     - +52.8 ps (func and bist); shift +466.8 ps; the heads by their views
   * - hold slack, every mode, FF
     - +19.1 ps
   * - clock latency and skew
     - 450.1 ps to the latest flop, 34.3 ps; clock slew 36.6 ps
   * - power, virus run, 202,056 to 202,197 ns
     - 804.71 mW, of which the eight heads 792.32 mW (99.04 mW each, from
       the head's run, an estimate)
   * - static IR drop
     - VDD 7.53 mV (1.196%) at u_head_6, VSS 7.80 mV (1.238%) at u_head_7,
       limit 1.4%
   * - mutants by the design's own bench
     - 26 of 30 (86.7%), control 19 of 20 (95%)
   * - coverage
     - lines 98.8%, branches 98.2%
   * - throughput goal
     - 35,866 cycles a pair, at most 36,560
   * - cells, utilization, wire
     - 13,741 synthesized, 29,255 placed, 376,898 in all levels; 84.4%;
       665,300 um
   * - DRC
     - 13,508 markers of M4.W.3 on 766 of 3,828 windows (open, 'tool:');
       1,174,168 in the fifteen rules that stock blocks break too

Worst paths in the report:

.. code-block:: text

   setup/func/SS   +52.8 ps  u_head_6/scan_out[6] to scan_lockup_5_6/D
   output_setup/func/SS  +188.4 ps  u_output.out_data[216]$_DFF_P_/QN to out_data[216]
   hold/func/FF    +19.1 ps  u_input.capture_beat[84]$_DFF_P_/QN to u_input.capture_beat[82]$_DFF_P_/SI
   output_hold/func/FF   +41.4 ps  scan_end_scan_out_8_/QN to scan_out[8]
   setup/shift/SS  +466.8 ps u_ahb.req_word[3]$_DFFE_PP_/QN to u_bridge.ack_rdata[12]$_DFFE_PP_/D

The four surviving mutants of the design's own bench are the same four
as in the closing run (record *Mutant checks*). Notes of the run that
limit what it shows: the heads are timed by their Liberty views, not
flat (the flat timing script does that, record *Own checks on the final
layout*); the heads' power is the figure of the head's own run; the DRC
deck ran on a fifth of the windows; power is static, from a run without
cell delays.

Continuous integration
----------------------

CI (``.ci/run``, which runs ``make ci`` from a clean clone with an empty
build folder, at its defaults: twelve jobs) passed at commit 4f516de in
5,168 s (1 hour 26 minutes). Its log was not kept in the repository.

``env HOME=/tmp/emptyhome .ci/run`` in a clean clone at commit be201ce
(after the tag: the flat timing on sign-off's extraction and the head's
views from it), with an empty build folder, passed in 3,158 s (52 minutes
38 s) on the machine of the release procedure, alone but for three short
runs of the head's equivalence job during it (9 s, 60 s and 9 s, of
three or four threads). Its tests (90), bench runs (the virus run
released early failing as it must), function checks of both levels,
layout and floorplan checks (the bad floorplan failing as it must), the
equivalence of the placed head and the early checks all passed.

Earlier runs:

``.ci/run`` from a clean clone at commit bea0321 with an empty build
folder, with ``CI_JOBS=7`` and ``NUM_CORES=7`` beside the head's release
run of that commit (eight jobs), passed in 10,942 s: the tests and bench
runs about 21 minutes, the engine's function checks 112 (mutants
6,780 s), the head's 38 (mutants 2,303 s), layout, equivalence and early
checks about 10.

At commit 3a15666, from a clean clone with an empty build folder, ``make
test bench-sim`` (CI's first two steps) passed in 11 minutes 3 s beside
the flat timing script and a power run of the head:

.. code-block:: text

   89 passed in 39.55s
   11 passed, 0 failed                       (the bench's own runs, but the long sparse one)
   bench_sim: +test=sparse +case=tests/cases/sparse: pass in 57.7 s   (the head's)
   bench_sim: +test=virus +case=tests/cases/virus: pass in 80.1 s
   bench_sim: +virus_pairs=4 +test=virus +case=tests/cases/virus: FAIL in 80.7 s   (must fail)

The rest of CI (function checks, layout, equivalence, early checks),
whose inputs did not change after bea0321, was not run at 3a15666.
