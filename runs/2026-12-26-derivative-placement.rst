First placement of the sixteen-channel derivative
=================================================

The derivative's partition and top were floorplanned and placed with ``make ci-place-part SET=eqam16`` and then ``make layout-top SET=eqam16``, on the netlists of the first synthesis, with the flow scripts of commits 663c4b4 and f32d744. The figures below are from those runs, and the later runs of the same scripts gave the same placement.

Partition
---------

The floorplan computed its outline from the netlist (the script was switched to fixed figures afterwards, at the same values)::

    floorplan: 4 channels, 364767 um2 of cells with scan flops, core 1950.24 x 975.24 um, channel 302.32 um
    floorplan: 364767 um2 of cells at 52% with 1199721 um2 of SRAMs and keep-outs need 1901196 um2 of the fixed outline's 1901952 um2 (100.0%)
    scan: 3771 flops swapped to their scan twins
    pdn: every one of 904 SRAM supply pin shapes has a via of its net
    place: WNS 1.185 ns, TNS 0.000 ns

The upright context SRAM took its grid at the first try: the core's TopMetal1 straps cross its east-to-west Metal4 pins, and one VDD strap (x = 996.4 um) lies in its 38.8 um ``VDD!`` band. The floorplan check passed every item, with 51.9% utilization at the floorplan and 54.3% placed, four chains of 942 and 943 flops, and the context SRAM 30.1 um from bank 2 and facing east into a slot of 159.9 um. The layout picture showed the logic in the west-to-east channel, in the 381 um gap between banks 0 and 1, and in the slot beside the context SRAM, as planned.

The trial floorplan of the grid without the context SRAM's macro grid stopped as it should::

    pdn: u_core.u_ctx.u_sram/VSS! has a Metal4 shape at (814.56 403.95 1005.90 406.76) with no via of VSS on it

Top
---

The first top run already had the east strip at 50 um, for the reason given in the floorplan document::

    floorplan: partition 1950.24 x 975.24 um, core 2348.16 x 3991.68 um, aspect 1.70, west strip 347.52 um, east strip 50.40 um
    floorplan: 360532 um2 of cells at 52% with 7865206 um2 of partitions, channels and keep-outs need 8558537 um2 of the fixed outline's 9373103 um2 (91.3%)
    scan: chain 16 on core_clk, 795 flops ... chain 20 on hclk, 746 flops
    place: WNS 2.517 ns, TNS 0.000 ns

The floorplan check passed, with the shape at 1.70 to 1, the channels at 30.0 um, 23.9% of the strips' rows under cells at the floorplan and 25.2% placed, 26.5% of the west strip and 6.2% of the east strip under placed cells, and 144 symbol outputs in channel order.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization, floorplan / placed
     - Setup at placement (ns)
   * - ``eqam16_part``
     - 1,950.24 x 975.24
     - 51.9% / 54.3%
     - +1.185
   * - ``eqam16_top``
     - 2,348.16 x 3,991.68
     - 23.9% / 25.2% of the strips
     - +2.517

Not checked here: timing after the clock tree and any routing. Those are in :doc:`2026-12-26-derivative-route`.
