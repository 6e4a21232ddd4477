Release 1.1
===========

Alturas-EQAM 1.1 is the sixteen-channel build of the ITU-T J.83 Annex B QAM encoder bank of the cable node chip. It encodes 16 channels of 64-QAM or 256-QAM in four copies of the hardened partition ``eqam16_part`` (four channels, four 1024x64 interleaver banks and an upright 512x32 context SRAM each) under the top ``eqam16_top``, on IHP SG13G2 at 105 MHz. The chip takes the block as ``eqam16_top``, with the views that ``make handoff`` builds and the notes in :doc:`integration`. Release 1.0's twelve-channel build comes from the same RTL and is carried unchanged: ``make signoff`` rebuilds it and finds its final DEF and GDS byte-identical to release 1.0's.

The release is commit b8c9afb. Every figure here comes from ``make signoff``, ``make handoff`` and ``make release SET=eqam16`` run on a clean checkout of that commit with an empty build folder, recorded in :doc:`../runs/2026-12-26-release-1.1`, unless it names another run or commit. ``runs/signoff.csv`` holds the main figures of each level. Work after that commit belongs to release 1.2, the power recovery of the derivative.

The derivative's RTL was frozen at commit 3c7d978, the last change to ``rtl/eqam16/``, and the rest of ``rtl/`` is release 1.0's frozen RTL. On it the partition synthesizes to 17,336 cells (309,926 um2 of standard cells, :doc:`../runs/2026-12-26-derivative-first-synthesis`) and the top to 15,689 cells on the partition's view (:doc:`../runs/2026-12-26-derivative-signoff`). Both outlines are fixed in the floorplan scripts at the figures that the specification derives at freeze, and each floorplan stops when a netlist no longer fits it (``make check-outline-selftest SET=eqam16``).

Sign-off
--------

``make signoff`` ended in SIGNOFF PASS for all four levels, release 1.0's ``eqam_part`` and ``eqam_top`` first and then ``eqam16_part`` and ``eqam16_top``, with every check passed or not applicable (frozen, rebuilt and faults have nothing listed, and a partition has no hardened block for levels). ``make check-release`` found the final DEF and GDS of both builds byte-identical to their releases' records, and every project check passed for both builds in the same run. ``make release SET=eqam16`` then ran ``signoff run --release`` on both derivative levels, which ended in SIGNOFF PASS. At the release nothing stood in ``signoff/pending`` or ``tb/pending``.

The release bars leave the kit's extra DRC rules out on designs of over 10,000 cells and count the main bench alone for mutants, and both levels met them. The partition-level bench adds nothing to the partition's count here, since the main bench's ``reset_core`` run now catches the reset-pin mutant that only it caught in release 1.0.

Targets and measured results
----------------------------

Timing is at 105 MHz. Setup is taken at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of uncertainty, and hold at the fast corner with 0.05 ns. The last column names the check that gave each figure. The two power goals were set after the release (commit 808c189) and are not met by it.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Measured
     - Source
   * - setup slack
     - at least 0
     - partition +1.291 ns (shift), top +2.377 ns (func)
     - sign-off of each level
   * - hold slack
     - at least 0
     - partition +0.063 ns, top +0.109 ns
     - sign-off of each level
   * - flat timing across the hierarchy, func and shift, three corners
     - at least 0
     - setup +2.125 ns (inside a partition), hold +0.092 ns (top register to output port), top to partition +0.347 ns and back +0.330 ns
     - ``make flat-timing SET=eqam16``
   * - top's registers against the partitions' port registers
     - balanced
     - within about 0.2 ns at every corner (at slow, mean 3.51 ns against 3.30 to 3.37 ns, and 2.52 ns inside the partition)
     - ``make clock-report SET=eqam16``
   * - fabric clock 50 MHz, scan shift 25 MHz
     - met in both modes
     - met, shift and func timed at every corner
     - sign-off of each level
   * - port budgets (stream 3.8 ns, symbols 4.8 ns, AHB 10 ns in and 9 ns out)
     - as in the constraints
     - sdc, constrained and exceptions pass at both levels
     - sign-off of each level
   * - clock transition at every pin of each clock tree, every corner and mode
     - at most 0.25 ns
     - partition 0.200 ns, top 0.232 ns (``core_clk``) and 0.124 ns (``hclk``), all at slow
     - ``make clock-slew SET=eqam16``
   * - outline, fixed at RTL freeze
     - partition 1,902,000 um2 at 2 to 1, top 9,374,000 um2 at 1.7 to 1
     - 1,950.24 x 975.24 um (1,901,952 um2, 2.00 to 1), 2,348.16 x 3,991.68 um (9,373,103 um2, 1.70 to 1)
     - sign-off goals, ``make check-floorplan-part check-floorplan-top SET=eqam16``
   * - starting utilization in the partition
     - 52%
     - 51.9% at floorplan, 54.3% placed
     - ``make check-floorplan-part SET=eqam16``
   * - plain channels between partitions
     - at most 30 um
     - 30.0 um
     - ``make check-floorplan-top SET=eqam16``
   * - static IR drop per rail
     - 2% partition, 1% top
     - 0.028% partition (fed at the 884 VDD and 816 VSS points where the top's straps meet ``u_part3``), 0.063% top
     - sign-off ir
   * - TopMetal2 lines wider than 5 um beside each other over 50 um
     - at least 5 um apart
     - no violation
     - ``make check-tm2 SET=eqam16``
   * - RS throughput
     - at most 4 cycles per RS symbol
     - 3.0001
     - throughput run
   * - latency constant C
     - at most 16 symbol periods
     - 160 core cycles on every byte, 9.21 symbol periods at 6.047 Msymbol/s, ``LATENCY`` reads 160
     - every run
   * - scan chains
     - about 1,000 flops at most
     - partition four of 942 to 943, top four of 794 to 795 on ``core_clk`` and one of 746 on ``hclk``
     - ``make check-floorplan-part check-floorplan-top SET=eqam16``, scan shift
   * - coverage, lines and branches, all runs together
     - 90%
     - partition 100% and 99.3%, top 100% and 99.6%
     - sign-off coverage
   * - mutants caught, all and control
     - 85% and 70%
     - partition 29 of 30 and 17 of 20, top 28 of 30 and 17 of 20, the same at the release
     - sign-off mutants
   * - BIST flags seen set by a stuck bit
     - all 20
     - all 20 (0x8007BDEF banks, 0x80084210 context SRAMs)
     - random-reset runs
   * - cells
     - about 79,000 (plan)
     - 4 x 16,248 + 14,667 = 79,659 logic cells, placed 4 x 21,473 + 19,607 = 105,499 (partition 397,248 um2, top 402,051 um2)
     - sign-off size and placement
   * - partition power, sustained workload, typical corner
     - at most 12.5 mW
     - 13.88 mW, not met
     - sign-off power
   * - block power, every partition copy counted
     - at most 70.0 mW
     - 77.66 mW, not met
     - sign-off power
   * - withdrawn 2048x64 SRAM in the build and the hand-off
     - none
     - none
     - ``make check-withdrawn``
   * - release 1.0 and 1.1 rebuilt from the release commit
     - final DEF and GDS equal to each release's
     - byte-identical (SHA-256)
     - ``make check-release``, ``make check-release SET=eqam16``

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

Closed
------

These items stand closed for both builds at this release, besides the changes above.

- The specification, interface and bank map of both builds, the reference model with its tests, the RTL of both builds from one source (a package for each build), and the self-checking testbench of twelve runs in each build, with a partition-level bench for the reset pin in test mode.
- Every level of both builds placed, routed and streamed to GDS, the partitions' views for the tops, and the whole sign-off of all four levels in one ``make signoff`` from a clean checkout. The partition testbench also runs on each partition's synthesized and final netlists (``make bench-part-netlists``).
- The derivative's floorplan as planned. The four banks stand in two rows facing the channel and the context SRAM stands upright between banks 2 and 3, facing east into its register slot. Its grid is joined to its Metal4 pins by stacked vias and checked on every SRAM supply shape. The top is 1.7 to 1, with its strips split as in release 1.0's placement.
- The hand-off set of all four levels (``make handoff``), described above.
- The project's own checks, all passing on both builds. They cover scan shift through every chain at each level, the four-state reset check, the floorplan and scan check of each level with the aspect ratios, the fixed outlines, the supply points against the routed top, the withdrawn-macro check of build and hand-off, TopMetal2 spacing, flat timing across the hierarchy in both modes at three corners, the clock report of insertion delay and skew, and for the derivative the slew at every clock-tree pin at every corner and mode. Each has been seen to fail on a bad input (``make flat-timing-selftest``, ``check-tm2-selftest``, ``check-outline-selftest``, ``check-supply-points-selftest``, ``check-release-selftest``, ``clock-slew-selftest SET=eqam16``, ``handoff-sdc-selftest``, ``handoff-checks-selftest``, and the scan and floorplan tests).

Open and known weak
-------------------

- Power on the sustained workload is over the goals that release 1.2 sets, 13.88 mW against 12.5 mW for the partition and 77.66 mW against 70.0 mW for the block. Both goals stand in ``signoff/pending`` with these figures until the clock gates of release 1.2 are built.
- Mutant survivors are top 5, 6, 91, 110 and 113 and partition 25, 93, 101 and 105. Top 6 sets only after 32,768 errors on one channel (about 118 million core cycles), and top 113 shortens the BIST drain in a way that the top hides from the SRAMs, so nothing at the ports changes. The testbench notes (Top-level testbench) give the reason for each survivor.
- The top's tree builder reads the partition's insertion delay with 0.9 ns added. That offset was taken from four trial layouts, and the builder's answer to it is not monotonic, so the clock report must be read again after any change to the top's netlist or placement.
- The partition's worst hold, +0.063 ns at fast, is under the 0.1 ns that the kit's SRAMs are usually given.
- Flat timing on the hand-off's parasitics reads 0.04 ns less setup from the stream inputs to the top's registers (+2.336 ns) and 0.017 ns less hold from the top's registers to the symbol outputs (+0.092 ns at fast) than the top's sign-off, which uses its own extraction.
- Flat timing is the project's own check. Sign-off times the top on the partition's Liberty view.
- Sign-off's electrical check holds clock pins to the Liberty limits, not to the constraints' 0.25 ns clock-path limit. It passed the derivative's first routed partition, whose clock pins reached 0.310 ns at the slow corner (:doc:`../runs/2026-12-26-derivative-route`). The project's own clock slew check (``make clock-slew SET=eqam16``) is what holds the limit.
- The flow's own slack estimates and repairs see a tenth of the kit's via resistance, which the platform's RC settings leave in the layout database, so they are optimistic by a few tens of picoseconds. Views, hand-off, flat timing and sign-off use the kit's values.
- The kit's own antenna deck, run by hand on the derivative top's final GDS with the partitions' layouts merged in, found nothing (1,490 s). It is not part of ``make signoff``. Where a diode at a partition input did not help, the derivative's top puts a buffer beside the pin instead.
- The partition's drop was solved at the supply points of each of the four copies, and ``u_part3`` is the worst by about 1 uV (:doc:`../runs/2026-12-26-derivative-signoff`). The two levels' static drops were solved separately and add to about 0.09%. Dynamic drop and current density were not examined.
- The sign-off's DRC checked no density rules, and no metal or active fill was drawn. Fill is left to the chip.
- Capture is not timed as a mode of its own, and no test patterns were generated.
- Power was taken on the sustained workload only, and the top counts each partition copy with the partition's own run.
