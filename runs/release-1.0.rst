Release runs
============

The whole sign-off runs of release 1.0, both on the closing layout, with
the power-virus run as the power workload of both levels.

Build
-----

A clean clone at commit 3ce5cf3, with an empty build folder, ran
``make handoff NUM_CORES=8``: both levels from RTL to GDS, the engine's
ECO and every hand-off view, in 15 minutes 16 s. The layout is the
closing one (record *Whole sign-off runs*, section *Closing runs*, commit
a14eef2): no input of synthesis or layout changed between the two
commits. The head's slack, cells, area and wire below equal those of
the closing run, and each figure of its report equals that of the
earlier release run at bea0321.

Head
----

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

Notes of the run that limit what it shows: the equivalence of the final
netlist with the RTL is not a full proof (383 of 44,145 compare points rest
on 20,000 random cycles); paths through the memories rest on their typical
views; the DRC deck ran on a fifth of the windows; power is static, from a
run without cell delays.
