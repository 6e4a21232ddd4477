Layout pictures
===============

``eqam_part_placed.png`` shows the partition after global and detailed placement: banks 0 and 1 in
the north corners facing south, bank 2 in the south-west corner mirrored to face north, the context
SRAM mirrored beside it behind a 30 um gap, and the logic in the west-to-east channel, the gap
between the north banks and the south-east corner.

``eqam_top_placed.png`` shows the top after placement, with the four partitions as their abstract,
u_part0 at the north, the west strip of ingress, configuration and AHB logic, and the east strip of
symbol output registers level with the partitions' outputs.

Both placed pictures were made from the placed DEFs of ``make layout-top``, run with the layout
scripts of the commit that added them, on netlists synthesized from the three-channel RTL (13,688
cells in the partition and 12,580 at the top before scan). The partition was then 1715.52 x 858.06
um and the top 2115.84 x 3522.96 um.

``eqam_part_routed.png`` shows the routed partition (``6_final.def``) with its signal wires and
without the supply grid. The dense band is the channel between the SRAM rows, where most of the
logic and its Metal2 to Metal5 wiring lie.

``eqam_top_routed.png`` shows the routed top on the routed partition's abstract. The wires in the 30
um channels between the partitions carry core_clk and the 26 other nets between the west and east
strips.

Both routed pictures were made by ``make layout-pictures`` from the layouts of release 1.5 (layout of commit 093c894). The routed top holds 18,379 cells of its own (369,689 um2, fill not counted) in 2113.44 x 3522.96 um around the routed partition of 1713.12 x 858.06 um.

``eqam16_part_routed.png`` shows the derivative's routed partition without the supply grid: banks 0
and 1 in the north corners facing south, banks 2 and 3 in the south corners mirrored to face north,
and the context SRAM upright between them with its pins facing east into the slot that holds its
registers. The logic fills the channel between the rows, the gap between banks 0 and 1 and the slot.

``eqam16_top_routed.png`` shows the derivative's routed top on the partition's abstract, with the
west strip of 347.52 um and the east strip of 50.40 um beside the column of four partitions.

Both derivative pictures were made by ``make layout-pictures SET=eqam16`` from the layouts of release 1.5 (layout of commit 093c894). The routed partition is 1950.24 x 975.24 um, and the routed top holds 20,066 cells of its own (434,707 um2) in 2348.16 x 3991.68 um.
