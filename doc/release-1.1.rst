Release 1.1
===========

Alturas-EQAM 1.1 is the sixteen-channel build of the ITU-T J.83 Annex B QAM encoder bank of the cable node chip. It encodes 16 channels of 64-QAM or 256-QAM in four copies of the hardened partition ``eqam16_part`` (four channels, four 1024x64 interleaver banks and an upright 512x32 context SRAM each) under the top ``eqam16_top``, on IHP SG13G2 at 105 MHz. The chip takes the block as ``eqam16_top``, with the views that ``make handoff`` builds and the notes in :doc:`integration`. Release 1.0's twelve-channel build comes from the same RTL and is carried unchanged: ``make signoff`` rebuilds it and finds its final DEF and GDS byte-identical to release 1.0's.

The release is commit b8c9afb. Every figure here comes from ``make signoff``, ``make handoff`` and ``make release SET=eqam16`` run on a clean checkout of that commit with an empty build folder, recorded in :doc:`../runs/2026-12-26-release-1.1`. Later commits change documents only.

Sign-off
--------

``make signoff`` ended in SIGNOFF PASS for all four levels, release 1.0's ``eqam_part`` and ``eqam_top`` first and then ``eqam16_part`` and ``eqam16_top``, with every check passed or not applicable (frozen, rebuilt and faults have nothing listed, and a partition has no hardened block for levels). ``make check-release`` found the final DEF and GDS of both builds byte-identical to their releases' records, and every project check passed for both builds in the same run. ``make release SET=eqam16`` then ran ``signoff run --release`` on both derivative levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eqam16_part``
     - ``eqam16_top``
   * - ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - outline (fixed), against the goal
     - 1,950.24 x 975.24 um, 1,901,952 of at most 1,902,000 um2
     - 2,348.16 x 3,991.68 um, 9,373,103 of at most 9,374,000 um2
   * - setup at slow, worst mode
     - +1.291 ns (shift)
     - +2.377 ns (func)
   * - hold at fast
     - +0.063 ns
     - +0.109 ns
   * - flat timing of the top with its partitions, setup / hold
     - n/a
     - +2.125 / +0.092 ns
   * - ``core_clk`` insertion to the registers at slow, mean
     - 2.52 ns inside the partition
     - top's 3.51 ns, partitions' 3.30 to 3.37 ns
   * - clock-path transition at slow, against 0.25 ns
     - 0.200 ns
     - 0.232 ns
   * - static drop, worst rail
     - 0.028%
     - 0.063%
   * - power on the sustained workload
     - 13.9 mW
     - 77.7 mW
   * - placed cells, cell area
     - 21,473, 397,248 um2
     - 19,607, 402,051 um2
   * - coverage, lines / branches
     - 100% / 99.3%
     - 100% / 99.6%
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20, also at the release
     - 28 of 30 / 17 of 20, also at the release
   * - latency constant C, throughput
     - 160 core cycles, 9.21 symbol periods at 6.047 Msymbol/s, 3.0001 cycles per RS symbol
     - the same

The release bars leave the kit's extra DRC rules out on designs of over 10,000 cells and count the main bench alone for mutants, and both levels met them. The partition-level bench adds nothing to the partition's count here, since the main bench's ``reset_core`` run now catches the reset-pin mutant that only it caught in release 1.0.

What the chip receives
----------------------

``make handoff`` writes one folder for each level of both builds under ``build/handoff/``, the derivative's beside release 1.0's: the GDS with the SRAMs' layouts merged (the partition's GDS inside each copy in the top's), the LEF abstract with pins, obstructions and the grid's supply pins, Liberty at the slow, typical and fast corners, the netlist once logical and once with supplies and fill cells, SPEF at the three extraction corners, plain SDC of the func and shift modes, and a manifest of sizes and SHA-256 sums for each build. The written SDC of each mode is read back into a fresh timer session on the final netlist and SPEF at the slow and fast corners and compared with the project's own constraints. The views are build products and are not committed. ``runs/release-1.1.sha256`` holds the SHA-256 of the derivative's final DEF and GDS of both levels, and ``make check-release SET=eqam16`` compares a rebuild with them.

Changes since 1.0
-----------------

- The derivative itself: the package with four channels and a fifth top scan chain, ``eqam16_part`` around the shared partition, ``eqam16_top``, its constraints with a 0.25 ns limit on clock-path transition, floorplans with the context SRAM upright and its own macro grid, the clock slew repair and check, and a bench that runs every test on either build. Release 1.0's RTL, constraints and layout are unchanged.
- The derivative's top tree builder reads the partition's insertion delay with 0.9 ns more, so the top's registers are clocked within about 0.2 ns of the partitions' port registers instead of 1 ns ahead (:doc:`../runs/2026-12-26-top-clock-balance`). Release 1.0's top keeps its offset of about 0.59 ns, now stated in its documents.
- A 512x32 context SRAM model with a stuck-bit option: the stuck-bit runs of both builds now set every ``BIST_RESULT`` flag, 16 in release 1.0 and 20 in the derivative, at the bits that the interface gives. Both SRAM models check the idle cycle around ``A_BIST_EN``.
- The ``reset_core`` run checks the turn phase after each release of ``rst_n`` and makes core resets in test mode with the clock stopped, which catches top mutants 0 and 20 and release 1.0's partition mutant 12 in the main bench.
- ``make check-release`` compares each build with its own release (1.0 and 1.1), and ``make signoff`` runs both with their self-tests.

Open and known weak
-------------------

- Mutant survivors: top 5, 6, 91, 110 and 113, partition 25, 93, 101 and 105. Top 6 sets only after 32,768 errors on one channel (about 118 million core cycles), and top 113 shortens the BIST drain in a way that the top hides from the SRAMs, so nothing at the ports changes. The bench's README gives the reason for each.
- The top's tree builder reads the partition's insertion delay with 0.9 ns added. That offset was taken from four trial layouts, and the builder's answer to it is not monotonic, so the clock report must be read again after any change to the top's netlist or placement.
- The partition's worst hold, +0.063 ns at fast, is under the 0.1 ns that the kit's SRAMs are usually given.
- Flat timing on the hand-off's parasitics reads 0.04 ns less setup from the stream inputs to the top's registers (+2.336 ns) and 0.017 ns less hold from the top's registers to the symbol outputs (+0.092 ns at fast) than the top's sign-off, which uses its own extraction.
- Sign-off's electrical check holds clock pins to the Liberty limits, not to the constraints' 0.25 ns clock-path limit. The project's own clock slew check (``make clock-slew SET=eqam16``) is what holds it.
- The flow's own slack estimates and repairs see a tenth of the kit's via resistance, which the platform's RC settings leave in the layout database. Views, hand-off, flat timing and sign-off use the kit's values.
- The kit's own antenna deck, run by hand on the derivative top's final GDS with the partitions' layouts merged in, found nothing (1,490 s). It is not part of ``make signoff``.
- The two levels' static drops were solved separately (the partition at the points where the top's straps meet ``u_part3``, the worst copy) and add to about 0.09%. Dynamic drop and current density were not examined.
- The sign-off's DRC checked no density rules, and no metal or active fill was drawn. Fill is left to the chip.
- Capture is not timed as a mode of its own, and no test patterns were generated.
- Power was taken on the sustained workload only, and the top counts each partition copy with the partition's own run.
