Head sign-off
=============

The routed head (``build/head``, commit of the run record *Head clock
tree, routing and views*) was run through the sign-off command with every
group but the function group:

.. code-block:: text

   signoff run signoff/head.toml --only logic,timing,layout,decks,project -j 3

It took 1 hour 49 minutes on three cores beside other runs, most of it in
the gate-level workload run that gives the activity for power (27
minutes) and the DRC windows. The bench, coverage and mutant checks were
run on their own (records *Mutant checks* and the bench runs in CI).
Gate-level simulation (``gatesim``) was not run.

.. code-block:: text

   PASS  placement    4 of 4    PASS  size         2 of 2
   PASS  structure    6 of 6    PASS  grid         7 of 7
   PASS  lvs          7 of 7    PASS  equiv        6 of 6
   PASS  crossings    4 of 4    PASS  electrical  19 of 19
   PASS  slack       54 of 54   PASS  corners     14 of 14
   PASS  routing      6 of 6    PASS  rtl          7 of 7
   PASS  macros      15 of 15   PASS  constrained 26 of 26
   PASS  clocks      15 of 15   PASS  sdc         29 of 29
   PASS  power        3 of 3    PASS  drc          3 of 3
   PASS  ir           2 of 2
   ERROR record       runs/signoff.csv has no row for head
   SIGNOFF FAIL head (not signed off): 22 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, every mode
     - +24.7 ps
   * - hold slack, FF, every mode
     - +20.2 ps
   * - clock latency and skew at the head
     - 186.6 ps, 27.1 ps
   * - power on the virus window (163,378 to 163,516 ns of ``workload``)
     - 98.3 mW, of which SRAMs 81.8 mW (estimates: abstract SRAM views)
   * - static IR drop
     - 0.50% (3.1 mV), limit 1.0%
   * - utilization
     - 56.3%
   * - DRC
     - no marker beyond the rules that stock blocks break, on 80 of 400
       windows

Notes and what went unchecked
-----------------------------

The IR run was fed over all 69 VDD and 68 VSS pin shapes on M6, the
sign-off's default, and not only where the engine's M7 straps cross
them, as the plan asks (design review DR-12). The figure is therefore
optimistic and stands in ``signoff/pending`` until the crossing points
are given as sources. The rtl check rests on 20,000 random cycles for 382
of 44,145 compare points inside the drain's multipliers. The DRC deck ran
on 80 of the 400 windows.

The record check failed only because ``runs/signoff.csv`` had no row yet.
It was then written by a placement-only run (``--only
placement,record --record``), which records only the area figures; the
other main figures are recorded by the next full run.
