First synthesis of the sixteen-channel derivative
=================================================

Run with ``make synth-part synth-top SET=eqam16 PART_VIEW_LIB=`` on the RTL of commit 3c7d978, at the slow corner, with the partition as a black box at the top. Slack is the synthesis estimate with ideal clocks, before any layout. The derivative is release 1.0's RTL with the package at four channels, so these counts also measure what the fourth channel costs.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers
     - Registers
     - Clock gates
     - Cell area (um2)
     - Worst slack (ns)
     - Estimate of the requirements
   * - ``eqam16_part``
     - 17,336
     - 16,250
     - 3,776
     - 40
     - 309,926
     - +1.183
     - 17,000
   * - ``eqam16_top``
     - 15,676
     - 14,642
     - 3,925
     - 0
     - 302,880
     - +1.218
     - 11,000

The whole bank comes to 4 x 17,336 + 15,676 = 85,020 cells against the requirements' 4 x 17,000 + 11,000 = 79,000. The partition lies within 2% of its estimate, and the top is 43% over it. As in release 1.0, the top's excess is the 16-bit channel counters and the two copies of each channel's configuration (the AHB registers in ``hclk`` and the core shadows), which grow with the channel count. Both levels stay inside the sizes that the sign-off configurations plan (34,000 and 22,000 cells), and sign-off's size check counted 16,248 of the partition's 34,000.

The partition's 3,776 registers give four scan chains of about 944 flops, within the plan's 1,000, so the partition keeps four scan ports. The top's registers are 3,179 on ``core_clk`` and 746 on ``hclk``. Its first run kept release 1.0's three ``core_clk`` chains, which would hold about 1,060 flops each, so the derivative's package raises the top's own chains to four on ``core_clk`` and one on ``hclk`` (21 scan ports, commit 3c7d978). The counts above are from that second run. The first, with 20 scan ports, gave 15,657 cells and the same registers.
