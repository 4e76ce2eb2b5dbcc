Own checks on the final layout
==============================

The project's own sign-off scripts (``signoff/scripts``) were run on the
final layout of both levels: the routed head (``6_final`` of
``build/head``, views ``mla_head_WC``, ``mla_head_TC`` and ``mla_head_BC``)
and the engine at its final stage before the hold ECO (``6_final`` of
``build/engine``, flow variant ``base``). The ECO variant was not checked.
Every run used at most three threads in all. The results went to a build
folder of their own, so you can repeat a run by adding ``--out`` to the
target's ``*_ARGS``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Misses
   * - ``make flat-timing``
     - FAIL
     - hold in every mode (-11.9 ps at SS, -19.6 ps at FF), engine port
       to a head's clock pin (307.2 ps against 270 ps)
   * - ``make vt-mix``
     - PASS
     -
   * - ``make scan-shift``
     - PASS in the simulator, FAIL in Verilator (head)
     - in Verilator every head chain emerges 3 to 21 cycles early
   * - ``make four-state``
     - PASS
     -
   * - ``make bist-netlist``
     - PASS
     -

The scripts had been written against stand-ins. The scan shift and the
BIST run needed a change to fit the real data, and the flat timing got an
option to run its sessions side by side (see Script changes). The bad
cases (``make test-scripts``, run on one core) still fail as they should,
and all eight tests pass.

Flat timing
-----------

.. code-block:: text

   make flat-timing FLAT_TIMING_ARGS="--jobs 2 --threads 1 --out ..."

Each of the six sessions links the engine's netlist with the head's,
reads the engine's SPEF and the head's SPEF eight times, and takes about
20 minutes on one thread (7 GB). Reading the constraints alone takes
about 8 minutes, because the port budgets count from the mean clock
arrival, which needs a full timing update of the flat design.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Result
   * - func
     - SS
     - 20.1
     - 0.0
     - -11.9
     - FAIL
   * - func
     - FF
     - 299.2
     - 0.0
     - -19.6
     - FAIL
   * - shift
     - SS
     - 510.0
     - 0.0
     - -11.9
     - FAIL
   * - shift
     - FF
     - 818.2
     - 0.0
     - -19.6
     - FAIL
   * - bist
     - SS
     - 20.1
     - 0.0
     - -11.9
     - FAIL
   * - bist
     - FF
     - 299.2
     - 0.0
     - -19.6
     - FAIL

.. code-block:: text

   flat: pass: func SS setup WNS ps 20.1 (target >= 0)
   flat: FAIL: func SS hold WNS ps -11.9 (target >= 0)
   flat: FAIL: func FF hold WNS ps -19.6 (target >= 0)
   flat: FAIL: 7 targets missed or not measured

Every session found all loaded nets annotated, no unconstrained endpoint,
no unclocked register and no flop without its clock edge.

Setup is met in every mode at both corners. The worst hold path is the
same in every mode and at both corners. It runs from ``scan_in[6]``,
whose minimum input delay is 0 from the mean clock arrival, to the SI pin
of ``u_output.g_entry[3].word[257]``, whose clock arrives about 85 ps
after that mean (SS, with the derates):

.. code-block:: text

   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: u_output.g_entry[3].word[257]$_DFF_P_
     423.3 v input external delay
     512.6 v u_output.g_entry[3].word[257]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     508.7 ^ u_output.g_entry[3].word[257]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -11.9   slack (VIOLATED)

The sessions report only the worst path of each group, so the number of
endpoints that miss hold is not known. The engine's own final run reports
the same kind of miss (-11.6 ps at FF on one scan hop, in *Engine clock
tree and routing*). The hold ECO on the
engine is meant to remove it, and this run must be repeated on the ECO's
netlist and SPEF (``--engine-netlist``, ``--engine-spef``).

The clock tree of ``clk``, functional mode at SS with the late derate,
over 119,656 flops (14,204 in each head and 6,024 in the engine):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - engine ``clk`` port to the latest flop
     - at most 590 ps
     - 511.5 ps
     - pass
   * - skew over every flop of both levels
     - at most 100 ps
     - 45.4 ps (466.1 to 511.5 ps)
     - pass
   * - engine port to each head's clock pin
     - at most 270 ps
     - 296.8 to 307.2 ps
     - FAIL
   * - spread of the eight head pins
     - at most 25 ps
     - 10.3 ps
     - pass
   * - head clock pin to its latest flop
     - at most 280 ps
     - 200.2 to 200.5 ps
     - pass
   * - skew inside a head
     - at most 50 ps
     - 31.0 ps in every head
     - pass
   * - engine flops
     - balanced to the heads' flops
     - 467.5 to 511.5 ps
     -

.. code-block:: text

   flat: u_head_3: pin 307.1 ps, 14204 flops from 476.5 to 507.5 ps
   flat: u_head_5: pin 296.8 ps, 14204 flops from 466.1 to 497.0 ps
   flat: engine: 6024 flops from 467.5 to 511.5 ps
   flat: FAIL: port to head clock pin ps (latest) 307.2 (target <= 270)
   flat: pass: clock insertion ps (latest flop) 511.5 (target <= 590)
   flat: pass: clock skew ps (every flop) 45.4 (target <= 100)

The port-to-pin segment misses its 270 ps by 37 ps, as the engine's own
run estimated, while the head uses 200 ps of its 280 ps, so the total
keeps 79 ps of its 590 ps. A head's pin is timed at the input of its first
clock buffer, since the timer keeps no arrival on a hierarchical pin.

Not checked: the trees of ``hclk`` and of the shift and BIST modes, slew,
capacitance and the port budgets, which the sign-off command judges for
each level. TT was not run.

Vt mix and utilization
----------------------

.. code-block:: text

   make vt-mix

.. code-block:: text

   vt: head: 60783 cells, LVT 5507, RVT 50984, SLVT 4292, other 0, 12 macros or blocks
   vt: engine: 30898 cells, LVT 8139, RVT 22166, SLVT 593, other 0, 8 macros or blocks
   vt: head core 196.56 x 196.56 um, cells, taps and macros 21741 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Result
   * - SLVT share of the head
     - at most 32%
     - 7.1%
     - pass
   * - SLVT share of the engine
     - at most 32%
     - 1.9%
     - pass
   * - SLVT share of all levels (517,162 cells)
     - at most 32%
     - 6.8%
     - pass
   * - head utilization from its final DEF
     - 54%, within 6 points
     - 56.3%
     - pass

Fill, decap and tap cells are not counted in the Vt mix. The core of the
DEF matches ``CORE_AREA`` of the head's settings. Not checked: where the
SLVT cells sit, and the engine's utilization.

Scan shift
----------

.. code-block:: text

   make scan-shift SCAN_SHIFT_ARGS="--simulator project --jobs 1 --out ..."

Both levels were shifted in the simulator, in four states. The head's
eight chains:

.. code-block:: text

   scan: head chain 0: 1775 flops, not inverting
   scan: head chain 1: 1776 flops, inverting
   scan: pass: head chains from 1775 to 1776 flops, spread 0.1% (target <= 10%)

Chains 0, 2, 4 and 6 hold 1,775 flops and do not invert, and chains 1, 3,
5 and 7 hold 1,776 and invert. The 14,204 flops of the head are all on a
chain, and so are the engine's 6,107 scan flops. In the engine:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - In the engine
     - Lockup latches
     - Output
   * - 0, 4
     - 14,952
     - 752
     - 8
     - upright
   * - 2, 6
     - 14,953
     - 753
     - 8
     - inverted
   * - 1, 3, 5, 7
     - 14,961
     - 753
     - 8
     - inverted
   * - 8 (``hclk``)
     - 85
     - 85
     - 0
     - inverted

.. code-block:: text

   scan: pass: chain 3 passes heads 0 1 2 3 7 6 5 4 behind a lockup latch each (expected 0 1 2 3 7 6 5 4)
   scan: pass: chain 3 ends on an engine scan flop with D tied high
   scan: pass: chain 3: pattern emerges after 14961 cycles, inverted (netlist: 14961 flops, inverted)
   scan: pass: chain 8: pattern emerges after 85 cycles, inverted (netlist: 85 flops, inverted)
   scan: PASS

Every chain of both levels gave its input back after exactly as many
cycles as it holds flops, with the polarity traced from the netlist. The
head took 8 s and the engine 50 s.

The default Verilator run of the head was started as well (``make
scan-shift`` without options, one build job). With one job Verilator puts
the whole netlist into a single C++ file, and its compile had not ended
after 40 minutes, so it was stopped. The same testbench and files were then
built by hand with ``--output-groups 0`` (one C++ file for each
generated file, finished on three jobs) and run with the script's
options. In Verilator every head
chain shifts too early, so this run fails:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops
     - 1775
     - 1776
     - 1775
     - 1776
     - 1775
     - 1776
     - 1775
     - 1776
   * - cycles in Verilator
     - 1770
     - 1772
     - 1754
     - 1770
     - 1758
     - 1759
     - 1772
     - 1773

The polarity is right on every chain. A pattern that emerges early means
that some flops pass their input on in the same edge, which is a race of
the zero-delay simulation (a flop whose clock comes later through the
tree, or through a clock gate's model, samples its neighbour's new value).
The head's own routed run meets hold (19.4 ps at FF), and the simulator, which
settles the whole clock tree before any flop updates, shifts exactly. The
Verilator result is therefore taken as a fault of that simulation, but it
is a FAIL of the default target until the script uses the simulator by
default or the race is removed. The engine was not built in Verilator.

Not checked: capture with ``scan_en`` low, the timing of the shift path
(the flat timing's shift sessions cover it), and coverage.

Four-state reset
----------------

.. code-block:: text

   make four-state

.. code-block:: text

   four-state: simulating the engine's netlist (23 files)
   four-state: resets released at 18.904 ns
   four-state: checked 64 cycles, 0 unknown values
   four-state: PASS

The final netlists of both levels were simulated from an unknown start.
``in_ready``, ``out_valid``, ``out_last``, ``mbist_done`` and
``mbist_fail`` were known at every ``clk`` edge, and ``hreadyout`` and
``hresp`` at every ``hclk`` edge, for the 64 cycles after reset. Not
checked: data outputs and any later cycle.

BIST on netlists
----------------

.. code-block:: text

   make bist-netlist

.. list-table::
   :header-rows: 1

   * - Run
     - Memories that fail
     - Result
   * - ``+test=bist``
     - none
     - ``mbist_fail`` 0, ``BENCH PASS``
   * - ``+test=bist_fault +mbist_fault``
     - every ``u_wscale``, ``u_acc1`` of head 2, ``u_wgt3`` of head 7
     - ``mbist_fail`` 1, ``BENCH PASS``
   * - ``+test=bist_fault_all +mbist_fault_all``
     - all 96
     - ``mbist_fail`` 1, ``BENCH PASS``

.. code-block:: text

   [5936.6 ns] BIST done after 5304 cycles, mbist_fail 1
   BENCH PASS

Each run took about 10 s in the simulator. The testbench reads back the
four ``BIST_FAIL`` registers and checks them against the memories that the
models make fail, in all three memory types. No other testbench run was
taken on the netlists.

Script changes
--------------

.. list-table::
   :header-rows: 1

   * - Script
     - Did not fit
     - Change
   * - ``scan_shift.py``
     - a head chain passes a ``CKINVDCx20`` inverter, which the tracer took
       for a dead end (chain 1 broke after 771 flops)
     - ``CKINVDC`` cells are followed as inverters
   * - ``scan_shift.py``
     - the engine's chains visit heads 0 to 3 and then 7 to 4, so the check
       of the order failed on every chain
     - the order is 0 to 3 then 7 to 4, each head straight behind a lockup
       latch, and each chain must end on an engine scan flop with D tied
       high
   * - ``bist_netlist.py``
     - the twelfth bench run ``bist_fault_all`` was not run
     - runs ``bist``, ``bist_fault`` and ``bist_fault_all`` with the
       plusargs of ``design.json``, and fails when one is missing
   * - ``flat_timing.py``
     - six sessions of 20 minutes run one after the other
     - ``--jobs`` runs sessions side by side, and each session's lines are
       labelled with its mode and corner

``four_state.py`` and ``vt_mix.py`` ran on the real data unchanged.

Flat timing after the engine's ECO
----------------------------------

The functional mode was timed flat again on the engine's ECO netlist and
SPEF, at SS and FF, two sessions side by side on one thread each:

.. code-block:: text

   python3 signoff/scripts/flat_timing.py --engine-netlist .../eco/6_final.v \
       --engine-spef .../eco/6_final.spef --modes func --corners SS,FF --jobs 2 --threads 1

.. code-block:: text

   flat: pass: func SS setup WNS ps 20.1 (target >= 0)
   flat: pass: func SS hold WNS ps 44.5 (target >= 0)
   flat: pass: func FF setup WNS ps 299.2 (target >= 0)
   flat: pass: func FF hold WNS ps 2.4 (target >= 0)
   flat: FAIL: port to head clock pin ps (latest) 307.2 (target <= 270)
   flat: pass: clock insertion ps (latest flop) 511.5 (target <= 590)
   flat: pass: clock skew ps (every flop) 45.4 (target <= 100)

The hold miss of the first run is gone. The shift and BIST modes were
not repeated on the ECO netlist.

Closing layout
--------------

The project's scripts were run again on the closing layout, built by
``make handoff`` from a clean clone at commit a14eef2 (the engine rebuilt
with the lockup latches timed at their opening edge, record *Engine setup
margin*; the head's layout unchanged). Flat timing ran on a copy of that
layout whose DEF, netlist and SPEF are byte-identical, with three
sessions of two threads at a time (``flat_timing.py --jobs 3 --threads
2``); the other scripts ran in the clean clone (``make vt-mix scan-shift
four-state bist-netlist``).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``make flat-timing``
     - PASS
     - setup +20.1 ps at SS (func, bist; a head's lane multiplier),
       +456.4 ps (shift); hold +36.4 ps at SS and +19.4 ps at FF, every
       mode; no unconstrained endpoint, no unannotated net
   * - clock tree, func at SS, late derate
     - PASS
     - 491.4 ps to the latest flop (590), 47.7 ps of skew (100); engine
       port to the head pins 274.1 to 290.9 ps, 16.7 ps apart (310, 25);
       head pin to its flops 200.3 to 200.8 ps, 31.0 ps apart (250, 50)
   * - worst paths
     - listed
     - ``runs/worst_paths.tsv``, written by the flat timing run above
       (script of commit 9dfa3cf): the ten worst setup ends of each mode
       at SS and hold ends at FF, with their class. At SS they are one
       lane multiplier path in each head (+20.1 ps) in func and bist, and
       hclk-to-clk crossings in shift (+456.4 ps); at FF the worst hold
       ends are engine and spine scan hops between neighbouring flops and
       one requantizer scan hop in each head (+19.4 to +21.1 ps). The
       listing of the ten worst outside the heads (commit d79096c) was
       started on the same layout but had not ended at landing; it ran on
       the release build (section *Release build*).
   * - ``make vt-mix``
     - PASS
     - SLVT 7.1% of the head's 60,783 cells, 2.1% of the engine's 29,255,
       6.8% of all 515,519 (32%); head utilization 56.3% (54 +- 6)
   * - ``make scan-shift``
     - PASS
     - head chains of 1,775 and 1,776 flops (0.1% apart), every chain of
       both levels shifted in the four-state simulator (2,220 and 18,701
       cycles)
   * - ``make four-state``
     - PASS
     - no control output unknown after reset on the engine's netlist
   * - ``make bist-netlist``
     - PASS
     - ``bist``, ``bist_fault`` and ``bist_fault_all`` on the final
       netlists of both levels

After the engine's whole run had ended, its power report and DRC markers
fed the last two scripts (``make grid-drop drc-macro-pins`` in the clean
clone):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``make grid-drop``
     - PASS
     - worst 1.092% (6.88 mV, VSS at head 7's feed vias) against 1.4%,
       with the engine at 797.8 mW and each head at 98.18 mW; 1.101% with
       the power-virus run's 804.7 mW and 99.04 mW (record *Power-virus IR
       drop*)
   * - ``make drc-macro-pins``
     - PASS
     - all 13,508 M4.W.3 markers of the engine's DRC lie on memory M4
       supply pins inside the heads; no V4.M4.EN.1 marker

Release build
-------------

The project's scripts were run again on the release build: the layout
that ``make handoff`` built from a clean clone at commit 3ce5cf3 (record
*Release runs*), equal in every stage's inputs to the closing layout
above. ``make vt-mix scan-shift four-state bist-netlist`` ran in that
clone after the engine's whole run, and ``make drc-macro-pins
grid-drop`` on that run's DRC markers and power. Flat timing ran three
times on that build, one session of three threads at a time: with the
script of commit 3ce5cf3 beside the head's whole run, and twice more with
the scan-hop classes of the two commits after it (below).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Figures
   * - ``make flat-timing``
     - PASS
     - setup +20.1 ps at SS (func, bist; a head's lane multiplier),
       +456.4 ps (shift); hold +36.4 ps at SS and +19.4 ps at FF, every
       mode; no unconstrained endpoint, no unannotated net
   * - clock tree, func at SS, late derate
     - PASS
     - 491.4 ps to the latest flop (590), 47.7 ps of skew (100); engine
       port to the head pins up to 290.9 ps, 16.7 ps apart (310, 25);
       head pin to its flops 200.3 to 200.8 ps, 31.0 ps apart (250, 50)
   * - worst paths
     - listed
     - ``runs/worst_paths.tsv``, written by the last of the three runs
       (script of commit 03ff7ed, 81 minutes): for each mode the ten worst
       setup paths at SS and hold paths at FF, and the ten worst of each
       that leave or avoid the heads, with their class. At SS: one lane
       multiplier path in each head (+20.1 to +23.0 ps) in func and bist;
       outside the heads, a head's scan output into the engine's lockup
       latch (scan hop, +60.0 ps at the least) and ``out_ready`` into the
       output counters (engine port, +80.2 ps); in shift, hclk-to-clk
       crossings (+456.4 ps). At FF the worst hold paths, inside and
       outside the heads, are scan hops between neighbouring flops
       (+19.4 to +21.4 ps), then the spine's result stage into the output
       buffer (spine pipeline, +21.4 ps). The first run had named the scan
       hops into a flop's scan input "engine logic"; the second, with
       those named scan hops, let a head's own scan hops into the list
       outside the heads. Both were mended with tests (DR-40 and the
       script tests), and the figures of all three runs are the same
   * - ``make vt-mix``
     - PASS
     - SLVT 7.1% of the head's 60,783 cells, 2.1% of the engine's 29,255,
       6.8% of all 515,519 (32%); head utilization 56.3% (54 +- 6)
   * - ``make scan-shift``
     - PASS
     - head chains of 1,775 and 1,776 flops (0.1% apart), the engine's
       nine chains of 85 to 14,961 flops; every chain of both levels
       shifted in the four-state simulator (2,220 and 18,701 cycles)
   * - ``make four-state``
     - PASS
     - 64 cycles after reset on the engine's netlist, no unknown control
       output
   * - ``make bist-netlist``
     - PASS
     - ``bist`` (5,304 cycles, no fail), ``bist_fault`` and
       ``bist_fault_all`` (fail reported) on the final netlists of both
       levels
   * - ``make drc-macro-pins``
     - PASS
     - all 13,508 M4.W.3 markers of the engine's whole run lie on memory
       M4 supply pins inside the heads; no V4.M4.EN.1 marker
   * - ``make grid-drop``
     - PASS
     - worst 1.101% against 1.4%, with the engine at the whole run's
       804.71 mW and each head at 99.04 mW (the virus run)

Flat timing on sign-off's extraction
------------------------------------

The flat timing above, like the levels' timing views, reads the flow's
own extraction (``6_final.spef`` of each level). Sign-off extracts each
level again (``build/signoff/LEVEL/parasitics/CORNER.spef``), and the two
differ: on the head's first 2,000 nets the sign-off's has a median 2%
more resistance and 13% less capacitance, and on the engine's 281 clock
nets 2% more resistance and 11% less capacitance. ``make
flat-timing-signoff-rc`` (commit 16f35ed) runs the same script on
sign-off's files, each corner with its own. It ran once, on the build of
the release procedure (clean clone at commit 4f516de, record *Release
runs*), after both levels' release runs, with ``--jobs 3 --threads 2``
beside a power run of the engine and a DRC run; it took 13 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's extraction
     - Flow's extraction, same build
     - Target
   * - setup, func and bist at SS
     - +27.7 ps (a head's lane multiplier)
     - +20.1 ps (the same path)
     - at least 0
   * - setup, shift at SS
     - +466.8 ps
     - +456.4 ps
     - at least 0
   * - hold, every mode, SS / FF
     - +37.3 / +19.1 ps (a scan hop in the engine's input stage)
     - +36.4 / +19.4 ps
     - at least 0
   * - clock insertion, latest flop
     - 504.0 ps
     - 491.4 ps
     - at most 590 ps
   * - clock skew, every flop of both levels
     - 54.2 ps
     - 47.7 ps
     - at most 100 ps
   * - engine port to the head pins
     - 280.6 to 305.2 ps (heads 3 and 7 latest)
     - 274.1 to 290.9 ps
     - at most 310 ps
   * - spread of the eight head pins
     - 24.6 ps
     - 16.7 ps
     - at most 25 ps
   * - head pin to its flops, spread inside a head
     - 198.6 to 199.1 ps, 29.5 ps
     - 200.3 to 200.8 ps, 31.0 ps
     - at most 250 ps, 50 ps

The run passes every target, but on sign-off's extraction the clock
reaches the two heads at the engine's east end (3 and 7) 14 ps later than
on the flow's, so that the head pins spread 24.6 ps against the plan's
split of 25 ps (DR-37), and the latest pin lies 4.8 ps inside its 310 ps.
The specification's own limits, 590 ps of insertion and 100 ps of skew,
keep 86 ps and 46 ps. The ten worst paths of each mode and list on
sign-off's extraction are in ``runs/worst_paths_signoff_rc.tsv``, copied
from that run's output; their classes are those of the flow's
extraction: lane multipliers inside the heads at SS, a head's scan
output into the engine's lockup latch (+59.5 ps) and ``out_ready`` into
the output counters (+79.6 ps) outside them, and scan hops at FF.

The timing views of both levels are still written from the flow's
extraction, and the engine's sign-off reads the heads through them. To
see what that hides, ``make head-views-signoff-rc`` (added after
commit 1ac28a9) wrote the head's three views again on the same build, each from
the parasitics that the head's release run extracted for its corner
(``flow/common/views_signoff_rc.tcl``, into
``build/head/views_signoff_rc``; 14 s), and the engine's timing checks
ran on them: ``signoff run signoff/engine.toml --only slack,corners -D
head_views=build/head/views_signoff_rc -j 4 --out
build/signoff/engine-views-rc`` (2 minutes 45 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Head views from sign-off's extraction
     - From the flow's (the release run)
   * - head view's own worst slack, WC setup / BC hold, as the view
       sessions print it
     - +25.7 / +16.3 ps
     - +19.8 / +11.5 ps
   * - engine setup, func at SS (a head's scan output into the engine's
       lockup latch)
     - +56.0 ps
     - +52.8 ps
   * - engine hold, every mode at FF (a scan hop in the input stage)
     - +19.1 ps
     - +19.1 ps
   * - the heads' minimum period arc at SS, as the engine's check reads it
     - +25.7 ps
     - +19.8 ps
   * - slack and corners checks
     - PASS, 63 and 14 items
     - PASS, 63 and 14 items

On sign-off's extraction the head's own slack is a few picoseconds
better at each corner, the engine's worst setup 3.3 ps better, and its
verdict and worst hold slack do not move. The release keeps the flow's
views, which gave the lower setup slack here; both sets pass.

Equivalence of the head's final netlist
---------------------------------------

Sign-off proves the head's final netlist equal to its synthesized
netlist, but its comparison of the synthesized netlist with the RTL
(the rtl check) settles 309 of 44,145 compare points (in the drain's
multipliers) by 20,000 random cycles, not by proof, in the release run
(383 in the runs of the earlier version). The project's equivalence job, which CI runs on the placed
head, was run on the head's final netlist (``6_final.v``: clock tree,
hold buffers and scan included) of the release build: ``make
equivalence-head-final`` in the clean clone of commit 4f516de, after the
job's target was added (9 s). It proved the netlist equal to the RTL at
all 2,256 of its compare points, with ``scan_en`` held at 0, ``scan_out``
taken off both sides, the twelve memories compared at their pins and the
registers left free (not paired one to one), and the job's checker
accepted the certificate of the proof (``tools/README.rst``,
Equivalence).

Seen failing: the same job on a copy of that netlist in which one AND2
(``_048468_``) was turned into an OR2 found the difference and exited 1
(60 s). The job's messages are quoted in ``tools/README.rst``.
