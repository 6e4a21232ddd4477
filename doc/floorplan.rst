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

``core_clk`` and ``hclk`` enter at the west edge. Each partition has its own ``core_clk`` tree, built with the SRAM clock pins early where the read path gains from it. IHP's fanout limit of 8 also binds the clock buffers. The clock trees, routing and their figures are recorded in ``runs/``.

The top's tree builder balances the top's registers against each partition's clock pin plus the late insertion delay that the partition's view gives, which is that of its latest register (2.07 ns at slow in release 1.0). It builds the top's branches short of that figure, and routing shortens them a little more. In release 1.0 the top's registers are therefore clocked about 0.59 ns ahead of the partitions' at the slow corner (2.53 to 2.72 ns against 3.08 to 3.29 ns for ``u_part0``, from the clock report). Flat timing covers every path across that offset, and the worst hold from the top into a partition is +0.131 ns at the fast corner.

Sixteen-channel derivative
--------------------------

The derivative's partition ``eqam16_part`` holds four banks, so the south row carries two of them with the context SRAM between, and the context SRAM stands upright as the plan first intended. The top ``eqam16_top`` keeps release 1.0's arrangement of one column between two strips. Both outlines are fixed in their floorplan scripts at the figures derived below from the derivative's netlist at RTL freeze, and each floorplan stops when a netlist no longer fits.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Pins face
   * - bank 0 (``u_core.g_bank[0].u_bank.u_sram``)
     - (0, 638.78)
     - R0
     - south, into the channel
   * - bank 1
     - (1,165.76, 638.78)
     - R0
     - south
   * - bank 2
     - (0, 0)
     - MX
     - north
   * - bank 3
     - (1,165.76, 0)
     - MX
     - north
   * - context (``u_core.u_ctx.u_sram``)
     - (814.56, 0)
     - R90, 191.34 x 416.64 um
     - east, into its slot

The context SRAM keeps 30 um from bank 2 behind it, and its pins face east into a slot that holds its address and read-data registers. The south row needs 784.48 + 30 + 191.34 + 100 + 784.48 = 1,890.30 um with the slot at its planned 100 um. The outline comes out wider, so the slot is 159.86 um. Upright, the context SRAM stands 80 um higher than the banks, and the channel narrows there from 302 um to 222 um. The gap between banks 0 and 1 opens the channel northwards over 381 um, which is where most of the encoder places.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area at floorplan, scan flops at their scan size
     - 364,767 um2
   * - SRAMs with keep-outs: 4 x 794.48 x 346.46 + (30 + 191.34 + 10) x (416.64 + 10)
     - 1,199,721 um2
   * - core area needed: 364,767 / 0.52 + 1,199,721
     - 1,901,196 um2
   * - outline at 2 to 1, on the site and row grid (fixed)
     - 1,950.24 x 975.24 um, 1,901,952 um2
   * - room left for a netlist change at 52%
     - about 390 um2 of cells
   * - channel between the rows, beside the context SRAM
     - 302.32 um, 222.14 um
   * - utilization at floorplan, placed
     - 51.9%, 54.3%

The pins follow release 1.0's partition: the stream, configuration, BIST, performance, clock, reset and scan pins on the west edge in the mouth of the channel, and the 36 symbol pins on the east edge in channel order from the north.

Power grid of the upright context SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core grid is release 1.0's: Metal1 rails straight up to TopMetal1 straps every 37.8 um, which are the block's supply pins. The banks keep their Metal5 straps every 40 um across their upright Metal4 supply pins. Turned by R90, the context SRAM's Metal4 supply pins run east to west, parallel to Metal5, so Metal5 straps cannot cross them. The core's TopMetal1 straps already run north to south over it, about ten of them, and a macro grid for the context SRAM alone joins them to its Metal4 pins with stacked vias wherever they cross. ``VDD!`` lies only in the 38.8 um band along the pin edge, now the east edge, and one VDD strap at x = 996.4 um falls inside that band (967.1 to 1,005.9 um).

The grid script then checks every Metal4 shape of every supply pin of every SRAM (``VDD!``, ``VDDARRAY!`` and ``VSS!``) for a via of its own net on it, and stops on the first without one. On the derivative's floorplan it found a via on all 904 shapes. A trial floorplan without the context SRAM's macro grid stopped at the check, on a ``VSS!`` shape of the context SRAM (``u_core.u_ctx.u_sram/VSS! has a Metal4 shape at (814.56 403.95 1005.90 406.76) with no via of VSS on it``).

Top
~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - column: 4 x 975.24 + 3 x 30, rounded up to the row grid
     - 3,990.96 um, 3,991.68 um (1,056 rows)
   * - width at 1.7 to 1 on the site grid (fixed)
     - 2,348.16 um, 1.70 to 1
   * - beside the column: 2,348.16 - 1,950.24
     - 397.92 um
   * - west strip and east strip
     - 347.52 um and 50.40 um
   * - partitions
     - x = 347.52, ``u_part0`` at y = 3,015.72, ``u_part3`` at y = 0
   * - cells at floorplan against the strips' rows
     - 360,532 um2, 23.9% (limit 52%), 25.2% placed
   * - west strip and east strip under placed cells
     - 26.5% and 6.2%

The height is set by the column and the width by the 1.7 to 1 shape, so only the split of the 397.92 um beside the column is free. Release 1.0's placed top had 28.3% of its 300 um west strip under cells and 2.6% of its 100 um east strip, and its global route ran short in the west strip where the nets converge on each partition's west pins. The east strip holds only the 144 symbol output registers with their port buffers and needs no vertical routing of its own, so it keeps 50 um and the west strip takes the rest. The 144 symbol pins sit on the east edge level with the partition pins that they face, in channel order from the north, about 7.9 um apart within a partition.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's constraints hold every clock pin to 0.25 ns of transition at every corner. The tree builder aims its slew at the registers' clock pins only, so the flow repairs the rest after the tree is built: the driver of any clock net with a pin over 0.225 ns at the slow corner, in the placement estimate, takes the next buffer size, and at the top each clock port gets a ``sg13g2_buf_16`` beside its pin so that the port's own driver sees a short wire. In the partition this took the net that feeds the context SRAM's clock buffer from 0.343 ns to 0.194 ns. ``make clock-slew SET=eqam16`` reads every clock pin on the final layouts with the hand-off's parasitics.

The partition's SRAM clocks are joined to the tree at the latest tree level that arrives at least 0.8 ns ahead of the registers' mean arrival. The tree's levels lie about 0.6 ns apart, more than the 0.3 ns window that release 1.0's join searches, so the derivative takes the level itself, which gives the banks a lead of about 1.4 ns.

The derivative's partition view gives a late insertion of 2.54 ns at slow, and with it the tree builder clocked the top's registers about 1 ns ahead of the partitions' (1.97 to 2.26 ns against 3.04 to 3.29 ns). That cost 1,472 hold buffers, most of them on the 796 paths into the partitions. The derivative's top therefore hands the tree builder a copy of the slow view with 0.9 ns more insertion delay, a figure taken from four trial layouts, and timing still reads the view itself. The top's registers are now clocked at 3.29 to 3.59 ns and the partitions' at 3.16 to 3.47 ns at slow (1.37 to 1.57 ns against 1.30 to 1.44 ns at fast), within about 0.2 ns of the partitions' port registers, and the top needs 555 hold buffers. The tree builder's answer to the offset is not monotonic, so after any change to the top's netlist or placement the clock report must be read again. In release 1.2 both levels' trees changed with their clock gates (the partition's view now gives 2.60 ns), and new trials at 0.5 to 0.9 ns gave 0.6 ns (:doc:`../runs/2026-12-26-power-recovery`, Clock balance of the top). In release 1.3 the spare cells moved the partition's tree again (its view now gives 2.04 ns), and trials at 0.5, 0.6 and 0.7 ns gave 0.7 ns, the only one of the three that kept every register on a port path within the sign-off's 0.5 ns of the top's mean arrival. The top's registers are now clocked at 2.10 to 3.07 ns against means of 2.49 to 2.59 ns for the partitions' registers (:doc:`../runs/2026-12-27-spare-cells`, Clock balance of the top).

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 both derivative levels carry spare cells, so that a logic fix after tape-out can be made in the metal layers alone. We size them at about 1% of each level's logic cells, in groups of ten that hold what a typical fix needs: a few inverting gates, an XOR (the encoder's fixes are most likely parity logic), a multiplexer, a strong buffer for a long new net and one flop. The flop is the design's own scan flop with asynchronous reset, so a fixed register resets like its neighbours.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count per group
     - Width (um)
   * - ``sg13g2_inv_2``
     - 2
     - 1.92
   * - ``sg13g2_nand2_2``
     - 2
     - 2.88
   * - ``sg13g2_nor2_2``
     - 1
     - 2.88
   * - ``sg13g2_a21o_2`` (AND-OR)
     - 1
     - 3.84
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84
   * - ``sg13g2_mux2_2``
     - 1
     - 5.28
   * - ``sg13g2_buf_8``
     - 1
     - 6.24
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 16.80
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1
     - 1.92

Every input of a group is tied through the group's own tie cells, each of which drives at most eight pins (the library's fanout limit). The flop's clock is tied low and its reset high, so it never loads, and its scan input and enable are tied low, so no chain reaches it. Outputs are left unconnected. A group takes two rows of about 34 um and 212.28 um2, of which 183.25 um2 are the ten spare cells.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``eqam16_part``
     - ``eqam16_top``
   * - synthesized logic cells (buffers and ties aside)
     - 16,226
     - 12,105
   * - 1% of them, in groups of ten
     - 162, 16 groups
     - 121, 12 groups
   * - spare cells and their ties
     - 160 and 64
     - 120 and 48
   * - area of the groups
     - 3,396 um2
     - 2,547 um2

In the partition the groups stand on a grid of four columns by three rows in the channel, at x = 525, 875, 1,225 and 1,575 um and y = 440, 520 and 600 um (350 um and 80 um apart). In release 1.2's placement the ingress registers lay between x = 430 and 929 um, the encoder's between 956 and 1,159 um and the output stage's between 1,286 and 1,838 um, so every unit of the datapath has a group within about 175 um. The lowest grid row stays above the upright context SRAM's keep-out, which reaches y = 426.6 um. Most of the encoder places in the gap between banks 0 and 1 and in the slot beside the context SRAM, so a fifth column of four groups stands at x = 1,060 um, at y = 720 and 860 um in the gap and 120 and 260 um in the slot.

At the top the groups stand in three columns, at x = 60 and 220 um in the west strip and x = 2,310.24 um in the east strip, each at the height of a partition's middle (y = 487.62, 1,492.86, 2,498.10 and 3,503.34 um). The west strip holds the ingress, the configuration shadows beside each partition and the AHB slave, and the east strip the symbol output registers.

The floorplan stage places the groups after the power grid and before any standard cell, fixed, on the row and site at or above each grid point, and stops if a spare cell leaves the rows or meets another instance. Placement, the tree and the repairs are then built around them. They are not counted in the outline's starting utilization, which is derived from the netlist at RTL freeze, and they raise the partition's utilization from 51.9% to 52.4% at the floorplan and from 54.3% to 54.8% placed. ``make check-floorplan-part`` and ``make check-floorplan-top`` hold the count, names, cells, places and connections of every group, and that no spare flop is on a chain.
