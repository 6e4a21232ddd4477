Floorplan, power and clocks
===========================

Both outlines are fixed in the floorplan scripts at the figures derived below from the netlist at RTL freeze. The floorplan stage stops when a netlist no longer fits its outline at the starting utilization (``make check-outline-selftest`` shows it on a netlist grown by unconnected flops).

Partition
---------

The partition holds three 1024x64 banks (784.48 x 336.46 um each) and the 512x32 context SRAM (416.64 x 191.34 um). The datapath runs west to east through a channel between the two SRAM rows, with the ingress at the west edge, the encoder and bank interfaces under the SRAM pins in the middle, and the output stage at the east edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - bank 0 (``g_bank[0].u_bank.u_sram``)
     - (0, 521.60)
     - R0
     - south, into the channel
   * - bank 1 (``g_bank[1].u_bank.u_sram``)
     - (928.64, 521.60)
     - R0
     - south
   * - bank 2 (``g_bank[2].u_bank.u_sram``)
     - (0, 0)
     - MX
     - north
   * - context (``u_ctx.u_sram``)
     - (814.48, 0)
     - MX
     - north

The outline comes from the rule that standard cells fill 52% of the core less the SRAMs and their keep-outs. The SRAMs have a 10 um keep-out, and the context SRAM keeps 30 um from bank 2 behind it. For the netlist at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area, scan flops at their scan size
     - 285,821 um2
   * - SRAMs with keep-outs: 3 x 794.48 x 346.46 + 456.64 x 201.34
     - 917,707 um2
   * - core area needed: 285,821 / 0.52 + 917,707
     - 1,467,363 um2
   * - outline at 2 to 1, on the site and row grid (fixed)
     - 1,713.12 x 858.06 um, 1,469,960 um2
   * - room left for a netlist change at 52%
     - 1,350 um2 of cells
   * - channel between the rows
     - 185 um
   * - utilization at floorplan, placed
     - 52.0%, 54.4%

With three banks the south row holds one bank and the context SRAM, so the row no longer sets the width. The context SRAM therefore lies flat in the south row with its pins facing north, which the plan gave as its fallback. The upright placement was built and placed on the four-channel netlist and worked, but with three banks it saves no width and keeps the risk of its power grid and pin access. The south-east corner of the partition, about 470 x 336 um beside the context SRAM, holds the output stage.

Pins: the stream, configuration, BIST, performance, clock, reset and scan pins are on the west edge in the mouth of the channel, alternating Metal3 and Metal5 because the mouth leaves less than 1 um per pin. ``sym_data`` and ``sym_stb`` are on the east edge in channel order from the north. The partition routes on Metal1 to Metal5.

Power grid of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standard cells take their supply from Metal1 rails that go straight up to TopMetal1 straps (2.2 um wide, every 37.8 um), which are also the block's supply pins. Metal5 straps over the rows left some rails unconnected, and Metal5 is the only signal layer that crosses the SRAMs. The strap pitch was halved from 75.6 um because a dense cluster of XOR cells dropped 9.6% on its rails in the placed estimate, and 2.9% at 37.8 um. The SRAMs' upright Metal4 supply pins are crossed by Metal5 straps every 40 um, with VDD 9 um from the start of the pattern, so that a VDD strap falls inside the 39 um ``VDD!`` band at the pin edge in both orientations. The grid script stops if an SRAM has no such strap.

Top
---

The four partitions stand in one column, ``u_part0`` at the north, with 30 um plain channels between them. A west strip 300 um wide holds the ingress, the configuration shadows beside their partitions, and at its south end the AHB slave, registers, crossings and BIST sequencer next to the AHB pins. An east strip 100 um wide holds the symbol output registers, level with the partition pins that they face.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - outline: 300 + 1,713.12 + 100 by 4 x 858.06 + 3 x 30, on the site and row grid (fixed)
     - 2,113.44 x 3,522.96 um (1.67 to 1)
   * - cells at floorplan against the strips' rows
     - 291,670 um2 of 1,339,289 um2 (21.8%, limit 52%)
   * - partitions
     - x = 300, ``u_part0`` at y = 2,664.18, ``u_part3`` at y = 0
   * - utilization of the strips, placed
     - 21.8% at floorplan, 23.0% placed

The stream pins and ``core_clk`` sit at the middle of the west edge, so the fan-out to the column is balanced, and the pipelines have the same number of registers to every partition. The AHB pins are at the south end of the west edge, and the 108 symbol outputs on the east edge in channel order from the north.

The top routes up to TopMetal1, and TopMetal2 is the chip supply, joined to each partition's TopMetal1 straps. The strips carry TopMetal1 straps every 37.8 um, the pitch of the partition. At 75.6 um the estimated drop at the clock root was 0.85% against the top's share of 1%, and 0.12% at 37.8 um. TopMetal2 lines wider than 5 um that run side by side for more than 50 um keep 5 um apart, rings and straps too.

Static IR drop is at most 3% per rail in total. Because the drops of the levels add, the budget is shared out as 2% in the partition and 1% at the top.

Clocks
------

``core_clk`` and ``hclk`` enter at the west edge. Each partition has its own ``core_clk`` tree, built with the SRAM clock pins early where the read path gains from it, and the top's tree is balanced against the insertion delay that the partition's timing views give. IHP's fanout limit of 8 also binds the clock buffers. The clock trees, routing and their figures are recorded in ``runs/``.
