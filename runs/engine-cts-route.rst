Engine clock tree and routing
=============================

The placed engine (``engine-place-scan``) was taken through the clock tree
and routing (``make engine-cts engine-route``) with the heads' views from
the routed head (``head-route``): its slow and fast Liberty for repair at
both corners, and its LEF. The tree is built once for ``clk`` and once for
``hclk``. The heads' views carry their own insertion (198 to 211 ps from
the clock pin at SS), so the tree builder balances the spine's flops
against the heads' flops, not against the heads' pins. The SDC is read
again after the tree, as in the head, and timing is repaired then.

Supply pins
-----------

The first placement report of this run stopped on the new grid check:

.. code-block:: text

   [ERROR PSM-0025] VDD does not contain any terminals

The engine is fed by bumps, so its grid had no pins. The M9 straps under
the bumps are now the engine's supply pins.

Insertion
---------

With the stock buffer choice the heads' pins were reached at 373 to 384 ps
and the spine's flops at 564 to 594 ps, through up to 16 levels. Trial
trees from the same placement, each with ``-max_skew 25`` (late arrival at
SS with the placement's wire estimate):

.. list-table::
   :header-rows: 1

   * - Buffers and slew aim
     - Heads' clock pins
   * - SLVT ``BUFx4`` to ``BUFx16f``
     - 373 to 384 ps
   * - SLVT ``BUFx12f`` and ``BUFx16f``
     - 323 to 350 ps
   * - the same, slew aim 60 ps
     - 310 to 327 ps
   * - the same, ``BUFx16f`` at the root and trunk
     - 315 to 335 ps
   * - the same, slew aim 80 ps
     - 308 to 334 ps

The tree is now built of ``BUFx12f`` and ``BUFx16f`` in SLVT with a slew
aim of 60 ps. After repair, at SS with the late derate:

.. code-block:: text

   head 0 clk 309.6   head 1 clk 305.5   head 2 clk 313.6   head 3 clk 327.3
   head 4 clk 311.6   head 5 clk 307.6   head 6 clk 313.7   head 7 clk 327.4
   spine flops 501.6 to 519.4 ps

.. list-table::
   :header-rows: 1

   * - Segment at SS, late derate
     - Target
     - Measured
   * - engine port to a head's clock pin
     - 270 ps, 25 ps between pins
     - 305.5 to 327.4 ps, 21.9 ps between pins
   * - head pin to its flops (``head-route``)
     - 280 ps, 50 ps
     - 188.1 to 219.0 ps, 30.9 ps
   * - engine port to any flop
     - 590 ps, 100 ps across both levels
     - 493.6 to 546.4 ps, 52.8 ps
   * - engine port to a spine flop
     - balanced to the heads' flops
     - 501.6 to 519.4 ps

The port-to-pin segment misses its 270 ps by 57 ps, while the total keeps
44 ps of its 590 ps, because the head takes 219 ps of its 280 ps. The tree
builder reaches the far heads (x about 760 um from the port) through up to
15 levels. A trunk of its own, from the port along the spine to a tap for
each column, each tap driving heads k and k + 4, is the remedy. The tree
builder then builds only below the taps (``-clk_nets``).

Routing
-------

Global routing left 8 gcell edges over their adjusted capacity, all with
free tracks. Detailed routing left markers at the south heads' pin edge:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
     - Where
     - Cause and fix
   * - first route
     - 187 (182 M6 spacing, 5 V6)
     - y 198.70, the south heads' spine edge
     - The edge lay 0.028 um off an M6 track, so the first track outside it
       came within 0.020 um of the head's M6 obstruction. Each head's spine
       edge now sits on an M6 track.
   * - second route
     - 256 (M5 end-of-line keep-out against VSS)
     - y 198.80, beside the same pins
     - A VSS strap of the spine's M6 grid ran 0.17 um off the south heads'
       pins. The spine's straps now keep 1.08 um off a head's top and bottom.
   * - third route
     - 0
     -
     -

Results
-------

The third route was taken to the final stage (``make engine-final``) and
timed from the extracted parasitics, one corner a session (``make
engine-report``):

.. code-block:: text

   worst slack max 77.5            (SS)
   worst slack min -0.8            (SS)
   worst slack min -11.6           (FF)
   u_output.g_entry[3].word[257]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  367.1  355.5  -11.6 (VIOLATED)
   stage report: u_head_0/clk at 290.6 ps ... u_head_7/clk at 297.5 ps   (SS)

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree, before repair
     - Tree, after repair
     - Final, extracted
   * - setup WNS at SS
     - 0.0 ps (a borrowing latch)
     - 0.0 ps
     - +77.5 ps
   * - hold WNS
     - -52.8 ps
     - +18.6 ps
     - -0.8 ps at SS, -11.6 ps at FF, one scan hop
   * - heads' clock pins at SS
     -
     - 305.5 to 327.4 ps (estimate)
     - 287.2 to 297.5 ps
   * - cells, without fill (taps and heads included)
     - 26,255
     -
     - 37,159
   * - utilization with the heads
     - 84.2%
     - 84.4%
     - 84%

With extracted wires the heads' pins arrive earlier than the estimate
gave, at 287.2 to 297.5 ps, so the port-to-pin segment misses 270 ps by
28 ps, and the latest head flop is at most 297.5 + 219.0 = 516.5 ps from
the port. The spread of the spine's ``clk`` flops was not separated from
the ``hclk`` flops in this report.

Repair after the tree added 5,317 hold buffers, mostly on the scan hops
between the spine's flops. The router closed with no marker, and global
routing left 9 gcell edges over their adjusted capacity, all with free
tracks. The flow's own drop analysis, fed over the M9 pins, read 0.34%
on VDD and 0.43% on VSS, which says nothing of the bumps.

Open
----

One scan hop misses hold by 11.6 ps at FF after routing
(``u_output.g_entry[3].word[257]``, SI). It needs a hold buffer in an ECO
round on the routed database. Sign-off was not run on the engine, the
engine's GDS was not written, and the port-to-pin insertion misses 270 ps
as above. The bump sources that the floorplan writes
(``sources.toml``) are not yet in the engine's sign-off configuration.
