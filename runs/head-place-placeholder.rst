Head placement on a stand-in netlist
====================================

Before the head's RTL was synthesized, the head flow was brought up to
placement on a stand-in netlist of the same ports and the same twelve SRAMs
(25,090 cells, 3,366 flops, 3,434 um2 of cells), kept outside the
repository. It was placed at the planned 173.88 um with the settings in
``flow/head/config.mk``. The run decided how the corridor is cut and how the
scan flops are made.

Corridor over the inner columns
-------------------------------

The first grid gave each inner-column SRAM a macro grid with M6 at twice the
pitch. The grid builder then cut the core's M6 around each of those SRAMs
and drew their own M6 at offsets from the SRAM's origin, 38.5 to 49.5 um
wide. Those straps met no core strap, so each inner SRAM hung on islands of
M6 fed only through its own M4 pins:

.. code-block:: text

   M6 (VDD)  y 6.546   x 38.502 .. 49.518     macro grid, u_wgt0
   M6 (VDD)  y 7.146   x 0.54 .. 35.188       core grid, cut
   M6 (VDD)  y 7.146   x 56.052 .. 117.808    core grid, cut

The grid script now lays M6 blockages over every other VDD and VSS pair in
the corridors before the grid is built, and removes them in the grid step's
closing hook. The grid builder trims the blocked straps at the corridor and
keeps the others whole:

.. code-block:: text

   M6 (VDD)  y 1.746   x 0.54 .. 173.34       whole
   M6 (VDD)  y 7.146   x 0.54 .. 17.188       left out over the corridor
   M6 (VDD)  y 7.146   x 56.052 .. 117.808
   M6 (VDD)  y 12.546  x 0.54 .. 173.34       whole

Scan flops
----------

Swapping a flop's master for its scan twin is refused, because the scan
flop has two more pins (``Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_R ->
SDFHx1_ASAP7_75t_R``). The swap script makes each scan flop anew under the
same name and joins the same nets. After placement the repair inserted
inverter pairs on some scan inputs (``rebuffer599``, an ``INVx1``), so the
floorplan check follows buffers and inverters when it traces a chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, with taps and repair
     - 32,963
   * - area with SRAMs
     - 16,266 um2
   * - utilization
     - 54.5%
   * - setup WNS at placement
     - +29.9 ps (stand-in constraints, 200 ps port delays)
   * - trial global route
     - 10 edges over the adjusted capacity by 11 tracks, all with free
       tracks
   * - chains
     - 8, of 327 and 328 flops

The stand-in's timing says nothing of the head's. The grid was not
analysed for drop, and nothing was routed.
