Engine placement with the scan chains ending at the edge
========================================================

The engine was synthesized against the routed head's slow view and placed
again (``make engine-synth engine-floorplan engine-place``), with the heads
at 197.64 um and the engine at 861.84 x 437.4 um. Its first synthesis had
missed timing at placement by up to 289 ps on ``scan_out``
(``engine-place-synth``). Three changes to the stitching closed every
scan path of the functional mode at placement.

Scan outputs
------------

Every engine chain now ends on a scan flop of its own (``SDFHx1``), fixed on
the first free site of the row beside its ``scan_out`` pin at the west
edge. SI takes the chain, SE takes ``scan_en``, and D is tied high, because
the ASAP7 scan flops have only an inverted output, so ``scan_out`` holds 0
outside shift as in the RTL. The wire from the last head now ends on that
SI pin, and ``scan_out`` leaves a register beside the pin:

.. code-block:: text

   scan stitch: scan_out[3] ends on scan_end_scan_out_3_ at 1.08 164.7
   scan_out[3] (output)                  576.0  117.8  458.2 (MET)
   scan_end_scan_out_3_/SI (SDFHx1_ASAP7_75t_L) 1043.7  487.8  555.9 (MET)

Note that the SI pin keeps a setup check without a condition in the
Liberty, so the hop is still timed at the functional period. It has the
whole cycle there, and passes with 544 ps to spare.

Lockup latches
--------------

With the ports closed, the worst paths moved to the heads' scan inputs:

.. code-block:: text

   u_head_4/scan_in[7] (mla_head)        895.11 1072.67 -177.56 (VIOLATED)

The latch ahead of each head opens at the falling edge, so its Q has half
a cycle to the head. The placer had left the latches midway along the
590 um hop from head 3 to head 4, and three buffers stood between Q and the
head. The chains now visit heads 0 to 3 and then 7 to 4, so that no hop
crosses the engine, but the same fault remained between neighbours in the
south row (``u_head_6/scan_in[1]``, -163.7 ps, with three buffers after
the latch). The engine's own hook (``flow/engine/scan_stitch.tcl``) now
fixes each latch in the spine 2.5 um off the head pin that it drives, so
the long wire ends at D, which has the whole cycle with borrowing:

.. code-block:: text

   scan_lockup_4_3/D (DLLx1_ASAP7_75t_L)  530.3  530.3    0.0 (MET)
   u_head_4/scan_in[3] (mla_head)  ...  300.3   slack (MET)

The latch D shows 0 because the latch borrows. The path on from the latch
has 300 ps to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``engine-place-synth``)
     - Edge flops
     - Heads 0 to 3, 7 to 4
     - Latches fixed at the heads
   * - setup WNS at placement
     - -289.0 ps
     - -177.6 ps
     - -163.7 ps
     - 0.0 ps (a borrowing latch)
   * - setup TNS
     - -1,957 ps
     - -628 ps
     - -1,017 ps
     - 0
   * - hold WNS
     - +17.7 ps
     - +6.4 ps
     - +6.9 ps
     - +4.3 ps
   * - cells, with taps, repair and scan
     - 26,238
     - 26,762
     - 26,652
     - 26,254
   * - trial global route, edges over the adjusted capacity
     - 26
     - 21
     - 18
     - 16, all with free tracks
   * - utilization with the heads
     - 84.2%
     - 84.2%
     - 84.2%
     - 84.2%

Open
----

The chains were not flushed in simulation, and the extra flop inverts each
engine chain once more, which a scan test must count. Shift mode was not
timed. Synthesis of the engine read the head's slow view from the routed
head (``head-route``).
