Whole sign-off runs
===================

``make signoff`` was run from a fresh clone with an empty build folder,
with ``make -j 2 signoff`` (commit dd388c9, after a first try at e95b2b2). Synthesis, layout, the engine's ECO,
both GDS and the hand-off views of both levels were rebuilt in about 25
minutes, the second time after the fix below. The sign-off of both levels
then ran side by side on seven cores each, beside other runs.

Two faults of the Makefile showed on the way:

* Under ``make -j 2`` the engine's synthesis stamp was taken before the
  head's abstract existed, and the run stopped (fixed in dd388c9).
* Run side by side, the engine's power check found no finished run of the
  head and took the heads' power from their Liberty views alone. The two
  levels now run one after the other (commit 69010a5).

Head
----

The head's run (``signoff run signoff/head.toml -j 7 --record``, commit
dd388c9) is the first whole sign-off run of the head, gate-level
simulation included. It took 3 hours 2 minutes beside the other runs,
most of it in the gate-level workload runs and in the workload that gives
the activity for power.

.. code-block:: text

   PASS  lock          2 of 2     PASS  rtl          7 of 7
   PASS  design       14 of 14    PASS  routing      6 of 6
   PASS  size          2 of 2     PASS  exceptions   3 of 3
   PASS  structure     6 of 6     PASS  constrained 26 of 26
   PASS  placement     4 of 4     PASS  clocks      15 of 15
   PASS  grid          7 of 7     PASS  sdc         29 of 29
   PASS  crossings     4 of 4     PASS  macros      15 of 15
   PASS  equiv         6 of 6     PASS  bench       15 of 15
   PASS  lvs           7 of 7     PASS  drc          3 of 3
   PASS  electrical   19 of 19    PASS  mutants      2 of 2
   PASS  parasitics    3 of 3     PASS  power        3 of 3
   PASS  slack        54 of 54    PASS  ir           2 of 2
   PASS  corners      14 of 14    PASS  coverage     3 of 3
   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row head:gatesim: remove the row
   FAIL  record        0 of 1 items passed
         fail pending/*: nothing fails under the pending row head:record: remove the row
   SIGNOFF FAIL head (not signed off): 26 passed; failed: gatesim, record

Both failures are pending rows that the run no longer needed: every
gate-level run passed on both netlists from three random starts and all
ones, and the run wrote its 17 figures to ``runs/signoff.csv``. The rows
are gone. A second whole run at bf872ef, with nothing pending for the
head, lost one of its routing tiles to the machine's memory limit (the
kernel stopped it while other runs were going) and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, every mode, SS
     - +24.7 ps
   * - hold slack, every mode, FF
     - +20.2 ps
   * - clock latency and skew at the head
     - 186.6 ps, 27.1 ps
   * - power, virus window (163,368 to 163,509 ns of ``workload``)
     - 98.2 mW, SRAMs 81.8 mW (estimates: abstract SRAM views)
   * - power, QK^T window (85,668 to 85,809 ns), run of its own
       (``-D window=qk``)
     - 99.3 mW
   * - static IR drop, fed at the 1,092 (VDD) and 1,072 (VSS) crossings of
       the engine's M7 straps over the head's M6 pins
     - 0.53% (3.37 mV) on either window, limit 1.0%
   * - utilization
     - 56.3%

The QK^T window draws 1.1% more than the PV window that sign-off uses, and
gives the same drop to three figures, so the PV window stays.

Engine
------

The engine's run of the same clone failed structure, equiv, rtl and
crossings on entries that its configuration lacked (64 scan lockup
latches, 30 AHB-Lite inputs that the register map does not read, the
heads' scan inputs that stitching connects and the RTL ties low, head 0's
Gray-coded phase into STATUS, and ``hresetn`` used as a synchronous reset
in its own domain). Its gate-level simulation failed every run from all
four starts: the heads, in their RTL there, ran a few cycles before the
engine's registered reset reached them, and their assertions fired on the
power-up state (DR-33). Its DRC checks 766 windows of 10 um (a fifth of
the die), and ran at about one window a minute on the loaded machine. The
run was stopped after 34 windows, and the configuration and the RTL were
mended (commits f0c2b1a and bf872ef).

A second engine run (``signoff run signoff/engine.toml -j 7 --record``
from a clone at bf872ef, on the same layout, whose netlists are unchanged
by those commits) gave:

.. code-block:: text

   PASS  lock          2 of 2     PASS  grid         7 of 7
   PASS  size          2 of 2     PASS  exceptions   3 of 3
   PASS  structure     7 of 7     PASS  clocks      24 of 24
   PASS  placement     4 of 4     PASS  constrained 26 of 26
   PASS  design       14 of 14    PASS  sdc         30 of 30
   PASS  equiv         6 of 6     PASS  coverage     3 of 3
   PASS  rtl           6 of 6     PASS  macros       7 of 7
   PASS  parasitics    3 of 3     PASS  routing      6 of 6
   PASS  electrical   19 of 19    PASS  power        4 of 4
   PASS  slack        63 of 63    PASS  ir           2 of 2
   PASS  corners      14 of 14    PASS  crossings   11 of 11
   PASS  bench        16 of 16
   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row engine:gatesim: remove the row
   FAIL  lvs           7 of 8 items passed
         fail pending/*: nothing fails under the pending row engine:lvs: remove the row

The run read the pending list of its start, so gatesim and LVS, which
both passed, failed on their old rows; those rows are gone. Setup slack is
+107.4 ps at SS and hold slack +16.1 ps at FF, in every mode. After 152
of the DRC's 766 windows the kernel stopped the run when the machine ran
out of memory, beside three flat timing sessions of 7 GB each; no report
was written. The layout was then rebuilt with a stronger grid (record
*Engine power grid*), and the checks that the layout decides were run
again there.

Its power and IR checks ran before the head's run had ended, so they
counted the heads with their Liberty power only (0.48% and 0.59% of
drop). Run again once the head's run had ended (``--only power,ir``), the
engine counts each head with its own run's 98.2 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed
         note: each mla_head counts with the 98.18 mW of its own run
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.9346 % (at most 1.4), 18.5 mV at u_head_5 (346.399, 94.573)
         fail drop/VSS: 2.9695 % (at most 1.4), 18.7 mV at u_head_7 (761.695, 93.229)
   figures: power_mw=797.75

The voltage report of that run lists every head as one node on M1 near
its centre, and the worst drop sits on those nodes, so each head's 155 mA
enters the engine's grid at a single point. The head takes its current
through 1,092 crossings of the engine's M7 straps over its M6 pins, spread
over 197 um, so the figure is not the drop that the layout has. The item
stays open as a fault of the check, and a check of the project's own that
spreads each head's current over its crossings is still to be written.

Project scripts
---------------

``make signoff-scripts`` ran on the same layout (flat timing on the
engine's netlist before its ECO; the figures on the final layout are in
the record *Engine power grid*):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat timing, func, shift and bist at SS and FF
     - setup +20.1 ps (func, bist at SS), +464.3 ps (shift), hold +34.1 ps
       at SS and +17.3 ps at FF, no unconstrained endpoint or unannotated
       net
   * - clock insertion and skew over every ``clk`` flop
     - 493.7 ps (590), 47.1 ps (100); head pin to flops 200.3 to 200.7 ps
       (280), 31.0 ps inside a head (50)
   * - port to head clock pins
     - 277.3 to 293.4 ps against 270, spread 16.1 ps (25): fails
   * - Vt mix
     - SLVT 7.1% of the head, 1.9% of the engine, 6.8% of 514,968 cells
   * - scan shift
     - every chain of both netlists; head chains 1,775 and 1,776 flops
   * - four-state reset
     - no control output unknown after reset
   * - BIST on the final netlists
     - bist, bist_fault and bist_fault_all pass
