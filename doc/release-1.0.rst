Release 1.0
===========

Alturas-EQAM 1.0 is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip. It encodes 12 channels of 64-QAM or 256-QAM in four copies of the hardened partition ``eqam_part`` (three channels, three 1024x64 interleaver banks and a 512x32 context SRAM each) under the top ``eqam_top``, on IHP SG13G2 at 105 MHz. The chip takes the block as ``eqam_top``, with the views that ``make handoff`` builds and the notes in :doc:`integration`.

The release is commit 64d3340. Every figure here comes from ``make signoff``, ``make handoff`` and ``make release`` run on a clean checkout of that commit with an empty build folder, recorded in :doc:`../runs/2026-12-26-release`, unless it names another run or commit. Release 1.0's RTL, constraints and layout scripts have not changed since. ``make signoff`` rebuilds its layout and compares the final DEF and GDS with the release's by SHA-256 (``make check-release``), and they were byte-identical in the clean run of release 1.1 (:doc:`../runs/2026-12-26-release-1.1`). No fault in the shared RTL was found while the derivative was built, so release 1.0 has no candidate ECO.

The RTL was frozen at commit 3540dd5. On it the partition synthesizes to 13,515 cells (242,637 um2 of standard cells) and the top to 12,611 cells (245,072 um2).

Sign-off
--------

``make signoff`` ended in SIGNOFF PASS for ``eqam_part`` and then for ``eqam_top``, with every check passed or not applicable (frozen, rebuilt and faults have nothing listed, and the partition has no hardened block for levels). Every project check passed in the same run. ``signoff run --release`` then ended in SIGNOFF PASS on each level. The release bars drop the partition-level bench from the mutant count, which leaves partition mutant 12 alive there, and leave the kit's extra DRC rules out on designs of over 10,000 cells. Both bars were met.

Targets and measured results
----------------------------

Timing is at 105 MHz. Setup is taken at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of uncertainty, and hold at the fast corner with 0.05 ns. The last column names the check that gave each figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Measured
     - Source
   * - setup slack
     - at least 0
     - partition +1.005 ns (shift), top +2.118 ns (func)
     - sign-off of each level
   * - hold slack
     - at least 0
     - partition +0.091 ns, top +0.086 ns (an AHB input)
     - sign-off of each level
   * - flat timing across the hierarchy, func and shift, three corners
     - at least 0
     - setup +1.916 ns, hold +0.086 ns (AHB input), hold from the top into a partition +0.131 ns
     - ``make flat-timing``
   * - fabric clock 50 MHz, scan shift 25 MHz
     - met in both modes
     - met, shift and func timed at every corner
     - sign-off of each level
   * - port budgets (stream 3.8 ns, symbols 4.8 ns, AHB 10 ns in and 9 ns out)
     - as in the constraints
     - sdc, constrained and exceptions pass at both levels
     - sign-off of each level
   * - outline, fixed
     - partition 1,470,000 um2, top 7,446,000 um2
     - 1,713.12 x 858.06 um (1,469,960 um2), 2,113.44 x 3,522.96 um (7,445,565 um2)
     - sign-off goals
   * - starting utilization in the partition
     - 52%
     - 52.0% at floorplan, 54.4% placed
     - ``make check-floorplan-part``
   * - plain channels between partitions
     - at most 30 um
     - 30.0 um
     - ``make check-floorplan-top``
   * - static IR drop per rail
     - 2% partition, 1% top
     - 0.032% partition (fed at the 675 VDD and 630 VSS points where the top's straps meet it), 0.069% top (fed over its TopMetal2 straps)
     - sign-off ir
   * - TopMetal2 lines wider than 5 um beside each other over 50 um
     - at least 5 um apart
     - no violation
     - ``make check-tm2``
   * - RS throughput
     - at most 4 cycles per RS symbol
     - 3.0004
     - throughput run
   * - latency constant C
     - at most 16 symbol periods
     - 160 core cycles, 9.21 symbol periods at 6.047 Msymbol/s
     - every run
   * - coverage, lines and branches, all runs together
     - 90%
     - partition 100% and 99.3%, top 100% and 99.6%
     - sign-off coverage
   * - mutants caught, all and control
     - 85% and 70%
     - partition 29 of 30 and 17 of 20 (28 of 30 at the release), top 30 of 30 and 18 of 20
     - sign-off mutants
   * - placed cells
     - about 79,000 (plan)
     - partition 16,785 (315,245 um2), top 16,609 (363,900 um2), 4 x 16,785 + 16,609 = 83,749 in all
     - sign-off placement
   * - power on the sustained workload
     - none set
     - partition 11.3 mW, top 77.2 mW
     - sign-off power
   * - withdrawn 2048x64 SRAM in the build and the hand-off
     - none
     - none
     - ``make check-withdrawn``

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

- Mutant survivors are top 90 and 109 and partition 16, 91, 108 and 110. Partition 12 survived at the release, where only the main bench counts. Since release 1.1 (commit b8c9afb) the main bench's ``reset_core`` run catches it too. Both levels meet the mutant bars, at the release as well. The testbench notes (Top-level testbench) give the reason for each survivor.
- The top's registers are clocked about 0.59 ns ahead of the partitions' at the slow corner, because the tree builder falls short of the partition view's late insertion delay (:doc:`integration`, Clocks). Flat timing covers every path across that offset.
- No maximum transition is set on clock paths, so the clock-pin slew check does not apply. Clock slew is 51 ps in the partition and 55 ps at the top at the typical corner.
- SRAM-input hold at the fast corner is 0.091 ns, a little under the 0.1 ns usually given to the kit's SRAMs. The top's worst hold, 0.086 ns, is at an AHB input with a zero minimum input delay.
- The flow's own slack estimates and repairs see a tenth of the kit's via resistance, which the platform's RC settings leave in the layout database, so they are optimistic by a few tens of picoseconds. Views, hand-off, flat timing and sign-off use the kit's values.
- Flat timing is the project's own check. Sign-off times the top on the partition's Liberty view.
- The router's antenna check and sign-off's count the gate area that the partition's view gives at Metal5 differently, and the router's check missed a fault on a partition input. The top's ECO therefore puts a diode at every partition input with enough top-level wire (183). The kit's own antenna deck, run by hand on the final top GDS, found nothing, but it is not part of ``make signoff``.
- The two levels' static drops were solved separately and add (about 0.10%). Dynamic drop and current density were not examined.
- The sign-off's DRC checked no density rules, and no metal or active fill was drawn. Fill is left to the chip.
- Capture is not timed as a mode of its own, and no test patterns were generated.
- Power was taken on the sustained workload only, and the top counts each partition copy with the partition's own run.
