Engine: surplus query beats and STATUS pairs
============================================

Two faults of the engine's RTL were mended after release 1.0 (commit
17fe29c), the testbench gained a test for each (commits 1baf134 to
08bc354), and the engine was laid out again from synthesis. The head's
RTL and layout did not change.

Faults
------

A QUERY beat beyond a head's 33 in one query tile stopped the engine. The
input took a QUERY or QSCALE beat only while the head's query memory was
not full, so the extra beat waited at the head of the skid buffer for the
head's ``qry_free``. That release comes only with the attention of the
last pair of the query tile, whose latent tile was queued behind the
waiting beat. A 33rd QUERY beat ahead of the QSCALE beat also stopped it,
because the head then counted 33 QUERY beats and never saw its query tile
complete.

STATUS showed ``busy``, ``done``, ``bist_done`` and ``bist_fail`` through
independent two-flop synchronizers. Each pair changes on one ``clk``
edge, but its bits could be taken one ``hclk`` edge apart, so one read
could show ``bist_done`` at 1 with a stale ``bist_fail`` at 0, or ``busy``
and ``done`` both at 1 or both at 0. RTL simulation never shows this,
because every synchronizer samples alike there.

Mend
----

The input fills each query memory with exactly 32 QUERY beats and one
QSCALE beat and drops a 33rd QUERY or a second QSCALE beat. A beat for a
full memory waits only while a three-bit count per head shows that the
last latent tile of the query tile holding the memory is already in, so
that its release needs no beat behind it. Otherwise the beat is dropped.
The count is bounded by the heads' two latent and two key/value buffers,
and an assertion checks the bound. A stream in the documented order sees
no change.

The fabric half now takes each pair into STATUS only once it has read the
same on two successive ``hclk`` edges. The one-``clk``-period bound on
these wires keeps the bits of a pair within one ``hclk`` edge of each
other, so a read never shows one bit of a pair changed and not the other.
STATUS lags the core by up to five ``hclk`` cycles for these bits, two
more than before.

Tests
-----

The ``late_query`` run sends two more jobs after its checked one: the
stream with a repeat of head 0's QUERY beat 5 after query tile 1, and the
stream with that repeat ahead of head 0's QSCALE beat. Neither job's
output is checked, but every beat must be taken, 2,048 output beats must
arrive and the job must end with PAIRS at 3. A third job of the same case
is checked bit-exact. Every STATUS read of the bench is now checked
against the pair rules, and where the bench waits on STATUS it reads once
a cycle. A simulation model of the synchronizer
(``tb/models/mla_sync_jitter.sv``) takes each changed bit one edge late at
random, and ``make bench-sim`` runs ``bist_fault`` with 16 BIST runs and
``one_tile`` with eight jobs on it (``scripts/bench_sim.py --swap``).

On the RTL before the mend, in the simulator:

.. code-block:: text

   late_query, repeat after query tile 1:
     no beat, pair or phase change for 100 us: 786 of 913 job beats in, 1024 of 2048 output beats out, 2 pairs
   late_query, repeat ahead of QSCALE:
     no beat, pair or phase change for 100 us: 555 of 913 job beats in, 1024 of 2048 output beats out, 2 pairs
   bist_fault, jitter model, 16 BIST runs (10 errors):
     STATUS 00000009 reads bist_done with bist_fail 0, but the run's result is 1   (core reset)
     STATUS 00000008 reads bist_done with bist_fail 0, but the run's result is 1   (end of a run)
   one_tile, jitter model, 8 jobs:
     STATUS 00000000 reads neither busy nor done after a job started   (START)
     STATUS 00000006 reads busy and done together   (end of a job)

On the mended RTL every run of ``make bench-sim`` passes, the jitter runs
included (``late_query`` 78.9 s, ``bist_fault`` 12.4 s, ``one_tile``
72.6 s), and the sign-off's bench in Verilator passes with 16 of 16 items.
The jitter runs rest on repeats. About one BIST transition in four, half
the job ends and one START in eight show a wrong pair before the mend;
``bist_fault`` failed on seeds 1 to 4, and ``one_tile`` with four jobs
missed the fault on seed 4, so CI takes eight.

Layout
------

Synthesis gave 13,727 cells of the engine's own (13,741 before), 6,135 of
them registers. The engine was laid out again from its floorplan with the
same settings (``make handoff``, about six minutes for the engine). The
ECO found no hold end under its margin and buffered two nets near the slew
limit. In the flat timing at SS on the flow's extraction the far heads'
clock pins came 1.9 ps over the plan's 310 ps:

.. code-block:: text

   flat: FAIL: port to head clock pin ps (latest) 311.9 (target <= 310)
   flat: pass: head clock pin spread ps 23.1 (target <= 25)
   flat: pass: clock insertion ps (latest flop) 512.5 (target <= 590)
   flat: pass: clock skew ps (every flop) 54.5 (target <= 100)

The tree builder balances the heads' pins (each with about 200 ps inside
the head) against the spine's flops, and the far heads (3 and 7) set the
level. Their trunk runs straight along the spine in six stages of 93 to
149 um at 38 to 55 ps each, where the layout of release 1.0 had seven of
about 100 um at 35 to 39 ps. A stage that branches early (fanout 2,
48 fF, 54 ps slew at x = 383 um) feeds the near heads back to the west.
Three trees were built from the same netlist and timed at SS without
derate (``sta``, the heads by their views), each through routing and
extraction:

.. list-table::
   :header-rows: 1

   * - Tree
     - Heads' clock pins
     - Result
   * - stock settings (as at 1.0)
     - 279.0 to 302.2 ps
     - kept
   * - a buffer at least every 100 um (``-distance_between_buffers 100``)
     - up to 333.1 ps, far heads 328.2 ps in ten stages of about 35 ps
     - worse
   * - clock nets between tree buffers on M6 and M7
       (``MIN_CLK_ROUTING_LAYER = M6``)
     - 315.7 to 333.6 ps
     - worse
   * - slew aim 50 ps in place of 60 ps
     - 314.2 to 320.3 ps
     - worse

In each trial the near heads were padded to the far ones, and the far
heads came later. The stock tree is kept, and the target stays open with
the flat figure above (README, Closed and open). A trunk of its own from
the port along the spine, with the tree builder working only below its
taps, is the remedy that the record *Engine clock tree and routing* names,
and it was not tried.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 12 --record"`` at 08bc354,
on the build above, ran both levels' sign-off and the project's checks in
125 minutes, beside the runs of the QK^T window below. The head did not
change and gave the figures of release 1.0. The engine's DRC draws 13,798
markers of M4.W.3 on this layout (13,508 before), all on memory supply
pins by ``make drc-macro-pins``, and its pending reason gives the count.

.. code-block:: text

   SIGNOFF PASS head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN engine (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  crossings    12 of 12 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 3769 s
   drc macro pins: PASS: all 13798 markers of M4.W.3, V4.M4.EN.1 lie on memory supply pins

.. list-table::
   :header-rows: 1

   * - Engine figure
     - 1.0 (4f516de)
     - 08bc354
   * - cells synthesized, placed
     - 13,741, 29,255
     - 13,727, 29,789
   * - setup at SS, hold at FF (sign-off)
     - +52.8 ps, +19.1 ps
     - +41.0 ps, +14.0 ps
   * - power, IR drop on the virus run
     - 804.71 mW, 1.238%
     - 804.85 mW, 1.238%
   * - mutants caught, all and control logic
     - 26 of 30, 19 of 20
     - 26 of 30 (survivors 2, 8, 14, 23 as before), 19 of 20
   * - line and branch coverage
     - over 90%
     - 98.8%, 98.2%
   * - SLVT share
     - 2.1%
     - 2.5%
   * - flat setup and hold, flow's extraction
     - +20.1 ps (SS), +19.4 ps (FF)
     - +20.1 ps (SS), +13.9 ps (FF)
   * - flat setup and hold, sign-off's extraction
     - +27.7 ps, +19.1 ps
     - +27.7 ps, +11.9 ps
   * - clock insertion and skew, flow's extraction
     - 491.4 ps, 47.7 ps
     - 512.5 ps, 54.5 ps
   * - port to head pins, flow's extraction (310 ps)
     - 274.1 to 290.9 ps
     - 288.8 to 311.9 ps
   * - port to head pins, sign-off's extraction (310 ps, 25 ps apart)
     - 280.6 to 305.2 ps
     - 304.1 to 332.5 ps, 28.4 ps apart
   * - engine grid drop (project's check)
     - 1.101%
     - 1.101%

The crossing check now takes the sign-off configuration's entry for the
two STATUS pairs, whose reason gives the pair rule. Every other project
check passed: Vt mix, scan shift, four-state reset, BIST on the final
netlists, grid drop and the head's equivalence job.

The QK^T window was run again on this build: the head with ``signoff run
signoff/head.toml --only power,ir -D run=workload -D window=qk -j 3
--out build/signoff/head-qk`` (99.31 mW, VSS 0.534%), the engine with a
copy of its configuration outside the repository that takes the workload
run, the ``qk_start_ns`` and ``qk_end_ns`` window and
``macro_mw.mla_head = 99.31`` (``--only power,ir -j 3``, 806.96 mW, VSS
1.241%), and the grid check at that power (worst 1.104%). The drops of
both levels added up (``scripts/ir_table.py``):

.. code-block:: text

   virus (163369.773 to 163510.870 ns), head 99.04 mW, engine 804.85 mW
     VSS: head 3.37 mV, grid 6.94 mV, sum 10.30 mV (1.64%), 12.88 mV (2.04%) at 1.25 x
   qk (85675.321 to 85816.418 ns), head 99.31 mW, engine 806.96 mW
     VSS: head 3.36 mV, grid 6.96 mV, sum 10.32 mV (1.64%), 12.90 mV (2.05%) at 1.25 x
   Binding: the qk window on VSS, 12.90 mV (2.05%) at 1.25 times its power against 18.90 mV (PASS).

The IR maps and the engine's pictures were drawn again from this build.
The virus census (``make virus-census``) passes at all eight heads in the
four-state simulator's run, whose window opens at 202,058.126 ns; the
sign-off's Verilator run opens it at 163,369.773 ns, and the census was
not run on that window.

Not run
-------

The release bars were not applied (``--release``), so the record check
compared nothing, and no clean clone was built. The head's timing views
from sign-off's extraction were not written again for this engine. The
engine's eight-tile sparse run was run only inside the sign-off's bench,
not in the four-state simulator.

Continuous integration
----------------------

``.ci/run`` passed at commit ac401b1 from a clean clone with an empty
build folder and an empty HOME, in 3,768 s at its defaults: the model and
script tests, every bench run in the four-state simulator with the two
jitter runs (``bist_fault`` 9.3 s, ``one_tile`` 57.8 s), the function
checks of both levels (the engine's mutants 2,266 s), the layout,
floorplan and equivalence checks and the early checks.
