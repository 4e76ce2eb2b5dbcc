Engine setup margin
===================

When the engine's grid was strengthened and the engine rebuilt (record
*Engine power grid*), sign-off's setup slack at SS fell from +107.4 ps to
+3.9 ps. The worst path ran from head 7's ``scan_out[4]`` to the lockup
latch ahead of head 6, ``scan_lockup_6_4``, a ``DLLx1`` that is open while
``clk`` is low and closes on its rising edge. Sign-off times the latch's D
against the opening (falling) edge.

Both layouts were timed in sign-off's own way (``signoff run
signoff/engine.toml --only parasitics,slack``), and the path to every
lockup latch was listed from the same sessions.

.. list-table:: The hop from head 7 to ``scan_lockup_6_4``, func at SS
   :header-rows: 1

   * - 
     - Before the grid change
     - After, as built
   * - wire from ``scan_out[4]`` to the latch
     - 274 um, on M6
     - 274 um, on M6 (M4 for 20 um)
   * - latch place
     - beside head 6's ``scan_in[4]`` (508.1, 201.2)
     - the same
   * - buffers on the hop
     - 3: BUFx2, BUFx3, BUFx3, all SLVT
     - 5: BUFx2 RVT, BUFx3 SLVT, BUFx2 SLVT, BUFx2 LVT, BUFx2 RVT
   * - ``scan_out[4]`` to latch D
     - 166.2 ps
     - 288.2 ps
   * - slack at the opening edge
     - +134.1 ps
     - +3.9 ps
   * - worst lockup latch
     - +107.4 ps (``scan_lockup_4_1``)
     - +3.9 ps; four more under +70 ps

So the grid change moved neither the wire nor the latch, and the M7 to M9
via stacks did not push the hop off its straight M6 run. It changed the
buffers. Placement's repair put slew buffers on the long hop in both
builds; in the first, repair after the tree found two setup misses and
rebuilt the hop's buffers in that pass (765 buffers removed), while in
the rebuild it found none and left them. The flow could not see the hop
in either build, because it let the latch borrow up to its closing edge:
its final report gave 0.0 ps on ``scan_lockup_6_4`` where sign-off gave
+3.9 ps.

Fix
---

* ``constraints/engine_ports.sdc`` bars borrowing on the lockup latches
  (``set_max_time_borrow 0``), with its reason. The flow's repair then
  times each hop against the opening edge, as sign-off does. Sign-off
  reads the same line, so a late hop fails there too instead of passing
  on borrowed time.
* ``flow/engine/config.mk`` sets ``SETUP_SLACK_MARGIN = 40``, so repair
  keeps 40 ps on every engine path.

In the rebuilt engine, repair after the tree found nine ends under the
margin (worst +0.7 ps before repair) and left +50.4 ps, and the final
report of the ECO database gave +53.6 ps at WC. Sign-off's slack check on
that layout:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 442 s
   PASS  slack        63 of 63 items passed, 444 s
   figures: period_ns=1.111 setup_slack_ns=0.052757 hold_slack_ns=0.019096

Hold at FF moved from +20.3 ps to +19.1 ps. The head was not rebuilt; its
layout and views are byte-identical to those of the first final layout.
