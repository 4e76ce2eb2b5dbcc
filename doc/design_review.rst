Design review
=============

The plan was reviewed twice from the requirements and the plan alone. Each
finding below names its failing case, the fix that went into the plan and
the test or run that covers it. Bench runs are named as in the testbench
(``+test=NAME``). Figures in the failing cases are arithmetic on the
plan, not measurements.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - A latent tile of 128 beats into one single-port 256x128 leaves 128
       words waiting after 128 cycles.
     - serious
     - Each tile is striped over both latent macros, 128 bits of a beat to
       each. A write buffer of eight words a macro absorbs the
       expansion's reads.
     - ``workload``: a latent tile streams at one beat a cycle while
       expansion reads, checked bit-exact. The head memory has an
       assertion that its write buffer never overflows.
   * - DR-2
     - Twelve macros stack to 715.2 um, more than four 173 um columns.
     - serious
     - Four columns of 168 um (two, two, two and four high) and a short
       fifth column for the two 128x64.
     - Head floorplan run, held by the floorplan check in CI.
   * - DR-3
     - Registered AHB-Lite outputs answer a read with the data of the
       previous cycle.
     - serious
     - The address phase feeds a short decode into the ``hreadyout`` and
       ``hrdata`` registers.
     - ``ahb``: back-to-back transfers, IDLE, a read in the first cycle
       after reset.
   * - DR-4
     - The sustained workload toggles the broadcast in under 1% of its
       cycles and masks many diagonal scores, so it is no power virus.
     - serious
     - The virus is a window of at least 100 cycles of an off-diagonal
       pair with a latent tile streaming and dense nonzero probabilities.
     - ``virus`` prints the window and fails when the ports show it short
       of the definition, and the virus census checks every head in it.
   * - DR-5
     - At 24 lanes a pair takes 7% more than the scaled goal.
     - serious
     - ``LANES`` is 16 or 32.
     - Trial synthesis records the cells at the chosen ``LANES``;
       ``workload`` measures ``pair_cycles``.
   * - DR-6
     - A core reset between START and its arrival, or a fabric reset alone,
       leaves a stale or phantom request in the handshake.
     - serious
     - Both halves are reset by either reset. Core-domain accesses in core
       reset get ERROR. The core copies its configuration at START.
     - ``core_reset``, ``fabric_reset``, ``handshake_reset``.
   * - DR-7
     - A beat retires into logic that is entering reset, and a write after
       ``hresetn`` is dropped while a synchronizer still holds the port.
     - serious
     - ``in_ready`` is forced low by the synchronous core reset, and the
       logic behind the port leaves reset one cycle later. ``hresetn`` is
       synchronous to ``hclk``.
     - ``core_reset`` and ``fabric_reset``, with a beat and an access in
       the first cycle after each reset.
   * - DR-8
     - ``out_ready`` low during a drain loses beats in flight, and a long
       stall breaks the 6-cycle handoff.
     - serious
     - Heads drain only against credits from the output FIFO. A head that
       is not drained holds its last K/V write.
     - ``stalls``, with the handoff assertion in the head.
   * - DR-9
     - The first pair of a query tile multiplies a garbage accumulator by
       zero, and NaN survives.
     - serious
     - The first pair writes O and l without reading.
     - Gate-level simulation from all-ones and random starts.
   * - DR-10
     - The power estimate left out each SRAM's Liberty power.
     - serious
     - Estimate corrected. IR shares set to 1.0% for the head and 1.4% for
       the engine at measured power.
     - IR runs of both levels on the virus window.
   * - DR-11
     - A head tree of four levels and a clock gate needs about 280 ps,
       more than its first share.
     - serious
     - Shares set to 270 ps (engine) and 280 ps (head), 40 ps margin.
     - The flat-timing script reports insertion and skew over both levels.
   * - DR-12
     - Drop along a head's M6 pins between M7 straps falls in neither
       level's run.
     - serious
     - The head's IR run is fed only where the engine's M7 straps cross its
       M6 pins, at the same offsets over every head.
     - Head IR run with those source points; the floorplan check holds the
       M7 offsets.
   * - DR-13
     - ``test_mode`` drove nothing.
     - minor
     - Removed.
     - Structure check of the final netlist.
   * - DR-14
     - A 256-address march over a 128-word memory wraps and fails.
     - minor
     - Each wrapper marches its own depth.
     - ``bist``.
   * - DR-15
     - The PV reduction crosses sixteen scales.
     - minor
     - The plan fixes an 11-binade alignment window and 32-bit
       accumulators (plan, Numerics).
     - Model tests and every bit-exact bench run.
   * - DR-16
     - A gated lane keeps its old product.
     - minor
     - A gated lane adds zero.
     - ``sparse``.
   * - DR-17
     - The K/V and query scales fit no memory.
     - minor
     - Held in registers.
     - Trial synthesis counts them.
   * - DR-18
     - Hold buffers on SRAM inputs add about 6,350 cells.
     - minor
     - Counted in the head estimate.
     - Head layout runs.
   * - DR-19
     - A beat into a 64-bit memory takes four cycles.
     - minor
     - The input port paces beats per kind.
     - Every bench run that loads weights and queries.
   * - DR-20
     - Derates on unshared clock path take half the skew budget.
     - minor
     - Skew is the spread of late-derated arrivals at SS.
     - Flat-timing script.
   * - DR-21
     - Outer-column buses cross the inner columns on M6 only.
     - minor
     - M6 straps over the inner columns leave that corridor.
     - Head floorplan and power-grid scripts.
   * - DR-22
     - The final drain inflates ``pair_cycles`` on short runs.
     - minor
     - ``pair_cycles`` comes from a run of six pairs.
     - ``workload``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-23
     - A latent tile that streams as a pair's attention starts overlaps
       only QK^T and expansion, so the virus window misses the exponent,
       PV and accumulator current.
     - serious
     - The workload run holds one latent tile back until head 0 shows the
       PV phase (``STATUS.phase``) and then streams it, so the window
       holds softmax, PV and accumulator updates. A QK^T window is printed
       too, and the worse of the two is signed off.
     - ``workload`` prints both windows.
   * - DR-24
     - A late query tile lets attention start on the previous tile's
       queries, or breaks the handoff.
     - serious
     - The head holds the last K/V write until the query tile and its
       scales are complete. The stream order puts query tile i right
       after latent tile i.
     - ``late_query``, with the handoff assertion.
   * - DR-25
     - A read in the data phase of a write to the same register returns
       the old value.
     - serious
     - A read of CONFIG in the data phase of a write to it returns bits
       7:0 of the written ``hwdata``.
     - ``ahb``.
   * - DR-26
     - The asynchronous assertion of the core reset reaches ``in_ready``
       and ``out_valid`` mid-cycle and upsets a neighbour that is not in
       reset.
     - serious
     - The synchronizer's output passes two ordinary ``clk`` registers,
       so the reset both starts and ends on a ``clk`` edge.
     - ``core_reset`` checks that ``in_ready`` and ``out_valid`` change
       only on ``clk`` edges.
   * - DR-27
     - A core reset while an access waits on the core leaves the bus
       waiting forever or completing with stale data.
     - serious
     - Such an access ends with the two-cycle ERROR response. The bus
       state is outside the handshake reset.
     - ``handshake_reset``.

Changes after the first synthesis and placement
-----------------------------------------------

The changes below alter the plan's sizes or structure. Each was checked
the same way, by working the failing case through the plan, before it was
made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-28
     - At 32 lanes a head synthesizes to 62,177 cells, 2.2 times its plan
       and over its 56,000-cell ceiling. At 16 lanes it is 45,405.
     - serious
     - ``LANES`` is 16, the value in range nearest the planned size. The
       throughput goal scales to 36,560 cycles a pair, which the
       specification's limits now hold.
     - runs: *First synthesis*; bench ``workload`` (35,866 cycles a
       pair).
   * - DR-29
     - The placed 16-lane head fills 69.9% of the planned 173.88 um core,
       and global routing overflows at its channels.
     - serious
     - The head grows to 197.64 um (54.1%), and the engine to
       861.84 x 437.4 um (1.97:1). Channels stay at 10 um and the spine
       at 40 um.
     - runs: *head-place-size*, *engine-place-synth*; the floorplan
       check in CI.
   * - DR-30
     - Each engine scan chain ends in head 7, 800 um from its
       ``scan_out`` port, and misses the 500 ps output budget in
       functional mode by up to 289 ps.
     - serious
     - Each chain ends on a scan flop at the west edge with its data tied,
       so ``scan_out`` comes from a register at the port outside shift,
       and the long hop is timed only in shift mode through the scan
       input.
     - Engine placement run; the scan-shift script.
   * - DR-31
     - Read back from synthesis, a variable-offset write of the drain's
       output beat became a select below bit 0, which one simulator
       reads as zero, so the RTL as the mutant check reads it lost six
       values of every beat.
     - serious
     - The write is decoded into fixed slices.
     - Mutant check, run with no mutant on.
   * - DR-32
     - The input port spent one cycle per latent tile on its pair command
       before taking the tile's first beat, so a tile of 128 beats took 129
       cycles and ``in_ready`` fell once per tile, against DR-1.
     - minor
     - The pair command leaves with the tile's first beat. The head
       counts a tile's beats apart from its pair commands, so the two may
       arrive in one cycle.
     - ``workload``: every latent tile offered back to back is taken at
       one beat a cycle once the pacing of the query beats ahead of it has
       ended.
   * - DR-33
     - From a random or all-ones start, a head runs for a few cycles before
       the engine's registered reset reaches it, and its assertions,
       gated only by ``rst_n``, fired on that state in every gate-level
       run.
     - minor
     - Each checking module keeps a flag, zero at power-up in simulation,
       that is set once ``rst_n`` has been seen low; the handoff check
       waits seven cycles more, since it looks six cycles back. The flags
       drive no logic.
     - Sign-off gate-level simulation of both levels.
   * - DR-34
     - With every head at its measured 98 mW (2.5 W/mm2), eight rows of
       bumps leave 44 um strips at the north and south edges, and M8 and
       M9 of 1.6 um spread a bump's current at about 2.5 ohms a square;
       the engine's drop to the heads' feed vias reads 2.9% to 3.9%
       against its 1.4% share.
     - serious
     - Bumps as many as fit with every pad inside the die (9 by 17), M9
       at 3.8 um and M8 at 1.68 um on a 5.4 um pitch of a net.
     - Sign-off IR of the engine with the heads at their own run's power,
       and the project's grid check (``make grid-drop``).

Closure of the final layout
---------------------------

These findings came from the whole sign-off runs of the first final
layout and from the census of the power window. DR-35 to DR-37 were closed
before the closing whole runs, DR-38 after them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-35
     - Once the grid was strengthened and the engine rebuilt, setup fell
       from +107.4 ps to +3.9 ps at SS, on head 7's ``scan_out[4]`` into
       the lockup latch ahead of head 6. The hop kept its wire (274 um on
       M6) and the latch its place, but repair after the tree left five
       slew buffers on it (two BUFx2 RVT, 288 ps) where the first layout
       had three SLVT buffers (166 ps). The flow let the latch borrow up
       to its closing (rising) edge and read 0.0 ps, so it never saw the
       hop.
     - serious
     - Borrowing is barred on the lockup latches, so that the flow times
       the hop against the latch's opening (falling) edge as sign-off
       does, and repair keeps 40 ps of setup on the engine.
     - Sign-off slack of the engine; the ten worst paths of each mode
       from the flat timing script (``worst_paths.tsv``).
   * - DR-36
     - At a release only the design's own twelve runs count, and they
       caught 25 of 30 drawn mutants (bar 26). Four survivors change no
       output in any run, and the fifth, bit 5 of PAIRS, needs a job of
       32 pairs or more.
     - serious
     - The engine's sparse run takes an eight-tile case (36 pairs). The
       extra bench of eight dense tiles is removed. The head keeps the
       two-tile sparse case.
     - Sign-off mutants of the engine, by the design's own bench
       (runs *Mutant checks*).
   * - DR-37
     - The trunk from the west-edge ``clk`` port to the farthest head pin
       is about 780 um, which needs about 290 ps at SS, against the
       plan's 270 ps share.
     - minor
     - The split is 310 ps to the head pins (25 ps between them) and
       250 ps inside a head (50 ps). The 590 ps and 100 ps over both
       levels are unchanged.
     - The flat timing script's clock figures.
   * - DR-38
     - The workload run's power window has every head attending the
       diagonal pair (2, 2), with 58 of the 64 probabilities on its lanes
       zero, so the window that sign-off took for power and IR drop was no
       virus. In a three-tile job no off-diagonal pair is attended while
       the next tile streams in.
     - serious
     - A run of its own, ``+test=virus`` on a four-tile case, holds latent
       tile 6 until PAIRS reads 5 and the phase is PV: every head then
       attends the off-diagonal pair (2, 0) while pair 5 expands and a
       latent beat arrives in every cycle. Both levels take their power
       from it.
     - ``make virus-census`` on the virus run (all eight heads), the run
       released one pair early failing in CI; sign-off power and IR of
       both levels on its window (record *Power-virus IR drop*).

Release
-------

These findings came from CI and from the project's own checks on the
closing layout, after the closing whole runs, and DR-41 from the
sign-off's own parasitics on the build of the release procedure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-39
     - CI failed in the head's sparse bench run, in 0.1 s: the bench
       script expanded the file patterns of the design's sources but not
       those of the bench, so the head's run, whose bench names the
       engine's sources by a pattern, compiled without them.
     - serious
     - The bench script expands the bench's patterns as it does the
       design's, and stops with a message naming any pattern that
       matches nothing.
     - ``tests/test_scripts.py`` (a design whose pattern matches
       nothing, seen failing on the old script); CI passed at bea0321.
   * - DR-40
     - The flat timing script listed the ten worst paths of each mode
       and class from the 400 worst ends, and at SS the heads' own paths
       filled all of them, so that the run failed with fewer than ten
       setup paths outside the heads in the functional and BIST modes.
     - minor
     - The script asks the timer separately for the 100 worst paths that
       end outside the heads and the 100 that start outside them, and
       merges them with the worst ends, without repeats. On the release
       build its first run classed hops into a flop's scan input as engine
       logic: they are scan hops now, and the list outside the heads
       leaves out paths that start and end in one head.
     - ``make flat-timing`` on the release build
       (``runs/worst_paths.tsv``, with the list each path came from);
       ``tests/test_scripts.py`` on the classes and the lists.
   * - DR-41
     - The flat timing script and the levels' timing views read the flow's
       extraction, while sign-off extracts each level again with its own
       settings. On sign-off's extraction of the release build the clock
       reaches heads 3 and 7 at 305.2 ps, 14 ps later than on the flow's,
       and the eight head pins spread 24.6 ps against the split's 25 ps;
       no check had looked at the split on sign-off's parasitics.
     - minor
     - The flat timing script takes a parasitics file a corner, and
       ``make flat-timing-signoff-rc``, part of ``make signoff-scripts``,
       times both levels flat on sign-off's files. It passes, with 0.4 ps
       left on the pin spread. The views are still written from the
       flow's extraction; ``make head-views-signoff-rc`` writes the
       head's from sign-off's, and the engine's timing checks pass on
       them too, with setup 3.3 ps better and hold unchanged.
     - ``make flat-timing-signoff-rc`` on the release build (record *Own
       checks on the final layout*, section *Flat timing on sign-off's
       extraction*, with the engine's timing on both sets of views);
       ``tests/test_scripts.py`` (a missing corner's file, seen failing
       on the old script).
