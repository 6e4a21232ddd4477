Alturas-EQAM integration
========================

The encoder bank goes into the chip as one hard block, ``eqam_top``. It holds the four copies of the partition ``eqam_part`` in one column between a west and an east strip of top-level logic, and it carries its own TopMetal2 supply straps, which are also its supply pins. This page gives what the chip needs to place, feed, clock, reset and test the block. The ports, registers and their rules are in :doc:`interface`, and the floorplan of both levels is in :doc:`floorplan`.

Every figure comes from the runs of release 1.0, ``make signoff``, ``make handoff`` and ``make release`` on a clean checkout of the release commit, and each table names the check or run that gave it (see `Runs cited`_). The hand-off SDC files and their read-back are those of release 1.3, whose writer serves both builds. The last sections give the sixteen-channel derivative, ``eqam16_top``, at release 1.3, with the figures of release 1.3's runs, its spare cells and the fill that the chip must add, and then release 1.4, the same top after metal-only ECO 1. A figure marked *estimate* rests on an abstract (a LEF or Liberty view, or the power of the partition's own run) rather than on a layout. Release 1.5 lays out every level of both builds again from the RTL with five faults mended (`Release 1.5`_). Its own figures are in :doc:`release-1.5`, and a figure of an earlier release below stands where that page gives none.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``, one folder for ``eqam_top`` and one for ``eqam_part``, with ``MANIFEST.sha256`` listing every file with its size and SHA-256 sum. The chip needs the top's folder. The partition's folder is there for a flat run or a look inside the top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, with the SRAMs' layouts merged in, and at the top with the partition's GDS in each copy
   * - ``LEVEL.lef``
     - the abstract: signal pins, VDD and VSS pins on the grid's top layer, and obstructions
   * - ``LEVEL_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing views, each written with only its own corner loaded and from constraints without driving cells
   * - ``LEVEL.v``
     - the logical netlist, without supply pins or fill cells (antenna diodes stay, since they have a signal pin)
   * - ``LEVEL.pg.v``
     - the netlist with supply connections and the fill cells, as LVS and power analysis read it
   * - ``LEVEL_CORNER.spef``
     - parasitics at the three extraction corners (the kit's nominal rules, capacitance scaled by 1.12 at slow and 0.88 at fast), with the technology LEF's via resistance
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``) at each corner as plain SDC, with the port delays' reference registers and every other reference resolved

The chip times each corner with that corner's SDC, for example ``eqam_top_func_fast_1p32V_m40C.sdc`` for functional hold at fast. The port budgets count from the mean clock arrival at the level's registers, and a different register lies nearest that mean at each corner, so a file written at one corner does not reproduce another (at fast the derivative top's hold read 0.0665 ns under the slow file against 0.0994 ns under its own). Each written file was read back into a fresh timer session on the logical netlist and the SPEF of its corner, and gave the worst setup and hold slack, the worst slack of each path group and the worst slack from inputs and to outputs of the project's own constraints within 5 ps (``build/handoff/readback.txt``, all three corners and both modes). The SPEF totals lie 1.4% (top) and 3.5% (partition) above the sign-off's own extraction, which uses another extraction engine on the same rules.

Outline and pins
----------------

The outlines, pins and layers below are read from the LEF and DEF views of the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Signal pins
     - Supply pins
     - Run
   * - ``eqam_top``
     - 2,113.44 x 3,522.96
     - 7,445,565
     - 290 (182 west, 108 east)
     - 59 VDD and 58 VSS on TopMetal2
     - sign-off
   * - ``eqam_part``
     - 1,713.12 x 858.06
     - 1,469,960
     - 208 (181 west, 27 east)
     - 45 VDD and 45 VSS on TopMetal1
     - sign-off

Every signal pin is a 0.72 x 0.2 um shape on Metal3 or Metal5, and the two layers take turns along the edge. Neither level has a signal pin on its north or south edge. The partitions stand unrotated at x = 300 um, ``u_part0`` at y = 2,664.18 um down to ``u_part3`` at y = 0, with 30 um between them.

.. list-table::
   :header-rows: 1

   * - Level and edge
     - From y (um)
     - To y (um)
     - Pins
   * - top, west
     - 20.16
     - 196.14
     - ``hclk``, ``hresetn`` and the AHB-Lite slave
   * - top, west
     - 1,725.36
     - 1,841.28
     - ``st_ready``, ``core_clk`` (at 1,761.48, the middle of the edge), ``st_data``, ``st_sop``, ``st_chan`` and ``st_valid``
   * - top, west
     - 1,861.44
     - 1,961.40
     - ``scan_out``, ``scan_in``, ``test_mode``, ``scan_en`` and ``rst_n``
   * - top, east
     - 346.50
     - 3,175.62
     - ``sym_data`` and ``sym_stb`` in channel order from the north, each level with the partition pin that it faces
   * - partition, west
     - 346.50
     - 511.56
     - every pin but the symbol outputs
   * - partition, east
     - 346.50
     - 511.56
     - ``sym_data`` and ``sym_stb``

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply grid
     - Closed in the LEF view
     - Left free over the block
   * - ``eqam_top``
     - Metal1 to TopMetal1
     - Metal1 rails and TopMetal1 straps in the strips, TopMetal2 straps across the whole outline
     - Metal1 to TopMetal2, over the whole outline
     - none
   * - ``eqam_part``
     - Metal1 to Metal5
     - Metal1 rails, TopMetal1 straps, and Metal5 straps over the SRAMs
     - Metal1 to TopMetal1, over the whole outline
     - TopMetal2, which the top uses for its supply straps

Chip wiring must therefore go round ``eqam_top``. Inside the top, the partition's view closes TopMetal1 as well, so the nets between the west and east strips run in the 30 um channels between the partitions.

No document or view sets a keep-out around ``eqam_top``. Both views reach up to 0.63 um beyond the south and north edges, where the TopMetal1 straps end, and the obstruction in the top's LEF runs from y = -0.63 um to 3,523.59 um. Inside the top, no rows lie within 10 um of a partition and placement blockages close the channels. Inside the partition, rows keep 10 um from every SRAM edge that faces logic and 30 um behind the context SRAM (:doc:`floorplan`, Partition).

Power
-----

Supply hookup
~~~~~~~~~~~~~

The chip supply reaches the block on the top's TopMetal2 straps. They run east to west over the full width of ``eqam_top``, VDD and VSS in turn, and they reach both the west and the east edge. The view leaves no other TopMetal2 over the block, so the chip connects to these straps. Where a strap crosses a partition it lands on the partition's vertical TopMetal1 pins through TopMetal1-TopMetal2 vias.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer and direction
     - Width
     - Pitch of each net
     - Centres
     - Run
   * - ``eqam_top``
     - TopMetal2, east to west, full width
     - 8 um
     - 60 um
     - VDD at y = 10 + 60k um, VSS at y = 40 + 60k um
     - sign-off
   * - ``eqam_part``
     - TopMetal1, south to north, full height
     - 2.2 um
     - 37.8 um
     - VDD at x = 13.6 + 37.8k um, VSS at x = 32.5 + 37.8k um
     - sign-off

Each partition copy is joined at 630 or 675 via points of each net, and ``u_part3`` has 675 VDD and 630 VSS points (run: supply).

TopMetal2 lines wider than 5 um that run side by side for more than 50 um must be at least 5 um apart (rule TM2.bR of the kit). ``make check-tm2`` checks this on the GDS of both levels. The top's straps leave 22.0 um between neighbours with no violation, and the partition has no TopMetal2 (run: supply). The outermost straps lie 6 um inside the south edge and 29 um inside the north edge, so a wide chip line outside the outline meets the rule against them. The checker takes any GDS, so the chip's own TopMetal2 can be checked the same way (``python3 scripts/check_tm2_spacing.py --top CELL chip.gds``).

Static drop
~~~~~~~~~~~

Static drop is at most 3% per rail over both levels, shared out as 2% in the partition and 1% at the top. The two levels were solved separately, so their drops add. The partition was solved with ideal supplies at the via points of ``u_part3``, the copy with the largest drop of the four. The top was solved with ideal supplies along the whole length of its TopMetal2 straps, and each partition drew the power of its own run through its abstract.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - ``eqam_part``
     - 0.356 mV (0.030%)
     - 0.384 mV (0.032%)
     - 2%
     - sign-off
   * - ``eqam_top``, estimate
     - 0.831 mV (0.069%)
     - 0.781 mV (0.065%)
     - 1%
     - sign-off
   * - both levels added, estimate
     - 1.187 mV (0.099%)
     - 1.165 mV (0.097%)
     - 3%
     - sign-off

Percentages are of 1.2 V at the typical corner. Neither figure holds the chip's own drop up to the straps, the drop along a strap that is fed only at its ends, or the resistance of the vias between the two grids. Dynamic drop and current density were not examined.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The workload run keeps all 12 channels running with mixed depths, QAM orders and rates for 508,249 core cycles (4.84 ms). Power is taken at the typical corner (1.20 V, 25 C) in the functional mode, with activity from a simulation without cell delays, so glitch power is left out. The top counts every partition copy with the power of the partition's own run.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Of which
     - Run
   * - ``eqam_part``
     - 11.34 mW
     - 3.06 mW clock network, 0.90 mW SRAMs, 6.5 uW leakage
     - sign-off
   * - ``eqam_top``, estimate
     - 77.22 mW
     - 31.87 mW in the top's own cells (18.23 mW of it in the clock network), 45.35 mW for the four partitions
     - sign-off

The top's clock network is large because release 1.0's constraints set no clock-path transition. Without that limit the tree builder gave ``core_clk`` 1,139 buffers for its 2,615 sinks, most with a fanout of two or three and 777 of them ``sg13g2_buf_16``, and ``hclk`` 230 for 594. The derivative's constraints hold clock paths to 0.25 ns, and with that one line added to release 1.0's constraints the same placement got 427 buffers, mostly ``sg13g2_buf_2`` with a fanout of eight (:doc:`../runs/2026-12-26-power-recovery`). Release 1.0 keeps its tree, because its layout must stay as released.

Power was not measured on the throughput run, in which every channel runs 256-QAM at 6.047 Msymbol/s.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Input capacitance, slow (estimate)
     - Drives
   * - ``core_clk``
     - 105 MHz (9.523 ns)
     - 25 MHz (40 ns)
     - 0.70 pF
     - the datapath, the SRAMs and the core half of every crossing
   * - ``hclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - 0.10 pF
     - the AHB-Lite slave, the registers and the fabric half of every crossing

The input capacitance is that of the top's Liberty view. The two clocks are asynchronous to each other. Every path between them ends in a two-flop synchronizer or carries data that a request and acknowledge handshake holds still for at least two cycles of the receiving clock (:doc:`spec`, section "Configuration, registers and crossings"). The constraints bound these paths to one core period in both directions and cut hold between the clocks. The top's sign-off found 89 crossing endpoints, each of a listed kind. The bench runs ``hclk`` at 20.001 ns so that its edges drift across the core cycle, and no other ratio of the two clocks was simulated.

Insertion delay from the top's clock pins was measured flat, with every partition's netlist in place, in the functional mode, on the hand-off's parasitics (``make clock-report``). Each cell gives the earliest and latest sink and, in parentheses, the mean, in ns. The other partition copies are within 42 ps of ``u_part0``.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow
     - Typical
     - Fast
     - Run
   * - ``core_clk``, top's 2,611 registers
     - 2.527 to 2.724 (2.618)
     - 1.524 to 1.700 (1.615)
     - 0.953 to 1.108 (1.038)
     - clock report
   * - ``core_clk``, 2,970 registers of ``u_part0``
     - 3.076 to 3.293 (3.203)
     - 1.859 to 1.993 (1.933)
     - 1.162 to 1.251 (1.212)
     - clock report
   * - ``core_clk``, all 14,491 registers
     - 2.527 to 3.335 (3.102)
     - 1.524 to 2.031 (1.880)
     - 0.953 to 1.288 (1.184)
     - clock report
   * - ``core_clk``, 32 SRAM clock pins
     - 2.345 to 2.475 (2.399)
     - 1.403 to 1.499 (1.441)
     - 0.865 to 0.940 (0.894)
     - clock report
   * - ``hclk``, 594 registers
     - 0.813 to 0.846 (0.828)
     - 0.509 to 0.539 (0.525)
     - 0.338 to 0.366 (0.354)
     - clock report

The partitions' registers hang about 0.59 ns behind the top's at the slow corner, because the top's tree builder falls short of the late insertion delay that the partition's view gives (:doc:`floorplan`, Clocks). That offset makes up most of the 0.81 ns spread from the ``core_clk`` pin, and flat timing covers the paths across it: the worst hold from the top into a partition is 0.131 ns at the fast corner.

The port budgets count from the mean clock arrival at the block's registers. A chip register that talks to the block gets the full budget when its own clock arrives at that mean, and gains or loses the difference otherwise.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Mean arrival at the level's registers, slow / typical / fast (ns)
     - Largest offset of a port register from the mean, slow / typical / fast (ns)
     - Run
   * - ``eqam_top``, ``core_clk``
     - 2.492 / 1.545 / 1.000
     - 0.122 / 0.093 / 0.082
     - sign-off
   * - ``eqam_top``, ``hclk``
     - 0.816 / 0.518 / 0.349
     - 0.016 / 0.015 / 0.015
     - sign-off
   * - ``eqam_part``, ``core_clk``
     - 2.023 / 1.238 / 0.796
     - 0.116 / 0.072 / 0.051
     - sign-off

The sign-off's own skew figure is 0.21 ns at the top, over its own registers, and 0.23 ns in the partition. Clock slew at the sinks is 55 ps at the top and 51 ps in the partition at the typical corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion and release
     - Minimum length alone
     - Effect alone
   * - ``rst_n``
     - Asserts asynchronously and has no budget at the pin. It is released through two ``core_clk`` flops at the top and two more in each partition.
     - 8 ``core_clk`` cycles and 3 ``hclk`` cycles
     - Every channel stops, ``st_ready`` and ``sym_stb`` fall at once, and the counters and BIST results clear. A BIST run stops with the SRAMs' idle cycle kept. Accesses to core registers end with ERROR, except a read already answered, which may end OKAY with the value sampled before the reset. When it ends, the registers cross again and every enabled channel raises its first ready within 3,600 core cycles and one of its symbol periods of the end of ``rst_n`` (3,500 in the twelve-channel build), whatever the fabric does.
   * - ``hresetn``
     - Synchronous to ``hclk`` and timed as an AHB input (10 ns). A copy released through two ``core_clk`` flops resets the core shadows and the core half of every crossing.
     - 3 ``hclk`` cycles and 8 ``core_clk`` cycles
     - The registers return to their reset values, so every channel is disabled. The core shadows and counters clear at once and the channels stop.
   * - both
     - as above
     - the longer of the two
     - as both

The minimum lengths are those of :doc:`interface` (Resets), and the bench's ``reset_core`` run makes its first core reset at the minimum length. In ``test_mode`` every reset synchronizer is bypassed and both resets act on the flops at once.

Port budgets
------------

The budget is the delay outside the block, as set in the constraints and in the limits that the sign-off checks. Every minimum delay is 0. The constraints take a ``sg13g2_buf_4`` as the driver of every input and 10 fF as the load on every output. The functional budgets hold in the shift mode too. Every input is captured in a register at the port and every output leaves from one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Share of the period
   * - ``st_valid``, ``st_chan``, ``st_sop``, ``st_data`` (in)
     - ``core_clk``
     - 3.8 ns
     - 40%
   * - ``st_ready`` (out)
     - ``core_clk``
     - 3.8 ns
     - 40%
   * - ``sym_data``, ``sym_stb`` (out)
     - ``core_clk``
     - 4.8 ns
     - 50%
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 10.0 ns
     - 50%
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` (out)
     - ``hclk``
     - 9.0 ns
     - 45%
   * - ``scan_in`` and ``scan_out``, bits 0 to 18
     - ``core_clk``
     - 10 ns in shift
     - 25%
   * - ``scan_in`` and ``scan_out``, bit 19
     - ``hclk``
     - 10 ns in shift
     - 25%
   * - ``rst_n``
     - none
     - asynchronous
     -

At sign-off the worst input path kept 2.118 ns beyond its budget (``st_chan``) and the worst output 3.305 ns (``sym_data``), both at the slow corner. Hold at the ports kept 0.086 ns at the inputs (``ahb_hwdata``) and 0.186 ns at the outputs, at the fast corner.

The partition's own pins give the top 60% of the core period (5.714 ns) and keep 40%, with a ``sg13g2_buf_4`` driver and 100 fF of load. Its ``rst_n`` is bounded at 3.809 ns.

Latency and bank map
--------------------

The block delays every byte by a constant C beyond the delay of an ideal encoder. C is defined in :doc:`spec` (Latency constant), together with its two exceptions. The bench measures C on every byte of every run and checks it against the ``LATENCY`` register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - C, and the reset value of ``LATENCY``
     - 160 core cycles (159 for the second beat of a pair)
     - sign-off, every bench run
   * - C in symbol periods, largest
     - 9.214 at 6.047 Msymbol/s, against a limit of 16
     - sign-off

The bank word of every interleaver branch at each depth is listed in :doc:`bank_map`.

Test
----

Scan
~~~~

In the shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz. Chains stay inside one clock domain, and the clock gates take ``scan_en`` on their test enable. Because ``test_mode`` takes the resets straight to the flops, the scan shift check holds ``rst_n`` and ``hresetn`` high. ``scan_out`` is 0 in functional use.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Chain
     - Clock
     - Flops
     - Run
   * - 4p to 4p+3
     - chains 0 to 3 of partition p
     - ``core_clk``
     - 743, 742, 743, 742
     - sign-off
   * - 16, 17, 18
     - the top's own
     - ``core_clk``
     - 870, 871, 870
     - sign-off
   * - 19
     - the top's own
     - ``hclk``
     - 594
     - sign-off

The chain lengths come from the scan shift check of the same ``make signoff``, which shifted all 20 chains (15,085 flops) through the placed netlists, where the chains are stitched, in simulation. The constraints time two modes, func and shift, so capture is not timed as a mode of its own, and no run record covers capture or test patterns.

BIST
~~~~

BIST is run through the registers of :doc:`interface` (Register map):

1. Disable every channel (``CH_CTRL.ENABLE`` = 0) and check that ``STATUS.CORE_UP`` is 1.
2. Write 1 to ``BIST_CTRL.START``. The write ends with ERROR if a channel is enabled, BIST is already busy or the core is in reset.
3. ``STATUS.BIST_BUSY`` is 1 while March C- runs over every SRAM of every partition. A write that enables a channel is rejected until it ends.
4. Read ``BIST_RESULT`` until ``DONE`` (bit 31) is 1. In the three-channel build bits 5p+2 to 5p flag banks 0 to 2 of partition p and bit 5p+3 its context SRAM. Bit 5p+4 reads 0.

A BIST run takes about 10,300 core cycles (0.1 ms), ten operations for each of 1,024 addresses and the drain of the fail flags. In the sign-off's bench the ``registers`` run finished two BIST runs in a row 10,298 cycles apart. The bench's second random-reset run held bit 63 of every bank at 1 and read ``BIST_RESULT`` = 0x80039CE7, which flags every bank and no context SRAM. The first held bit 31 of every context SRAM at 1, a bit that traffic never reads, and read 0x80042108, which flags every context SRAM and no bank. Each of the 16 flags has thus been seen set, at the bit that the register table gives it.

Runs cited
----------

.. list-table::
   :header-rows: 1

   * - Name in the tables
     - Run
   * - sign-off
     - The whole sign-off runs of ``eqam_part`` and ``eqam_top`` in ``make signoff`` on a clean checkout of the release commit, described in :doc:`Closure on fixed outlines and release 1.0 <../runs/2026-12-26-release>`, and the views and hand-off of that build.
   * - clock report
     - ``make clock-report`` and ``make flat-timing`` in the same ``make signoff``, on the hand-off's parasitics.
   * - supply
     - :doc:`Partition supply points and TopMetal2 spacing <../runs/2026-12-25-supply-and-tm2>`, on an earlier top with the same floorplan and supply grid. ``make signoff`` found the supply points of the release's top equal to it and ``make check-tm2`` passed on its GDS.

Sixteen-channel derivative
--------------------------

The derivative goes into the chip as ``eqam16_top``, with four copies of ``eqam16_part``. It is integrated the same way as release 1.0: the same clocks, resets, modes, port budgets, supply layers and hand-off files, and the block's own TopMetal2 straps as its supply pins. Its views are in ``build/handoff/eqam16_top`` and ``build/handoff/eqam16_part``, listed in ``build/handoff/MANIFEST_eqam16.sha256``, with the SDC read-back in ``build/handoff/readback_eqam16.txt``. Every figure below is from ``make signoff``, ``make handoff`` and ``make release SET=eqam16`` on a clean checkout of release 1.3's commit (see :doc:`the release record <../runs/2026-12-27-release-1.3>` and :doc:`the spare cell record <../runs/2026-12-27-spare-cells>`). Release 1.3 changes nothing at the block's pins or in its outline or supply against release 1.2. It adds spare cells to both levels (`Spare cells and metal-only fixes`_) and hands off one SDC for each mode and corner. Release 1.2 added clock gates on registers that hold (:doc:`spec`, Clock gating).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Signal pins
     - Supply pins
   * - ``eqam16_top``
     - 2,348.16 x 3,991.68
     - 9,373,103
     - 332 (188 west, 144 east)
     - 67 VDD and 66 VSS on TopMetal2
   * - ``eqam16_part``
     - 1,950.24 x 975.24
     - 1,901,952
     - 256 (220 west, 36 east)
     - 52 VDD and 51 VSS on TopMetal1

The partitions stand unrotated at x = 347.52 um, ``u_part0`` at y = 3,015.72 um down to ``u_part3`` at y = 0, with 30 um between them. On the top's west edge the AHB-Lite pins lie between y = 20.16 and 196.14 um, ``st_ready`` and the other stream pins between 1,959.72 and 2,075.64 um with ``core_clk`` at 1,995.84 um, and the scan, test and reset pins between 2,095.80 and 2,195.76 um. The 144 symbol pins lie on the east edge between y = 346.50 and 3,644.34 um, in channel order from the north, each level with the partition pin that it faces.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eqam16_part``
     - ``eqam16_top``
   * - static drop, worst rail
     - 0.027%, fed at the 884 VDD and 816 VSS points where the top's straps meet ``u_part3``
     - 0.052%, fed along its TopMetal2 straps
   * - power on the workload (typical corner)
     - 11.62 mW (11.74 mW in release 1.2, 13.88 mW in release 1.1)
     - 56.62 mW, each partition copy counted with its own run's power, 10.15 mW in the top's own cells (57.58 and 10.62 mW in release 1.2)
   * - ``core_clk`` insertion to the registers, slow corner
     - late clock tree path of the view 2.04 ns, SRAM clocks 0.853 ns ahead of the registers' mean
     - top's registers 2.10 to 3.07 ns (mean 2.42), partitions' registers means 2.49 to 2.59 ns, from the top's pin (``make clock-report SET=eqam16``)
   * - clock pins, worst transition at slow against 0.25 ns
     - 0.189 ns
     - 0.245 ns (``core_clk``), 0.195 ns (``hclk``)
   * - clock gates
     - 49 (read data, configuration and the units' channel state)
     - 105 (counters, shadows, load payload, AHB channel registers)
   * - scan chains
     - four of 944 flops
     - the partitions' 16 on bits 0 to 15, four of the top's own on ``core_clk`` (794 to 795 flops) on bits 16 to 19 and one on ``hclk`` (746) on bit 20

The top's registers are clocked on average about 0.1 ns ahead of the partitions' registers at slow, and spread over about 1 ns because the gated counters and shadows hang below their gates. Flat timing covers every path between the levels: its worst hold from the top into a partition is +0.155 ns and back +0.267 ns, both at the fast corner. With ``scan_en`` high every clock gate is open, so in a shift the gated registers shift like the others, and a chip test that raises ``scan_en`` outside a shift changes the counters and configuration registers (:doc:`interface`, ``scan_en``). ``BIST_RESULT`` flags banks 0 to 3 of partition p in bits 5p to 5p+3 and its context SRAM in bit 5p+4. The bench's two stuck-bit runs read 0x8007BDEF with a bit stuck in every bank and 0x80084210 with a bit stuck in every context SRAM, so each of the 20 flags has been seen set.

Spare cells and metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 each ``eqam16_part`` holds 16 groups of spare cells and ``eqam16_top`` 12 more in its strips, 160 and 120 spare cells in all, named ``spare_NN_ROLE`` (for example ``spare_07_xor`` or ``u_part2/spare_07_xor``). Each group has two inverters, two NAND2, a NOR2, an AND-OR (``sg13g2_a21o_2``), an XOR, a multiplexer, a ``sg13g2_buf_8`` and one scan flop with asynchronous reset, with three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of its own (:doc:`floorplan`, Spare cells of the derivative, gives the grid). Every spare input is tied, every spare output is unconnected, and the spare flop has its clock tied low and its reset tied high, so the spare cells only leak. No spare flop is on a scan chain.

A logic fix after tape-out is made on the released database of the level that needs it, and release 1.4's ECO 1 was made this way (`Release 1.4`_). The changed RTL and any testbench change are patches in ``eco/NAME/``, which make applies to a copy under the build folder, so that the released RTL, testbench and layout scripts stay as they are and make still rebuilds the released database byte for byte. We synthesize the patched RTL and prove the released final netlist against it. The proof must fail, and the equivalence checker's diagnosis gives the points that differ and the nets where one change mends them all. The fix is then written as a connection table (``eco/NAME/connections.tsv``), a row for each pin with its new net and the net it must leave. The ECO script reads the released database, checks every row's old net, takes each spare input off its tie and joins it to its new net, and reconnects the functional pins. The wires of every net whose pins changed are destroyed, and the router routes them again from an incremental global route. The level's final netlist must then be proved equal to the patched RTL, the GDS is streamed from the DEF in the database's own folder, and the level goes through the whole sign-off again under its own name, and the top with it when the fix is in the partition.

A fix that needs a spare flop takes its clock from an ungated ``core_clk`` leaf buffer with at most seven loads. The partition's tree is built in clusters of eight under a fanout limit of eight, so most leaves have no room, and a register behind one of the clock gates would not load in every cycle. A data or reset net that is at its fanout limit gets a spare ``sg13g2_buf_8`` in front of the new load.

No cell is added, removed, resized or moved, so the base layers (Activ, GatPoly, Cont, the implants and the wells) stay as released. In the partition a fix may change Metal1 to Metal5 and Via1 to Via4, its signal layers. At the top it may change Metal1 to TopMetal1 and Via1 to TopVia1, away from the supply straps. TopMetal2 never changes, nor TopMetal1 in the partition, which carries its supply pins. The sign-off run of the fix holds this with a ``[frozen]`` table against the released database:

.. code-block:: toml

   [frozen]
   start = "RELEASED/eqam16_part/6_final.def"
   keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   reason = "metal-only fix on spare cells"

At the top ``layers`` holds only TopVia2 and TopMetal2. The start is the released DEF, because the sign-off command's database reader is older than the router's database. A fix that uses a spare flop adds a sink to the clock tree, so that flop is named under ``except`` with the fix's reason.

Release 1.4
~~~~~~~~~~~

Release 1.4 is ``eqam16_top`` after ECO 1, signed off as ``eqam16_top_eco1``, with release 1.3's ``eqam16_part`` unchanged. The ECO adds the rate bound of ``CH_INCR``: a write above ``0x0FFF_FFFF`` ends with ERROR and changes nothing (:doc:`interface`, Configuration rules), so software that worked on release 1.3 at legal rates works unchanged. The ECO wired six spare cells of group 09 in the west strip (x = 60 um, y = 488 um), about 320 um below the AHB slave, and changed no cell's place or size and no base layer. Its hand-off set is in ``build/eqam16/eco1/handoff``, listed in ``MANIFEST_eqam16.sha256`` there, with the read-back of every mode and corner within 5 ps in ``readback_eqam16.txt``. It holds release 1.3's partition files again.

.. list-table::
   :header-rows: 1

   * - View of ``eqam16_top``
     - Against release 1.3
   * - LEF abstract, outline, pins and supply straps
     - unchanged
   * - SDC of each mode and corner
     - unchanged
   * - GDS, DEF, logical and supply netlists
     - 6 spare cells joined, 18 nets routed again, 16 of them with new pins
   * - SPEF of each corner
     - those 18 nets and their neighbours' coupling
   * - Liberty of each corner
     - the arcs of the AHB and ``hclk`` pins, by about a picosecond, because the ``hclk`` tree's wires see new neighbours

The figures of release 1.3 in this section hold for release 1.4 except where :doc:`release-1.4` gives its own.

Release 1.5
~~~~~~~~~~~

Release 1.5 mends five faults of the shared RTL in both builds and lays out all four levels again with the same floorplans, outlines, pins, supplies, clocks and constraints (:doc:`release-1.5`). The ports, registers and timing budgets are unchanged, so the chip's connections and constraints stay as they were. What changes for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
   * - LEF abstracts, outlines, pins and supply straps
     - unchanged in place and size
   * - GDS, DEF, netlists, SPEF and Liberty of every level
     - new, from the new layouts, in ``build/handoff/`` by ``make handoff``
   * - ``CH_INCR`` above ``0x0FFF_FFFF``
     - ERROR in both builds
   * - restart after a core reset
     - every enabled channel raises its first ready within 3,600 core cycles and one of its symbol periods of the end of ``rst_n`` (3,500 in the twelve-channel build), whatever the fabric does
   * - a core reset during BIST
     - allowed at any time, the SRAMs keep their idle cycle
   * - a core read answered just before a core reset
     - ERROR, or OKAY with the value sampled before the reset, by the third ``hclk`` edge after ``rst_n`` falls

ECO 1 of release 1.4 is in the RTL of release 1.5, and the spare cells stand where they stood, so a later metal-only fix follows the recipe above on release 1.5's databases.

Fill
~~~~

The block is handed off unfilled at both levels, as in every release. Fill and the kit's density rules stay with the chip, because the SRAMs cover about 60% of each partition and hold no Metal5 of their own, the partition has no TopMetal2, and a block-level density check could only pass with fill of its own over the SRAMs and next to the top's straps. The chip's fill may cover the SRAMs on Metal5 and TopMetal1. Next to a partition edge the top's own wires come within 0.14 um of the partition's outline on Metal2 and Metal4, 0.16 um on Metal1 and 1.4 um on TopMetal1, and on Metal3 and Metal5 they end on the partition's pins (``make fill-edge-gap SET=eqam16`` on release 1.3's top GDS). Fill on either side of the edge must therefore keep the kit's fill spacing from those wires: 0.42 um on Metal1 to Metal5 (M1Fil.c to M5Fil.c) and 3 um on TopMetal1 and TopMetal2 (TM1Fil.c, TM2Fil.c).
