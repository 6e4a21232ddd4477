Release 1.0
===========

Alturas-EQAM 1.0 is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip. It encodes 12 channels of 64-QAM or 256-QAM in four copies of the hardened partition ``eqam_part`` (three channels, three 1024x64 interleaver banks and a 512x32 context SRAM each) under the top ``eqam_top``, on IHP SG13G2 at 105 MHz. The chip takes the block as ``eqam_top``, with the views that ``make handoff`` builds and the notes in :doc:`integration`.

The release is commit 64d3340. Every figure here comes from ``make signoff``, ``make handoff`` and ``make release`` run on a clean checkout of that commit with an empty build folder, recorded in :doc:`../runs/2026-12-26-release`. Later commits change documents only.

Sign-off
--------

``make signoff`` ended in SIGNOFF PASS for ``eqam_part`` and then for ``eqam_top``, with every check passed or not applicable (frozen, rebuilt and faults have nothing listed, and the partition has no hardened block for levels). Every project check passed in the same run. ``signoff run --release`` then ran on each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eqam_part``
     - ``eqam_top``
   * - ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - outline (fixed)
     - 1,713.12 x 858.06 um
     - 2,113.44 x 3,522.96 um
   * - setup at slow, worst mode
     - +1.005 ns (shift)
     - +2.118 ns (func)
   * - hold at fast
     - +0.091 ns
     - +0.086 ns
   * - flat timing of the top with its partitions, setup / hold
     - n/a
     - +1.916 / +0.086 ns
   * - static drop, worst rail
     - 0.032%
     - 0.069%
   * - power on the sustained workload
     - 11.3 mW
     - 77.2 mW
   * - placed cells, cell area
     - 16,785, 315,245 um2
     - 16,609, 363,900 um2
   * - coverage, lines / branches
     - 100% / 99.3%
     - 100% / 99.6%
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20 (28 of 30 at the release)
     - 30 of 30 / 18 of 20
   * - latency constant C
     - 160 core cycles, 9.21 symbol periods at 6.047 Msymbol/s
     - the same

The release bars drop the partition-level bench from the mutant count, which leaves partition mutant 12 alive there, and leave the kit's extra DRC rules out on designs of over 10,000 cells. Both bars were met.

What the chip receives
----------------------

``make handoff`` writes one folder for each level under ``build/handoff/``: the GDS with the SRAMs' layouts merged (the partition's GDS inside each copy in the top's), the LEF abstract with pins, obstructions and the grid's supply pins, Liberty at the slow, typical and fast corners, the netlist once logical and once with supplies and fill cells, SPEF at the three extraction corners, plain SDC of the func and shift modes, and a manifest of sizes and SHA-256 sums. The written SDC of each mode, read back into a fresh timer session on the final netlist and SPEF at the slow and fast corners, gave the worst slacks of the project's own constraints within 0.04 ns. The views are build products and are not committed.

Changes since the first sign-off
--------------------------------

- Both outlines are fixed figures, and the floorplan stops on a netlist that no longer fits at 52%.
- The timing views and the hand-off's parasitics use the kit's via resistance, and the top was placed and routed again on the new views.
- The top's ECO puts an antenna diode at every partition input with a long top-level wire (183).
- The top's GDS no longer carries the SRAMs' sub-cells twice.
- A partition-level bench checks the reset pin in test mode.
- ``make signoff`` stops on a stale supply-point fragment of the partition.

Open and known weak
-------------------

- Mutant survivors: top 90 and 109, partition 16, 91, 108 and 110, and partition 12 at a release. The bench's README gives the reason for each.
- No maximum transition is set on clock paths, so the clock-pin slew check does not apply. Clock slew is 51 ps in the partition and 55 ps at the top.
- SRAM-input hold at the fast corner is 0.091 ns, a little under the 0.1 ns usually given to the kit's SRAMs. The top's worst hold, 0.086 ns, is at an AHB input with a zero minimum input delay.
- The flow's own slack estimates and repairs see a tenth of the kit's via resistance, which the platform's RC settings leave in the layout database. Views, hand-off, flat timing and sign-off use the kit's values.
- The router's antenna check and sign-off's count the gate area that the partition's view gives at Metal5 differently, and the router's missed a fault on a partition input. The diodes cover that by a rule, and the kit's own antenna deck, run by hand on the final top GDS, found nothing, but it is not part of ``make signoff``.
- The two levels' static drops were solved separately and add (about 0.10%). Dynamic drop and current density were not examined.
- The sign-off's DRC checked no density rules, and no metal or active fill was drawn. Fill is left to the chip.
- Capture is not timed as a mode of its own, and no test patterns were generated.
- Power was taken on the sustained workload only, and the top counts each partition copy with the partition's own run.
