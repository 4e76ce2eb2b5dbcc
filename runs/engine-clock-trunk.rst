Engine clock trunk
==================

The plan gives the engine 270 ps from its ``clk`` port to the eight head
clock pins, with 25 ps between them. The rebuilt engine (commit 30ceb13,
the stock tree of ``flow/engine/config.mk``) reaches them in 267.6 to
283.9 ps at SS with the late derate, timed at the engine with the heads'
views (``make engine-report``, ECO database). Three further trees were
built from the same placement, each taken through routing and extraction,
because arrivals at global route read 60 to 80 ps later than after
extraction and ranked the trials wrongly.

Path to the far heads
---------------------

Traced back from ``u_head_3/clk`` on the routed engine, late arrival at
the output of each buffer:

.. code-block:: text

   clkbuf_0_clk        BUFx12f_SL at (104 218)   43.9 ps
   clkbuf_1_0_0_clk    BUFx12f_SL at (219 216)   79.7 ps
   clkbuf_2_0_0_clk    BUFx12f_SL at (323 219)  114.3 ps
   clkbuf_3_0_0_clk    BUFx12f_SL at (425 222)  153.2 ps
   clkbuf_4_1_0_clk    BUFx12f_SL at (520 223)  187.8 ps
   clkbuf_5_1__f_clk   BUFx12f_SL at (617 224)  223.8 ps
   clkbuf_leaf_3_clk   BUFx12f_SL at (761 219)  277.1 ps
   u_head_3/clk                                 283.8 ps

The tree is already a straight line along the spine, one buffer about
every 100 um, and every stage costs 33 to 39 ps. The far pin is about
780 um from the port, so at this rate the segment cannot come under
270 ps. The plan set 270 ps for heads of 173.88 um; at the 16-lane size of
197.64 um the far pin is about 95 um further from the port.

Trials
------

.. list-table::
   :header-rows: 1

   * - Tree
     - Heads' clock pins (SS, late)
     - Result
   * - stock tree, BUFx12f and BUFx16f SLVT, clock on M4 to M7
     - 267.6 to 283.9 ps
     - kept
   * - every clock net on M6 and M7 (global route read 293 to 313 ps,
       against 345 to 371 for the stock tree)
     - 287.6 to 299.5 ps
     - worse, since the register tree's leaves climb to M6
   * - only the 13 nets from the port to the head pins on M6 and M7
     - 262.8 to 277.6 ps
     - 6 ps better, still over
   * - the same nets on M7 alone
     - 270.3 to 286.4 ps
     - worse
   * - the trunk buffers upsized to BUFx16f or BUFx24 (timing what-if on
       the routed engine)
     - 279.6 to 296.2 and 309.4 to 326.6 ps
     - worse, the larger input loads the long wires
   * - SLVT inverters allowed in the tree (INVx11, INVx13)
     - 262.8 to 277.6 ps
     - the tree builder used none
   * - clock inverters allowed (CKINVDCx16, CKINVDCx20)
     - 280.4 to 294.4 ps
     - worse

The segment stays over its share, while the whole insertion (port to any
flop) is within the 590 ps target with margin, since the head's own tree
takes about 200 ps of its 280 ps. The stock tree is kept; the item stays
in ``signoff/pending`` (``flat_timing_head_pin``) with the flat figure.
Closing it needs a new split of the 590 ps between the levels, which is a
change to the plan and needs its own design review.
