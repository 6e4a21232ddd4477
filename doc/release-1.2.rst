Release 1.2
===========

Alturas-EQAM 1.2 is the sixteen-channel build of release 1.1 with its power recovered. It encodes 16 channels of 64-QAM or 256-QAM in four copies of ``eqam16_part`` under ``eqam16_top``, on IHP SG13G2 at 105 MHz, and nothing seen at a port differs from release 1.1 in any cycle. The registers that hold their value in almost every cycle now sit behind clock gates, which brings the partition from 13.88 to 11.74 mW and the block from 77.66 to 57.58 mW on the sustained workload, against goals of 12.5 and 70.0 mW. Release 1.0's twelve-channel build is carried unchanged.

The release is commit 1214253. Every figure here comes from ``make signoff``, ``make handoff`` and ``make release SET=eqam16`` run on a clean checkout of that commit with an empty build folder, recorded in :doc:`../runs/2026-12-26-release-1.2`, unless it names another run. The changes, each one's effect and the power before and after by group and unit are in :doc:`../runs/2026-12-26-power-recovery`. ``runs/signoff.csv`` holds the main figures of each level.

The derivative's RTL freeze was lifted for this work, with the power report as the reason, and the new freeze is commit f898d9b, the last change to ``rtl/eqam16/``. On it the partition synthesizes to 17,326 cells with 49 clock gates and the top to 12,621 cells with 105.

Targets and measured results
----------------------------

Timing is at 105 MHz. Setup is taken at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of uncertainty, and hold at the fast corner with 0.05 ns. Power is taken at the typical corner on the bench's workload run, with activity from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - 1.1
     - 1.2
     - Source
   * - partition power
     - at most 12.5 mW
     - 13.88 mW
     - 11.74 mW
     - sign-off power
   * - block power, every partition copy counted
     - at most 70.0 mW
     - 77.66 mW
     - 57.58 mW (top's own cells 10.62 mW)
     - sign-off power
   * - setup slack
     - at least 0
     - partition +1.291 ns, top +2.377 ns
     - partition +0.957 ns, top +2.296 ns
     - sign-off of each level
   * - hold slack
     - at least 0
     - partition +0.063 ns, top +0.109 ns
     - partition +0.080 ns, top +0.094 ns
     - sign-off of each level
   * - flat timing across the hierarchy, func and shift, three corners
     - at least 0
     - setup +2.125 ns, hold +0.092 ns
     - setup +1.930 ns and hold +0.090 ns (both inside a partition), top to partition hold +0.117 ns and back +0.358 ns
     - ``make flat-timing SET=eqam16``
   * - top's registers against the partitions' registers, slow corner
     - balanced
     - mean 3.51 ns against 3.30 to 3.37 ns
     - mean 2.93 ns (2.51 to 3.58) against 3.17 to 3.24 ns
     - ``make clock-report SET=eqam16``
   * - clock transition at every clock-tree pin, every corner and mode
     - at most 0.25 ns
     - partition 0.200 ns, top 0.232 ns
     - partition 0.210 ns, top 0.232 ns (``core_clk``) and 0.226 ns (``hclk``), at slow
     - ``make clock-slew SET=eqam16``
   * - outline, fixed at RTL freeze
     - partition 1,902,000 um2, top 9,374,000 um2
     - 1,901,952 and 9,373,103 um2
     - the same outlines
     - sign-off goals, floorplan checks
   * - starting utilization in the partition
     - 52%
     - 51.9% at floorplan
     - 51.9% at floorplan, 54.3% placed
     - ``make check-floorplan-part SET=eqam16``
   * - static IR drop per rail
     - 2% partition, 1% top
     - 0.028%, 0.063%
     - 0.024%, 0.038%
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
     - partition 29 of 30 and 17 of 20, top 28 of 30 and 17 of 20
     - partition 28 of 30 and 16 of 20, top 28 of 30 and 17 of 20 (27 and 15 with the main bench alone, which the release counts)
     - sign-off mutants
   * - scan chains
     - about 1,000 flops at most
     - partition four of 942 to 943, top four of 794 to 795 and one of 746
     - partition four of 944, top four of 794 to 795 and one of 746
     - ``make check-floorplan-part check-floorplan-top SET=eqam16``, scan shift
   * - cells
     - about 79,000 (plan)
     - 79,659 logic cells, 105,499 placed
     - 4 x 16,226 + 12,105 = 77,009 logic cells, 4 x 21,385 + 17,365 = 102,905 placed
     - sign-off size and placement
   * - TopMetal2 lines wider than 5 um beside each other over 50 um
     - at least 5 um apart
     - no violation
     - no violation (22.0 um)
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

What changed since 1.1
----------------------

- Clock gates on the registers that hold: the partition's bank and context read data (clocked in the cycle after a read) and its configuration registers (clocked while the channel is disabled), the top's 72 event and performance counters, the west-strip shadows and the mid-column load payload, and the AHB channel registers. Each gate is a ``clock_gate`` with ``scan_en`` on its test enable, and the registers behind it have no other enable (:doc:`spec`, Clock gating). The changed units are the derivative's own copies under ``rtl/eqam16/``, and a new unit ``event_counter`` holds one gated counter.
- Two extra benches in ``tests/gating/`` raise ``scan_en`` and see the gated registers load, so a mutant of a gate's test enable is caught where a port can show it.
- The derivative's layout stages set the kit's via resistance after the platform's RC settings, so the flow's estimates and repairs see what sign-off extracts. Both levels repair clock slew again on the global routes and the ECO's extraction, with inverters sized as well as buffers.
- The top's tree builder reads the partition's view with 0.6 ns more (0.9 ns in 1.1), found again from trial layouts.
- CI compares release 1.0's synthesized netlists with ``runs/release-1.0-netlists.sha256``.
- ``make check-release SET=eqam16`` compares with ``runs/release-1.2.sha256``. Release 1.1 is rebuilt from its own commit, b8c9afb, where ``make check-release SET=eqam16`` compares with ``runs/release-1.1.sha256``.

What the chip receives
----------------------

``make handoff`` writes the same set as in release 1.1 for each level of both builds under ``build/handoff/`` (GDS with the SRAMs merged, LEF, Liberty at three corners, logical and supply netlists, SPEF at three corners, plain SDC of both modes and a manifest), and reads the written SDC back against the project's constraints. :doc:`integration` gives the derivative's power, clock insertion and gated registers for this release.

Open and known weak
-------------------

- The timeline accumulators, the turn pipeline, the partitions' input registers and the stream data down the column are still clocked in every cycle, and are most of what is left (:doc:`../runs/2026-12-26-power-recovery`, Not done or not checked).
- The gating benches are extra benches, which the release bars do not count. With the main bench alone the top catches 27 of 30 and 15 of 20 mutants, within the bars of 85% and 70%. The survivors and their reasons are in ``tb/README.rst``.
- The top's tree builder does not answer the view offset monotonically, and at 0.5 ns one trunk pin came out 1 ps over the clock-path limit. The offset must be found again after any change to either level's tree.
- The partition's SRAM clocks join the tree 0.813 ns ahead of the registers (1.395 ns in 1.1), as the tree offered it. Its hold is +0.080 ns at fast, under the usual 0.1 ns for SRAM inputs.
- Power is measured on the workload run alone, without glitch power, and not on the throughput run or an idle bank.
- As in release 1.1: density is unchecked, the kit's antenna deck is not part of ``make signoff``, the two levels' drops are solved separately, dynamic drop is not examined, and sign-off's electrical check does not apply the constraints' clock-path transition, which ``make clock-slew`` holds.
