Release 1.3
===========

Alturas-EQAM 1.3 is the sixteen-channel build of release 1.2, made ready for tape-out. It encodes 16 channels of 64-QAM or 256-QAM in four copies of ``eqam16_part`` under ``eqam16_top``, on IHP SG13G2 at 105 MHz, with the same RTL, pins, outlines, supplies and clocks as release 1.2. Both levels now carry spare cells for a logic fix in the metal layers alone, and the hand-off gives the chip one SDC for each mode and corner, which reproduces the timing of sign-off within 5 ps at every corner. Release 1.0's twelve-channel build is carried unchanged.

The release is commit a9e25c9. Every figure here comes from ``make signoff``, ``make handoff`` and ``make release SET=eqam16`` run on a clean checkout of that commit with an empty build folder, recorded in :doc:`../runs/2026-12-27-release-1.3`, unless it names another run. The spare cells and the top's new clock balance are in :doc:`../runs/2026-12-27-spare-cells`, the hand-off constraints in :doc:`../runs/2026-12-27-handoff-corners`, and the landing checks' time in :doc:`../runs/2026-12-27-ci-time`. ``runs/signoff.csv`` holds the main figures of each level.

The derivative's RTL is release 1.2's freeze, f898d9b. The top's synthesis reads the partition's slow view, so the partition's new layout gave the top a netlist of 12,665 cells with 12,148 logic cells (12,621 and 12,105 in release 1.2).

Targets and measured results
----------------------------

Timing is at 105 MHz. Setup is taken at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of uncertainty, and hold at the fast corner with 0.05 ns. Power is taken at the typical corner on the bench's workload run, with activity from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - 1.2
     - 1.3
     - Source
   * - partition power
     - at most 12.5 mW
     - 11.74 mW
     - 11.62 mW
     - sign-off power
   * - block power, every partition copy counted
     - at most 70.0 mW
     - 57.58 mW
     - 56.62 mW (top's own cells 10.15 mW)
     - sign-off power
   * - setup slack
     - at least 0
     - partition +0.957 ns, top +2.296 ns
     - partition +0.545 ns, top +2.029 ns
     - sign-off of each level
   * - hold slack
     - at least 0
     - partition +0.080 ns, top +0.094 ns
     - partition +0.065 ns, top +0.097 ns
     - sign-off of each level
   * - flat timing across the hierarchy, func and shift, three corners
     - at least 0
     - setup +1.930 ns, hold +0.090 ns
     - setup +1.638 ns and hold +0.073 ns (both inside a partition), top to partition hold +0.155 ns and back +0.267 ns
     - ``make flat-timing SET=eqam16``
   * - top's registers against the partitions' registers, slow corner
     - balanced
     - mean 2.93 ns against 3.17 to 3.24 ns
     - mean 2.42 ns (2.10 to 3.07) against 2.49 to 2.59 ns
     - ``make clock-report SET=eqam16``
   * - registers on port paths against the mean clock arrival
     - within 0.5 ns
     - partition 0.101 ns, top 0.403 ns
     - partition 0.193 ns, top 0.315 ns
     - sign-off clocks
   * - clock transition at every clock-tree pin, every corner and mode
     - at most 0.25 ns
     - partition 0.210 ns, top 0.232 ns
     - partition 0.189 ns, top 0.245 ns (``core_clk``) and 0.195 ns (``hclk``), at slow
     - ``make clock-slew SET=eqam16``
   * - outline, fixed at RTL freeze
     - partition 1,902,000 um2, top 9,374,000 um2
     - 1,901,952 and 9,373,103 um2
     - the same outlines
     - sign-off goals, floorplan checks
   * - starting utilization in the partition
     - 52%
     - 51.9% at floorplan, 54.3% placed
     - 52.4% at floorplan, 54.8% placed, with the spare cells
     - ``make check-floorplan-part SET=eqam16``
   * - static IR drop per rail
     - 2% partition, 1% top
     - 0.024%, 0.038%
     - 0.027%, 0.052%
     - sign-off ir
   * - RS throughput
     - at most 4 cycles per RS symbol
     - 3.0001
     - 3.0001
     - throughput run
   * - latency constant C
     - at most 16 symbol periods
     - 160 core cycles, 9.21 symbol periods
     - 160 core cycles, 9.21 symbol periods
     - every run
   * - coverage, lines and branches
     - 90%
     - partition 100% and 99.3%, top 100% and 99.6%
     - the same
     - sign-off coverage
   * - mutants caught, all and control
     - 85% and 70%
     - partition 28 of 30 and 16 of 20, top 27 of 30 and 15 of 20 (main bench)
     - partition 28 of 30 and 16 of 20, top 27 of 30 and 15 of 20 (main bench), the same survivors as in 1.2
     - ``make release SET=eqam16``
   * - scan chains
     - about 1,000 flops at most, no spare flop on a chain
     - partition four of 944, top four of 794 to 795 and one of 746
     - the same, every spare flop off the chains
     - ``make check-floorplan-part check-floorplan-top SET=eqam16``, scan shift
   * - spare cells
     - about 1% of the logic cells, in groups of about ten
     - none
     - partition 160 in 16 groups, top 120 in 12 groups, each group with four ties
     - floorplan checks
   * - logic cells, synthesized, without and with spare cells
     - about 79,000 (plan)
     - 4 x 16,226 + 12,105 = 77,009
     - 4 x 16,226 + 12,148 = 77,052 without, 4 x 16,386 + 12,268 = 77,812 with the spare cells
     - sign-off size, floorplan checks
   * - placed cells
     -
     - 4 x 21,385 + 17,365 = 102,905
     - 4 x 22,236 + 17,005 = 105,949, with the 1,064 spare cells and ties
     - sign-off placement
   * - hand-off SDC read-back, every level, mode and corner of both builds
     - within 5 ps
     - slow and fast only, within 0.19 ns (top hold at fast 0.0665 against 0.0994 ns)
     - 24 pairs, every figure 0.0000 ns apart
     - ``make handoff``
   * - TopMetal2 lines wider than 5 um beside each other over 50 um
     - at least 5 um apart
     - no violation
     - no violation
     - ``make check-tm2 SET=eqam16``
   * - release 1.0 rebuilt
     - final DEF and GDS and synthesized netlists equal to release 1.0's
     - byte-identical
     - byte-identical
     - ``make check-release``, ``make check-release-netlists``
   * - release bars of the sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - ``make release SET=eqam16``

What changed since 1.2
----------------------

- Spare cells: 16 groups in each partition and 12 at the top, each of two inverters, two NAND2, a NOR2, an AND-OR, an XOR, a multiplexer, a ``sg13g2_buf_8`` and a scan flop with asynchronous reset, with three low and one high tie of its own. They are placed and fixed before the standard cells, on a grid over the channel and the encoder's gap and slot in the partition and in both strips at the top (:doc:`floorplan`, Spare cells of the derivative). The floorplan and scan checks hold them, with self-tests that see each rule fail.
- The top's tree builder reads the partition's view with 0.7 ns more (0.6 ns in 1.2), found again from trial layouts and the sign-off's port skew.
- The hand-off writes ``LEVEL_MODE_CORNER.sdc``, one file for each mode and corner, each from a session at its corner, and reads each back at its corner against the project's constraints within 5 ps. This changes release 1.0's hand-off SDC files too, and nothing else of release 1.0.
- ``make fill-edge-gap`` measures how close the top's wires come to a partition's outline, the figure that the chip's fill needs.
- CI runs the derivative top's mutants first with most of the cores, and release 1.0's long function groups only when its netlists or function inputs differ from their records (:doc:`../runs/2026-12-27-ci-time`).
- ``make check-release SET=eqam16`` compares with ``runs/release-1.3.sha256``. Release 1.2 is rebuilt from its own commit, 1214253, where ``make check-release SET=eqam16`` compares with ``runs/release-1.2.sha256``.

What the chip receives
----------------------

``make handoff`` writes for each level of both builds under ``build/handoff/``: GDS with the SRAMs merged, LEF, Liberty at three corners, logical and supply netlists, SPEF at three corners, plain SDC for each mode at each corner, and a manifest. The chip times each corner with that corner's SDC (for example ``eqam16_top_func_fast_1p32V_m40C.sdc`` for functional hold at fast). :doc:`integration` lists the files, says how a metal-only fix is made on the spare cells and which layers it may change, and gives the fill that the chip must add, since the block is handed off unfilled.

Design review
-------------

The plan of this release was reviewed once, and its findings T1 to T5 are in :doc:`design_review`. T1 to T3 (fill and density) are answered by leaving fill to the chip, with the integration notes saying what fill is allowed and what spacing it keeps at a partition edge, and no fill was run. T4 is answered by the per-corner SDC and its 5 ps read-back, seen to fail on a written SDC of the wrong corner. T5 needed no fix, since the read-back found no fault in either build's constraints.

Open and known weak
-------------------

- No metal-only fix has been made on the spare cells, so the recipe in the integration notes has not been run.
- The spare cells are not counted in the outline's starting utilization. They add 3,396 um2 to each partition, more than the 794 um2 that the outline leaves for netlist growth.
- The partition's worst setup is now the shift mode's path from ``rst_n`` through the reset bypass to the output stage's reset pins, +0.545 ns against its 3.81 ns maximum delay, and its hold at fast is +0.065 ns, under the usual 0.1 ns for SRAM inputs.
- The top's tree builder does not answer the view offset monotonically. A trial that moved the east spare groups above the symbol registers balanced the top best (port skew 0.269 ns) but left two trunk buffers' inputs at 0.289 ns, which no driver size mends, and buffer insertion on a trunk is not implemented. The top's worst clock pin is 0.245 ns against the 0.25 ns limit.
- Fill and density stay with the chip and are unchecked. The kit's antenna deck is not part of ``make signoff``, the two levels' drops are solved separately, dynamic drop is not examined, and sign-off's electrical check does not apply the constraints' clock-path transition, which ``make clock-slew`` holds.
- The written SDC files were read back in the project's timer only, not in the chip's.
- As in release 1.2, the timeline accumulators, the turn pipeline and the stream data are clocked in every cycle, and the gating benches are extra benches, which the release bars do not count.
