Head drop estimate at placement
===============================

The grid's strap pitches were derived by hand (plan, section Power grid).
To check that derivation, the static drop of the placed 16-lane head at
197.64 um (``head-place-size``) was analysed before the clock tree. The
head was fed only where the engine's M7 straps will cross its M6 pins: a
source every 5.4 um along each M6 strap, at the M7 offsets of the engine's
grid (2.43 um from the head's origin for VDD, 5.13 um for VSS), 1,092
points on VDD and 1,072 on VSS. Each SRAM drew its stated full-access power
plus its Liberty power (8.05, 6.05 and 4.55 mW), and the logic an activity
of 0.25 on every net and 0.5 on the inputs, at SS (0.63 V). The head drew
110 mW, close to the plan's 112 mW. The analysis script stayed outside the
repository, since sign-off measures the drop itself.

.. code-block:: text

   Net              : VDD            Net              : VSS
   Total power      : 1.10e-01 W     Total power      : 1.10e-01 W
   Worstcase IR drop: 9.41e-03 V     Worstcase IR drop: 1.14e-02 V
   Percentage drop  : 1.49 %         Percentage drop  : 1.80 %

The head's share is 1.0%, 6.3 mV. The worst points are clock gates
(``u_score.u_store_gate.u_icg``, ``u_attend.u_query_gate.u_icg``), each
driving its whole gated clock net before the tree exists, so each draws the
power that the tree's buffers will later spread. Away from them the drop
follows the SRAMs:

.. list-table::
   :header-rows: 1

   * - Region
     - Worst drop, VDD
     - Worst drop, VSS
     - Hand estimate
   * - west inner column, in the corridor
     - 2.4 mV
     - 5.9 mV
     - 5.8 mV
   * - east inner column, in the corridor
     - 2.5 mV
     - 5.7 mV
     - 5.8 mV
   * - outer columns
     - 2.1 mV
     - 2.1 mV
     - 2.7 mV
   * - clock gates before the tree
     - 9.4 mV
     - 11.4 mV
     -

The hand estimate holds for the SRAMs, and the corridor costs about 3 mV of
the 6.3 mV. The worst points will move once the tree is built, so the
verdict waits for a run after the clock tree, with the sustained workload's
activity. If the clock gates' neighbourhoods still exceed the share then,
the first remedy is to keep two M6 pairs in three over the corridors rather
than one in two.

Only the head's own drop was analysed. The engine's share (M7 to the bumps)
was not, and no current density was judged.
