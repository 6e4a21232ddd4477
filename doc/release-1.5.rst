Release 1.5
===========

Alturas-EQAM 1.5 is both builds of the encoder bank laid out again from RTL in which five faults of the shared RTL are mended: the sixteen-channel derivative (``eqam16_part`` under ``eqam16_top``) and the twelve-channel build (``eqam_part`` under ``eqam_top``). The floorplans, outlines, pins, supplies, clocks, constraints and sign-off limits are those of releases 1.3 and 1.0. The rate bound that ECO 1 added to release 1.4's top is now in the RTL of both builds.

The release is commit b2979c0. The figures come from the whole sign-off runs with ``--record`` of all four levels and the project's checks on the working build of that content, from an empty build folder (:doc:`../runs/2026-12-28-release-1.5`), unless they name another run. The faults, their tests and the runs before and after the mends are in :doc:`../runs/2026-12-27-faults`.

The faults
----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
   * - A position-0 request after a slot that the top answered (a null packet, or the wait after a count) got its ready one or two cycles late when a partition-mate's beat took the forward register, so C was 158 or 157.
     - The top's answer to position 46 is granted in the cycle the next request arrives. A fill beat that cannot use the forward register waits in a bit of its own ahead of the checked beats, which queue in arrival order (``CHANNELS`` - 1 entries a partition). A beat reaches its partition at most 2 cycles later in the twelve-channel build and 3 in the derivative, inside the lead's margin, now 31 cycles.
   * - After a core reset, fabric accesses back to back won the crossing every time, so the register push waited and the channels stayed stopped.
     - Every configuration write and core read carries one waiting channel's push. Every channel's registers reach the core within 12 ``hclk`` cycles a channel after ``CORE_UP`` rises, and every enabled channel raises its first ready within 3,600 core cycles and one of its symbol periods of the end of ``rst_n`` (3,500 in the twelve-channel build). Wait states are unchanged (12 for a read and 8 for a write at most during the restart).
   * - A core reset during BIST dropped ``A_BIST_EN`` together with the memory enables, with an SRAM operation in the cycle before.
     - ``A_BIST_EN`` has no reset and falls one edge after the enables.
   * - A core read answered just before a core reset could end OKAY with 0.
     - The read data has no reset, so an OKAY read returns the value sampled before the reset. Such a read ends by the third ``hclk`` edge after ``rst_n`` falls, which the interface now states (it said two, in every release).
   * - The twelve-channel build accepted a ``CH_INCR`` above the rate bound, as the derivative did before release 1.4.
     - Both AHB slaves reject an increment above ``0x0FFF_FFFF``.

The tests are five tests of the patched testbench (``tests/bench/eqam_tb.patch``), each the second test of an existing run so that each build keeps the twelve runs that the sign-off command allows. ``make bench-reproduce`` sees all five fail on the RTL of commit 6e35988 in both builds.

Sign-off
--------

All four levels ended in SIGNOFF PASS in whole runs with ``--record``, the partitions first::

    SIGNOFF PASS eqam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eqam_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS eqam16_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eqam16_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks of both builds passed on the same build: the floorplan, spare cell and outline checks with their self-tests, scan shift of every chain, the four-state check, the TopMetal2 spacing, the partitions' netlist benches, the supply-point self-test, clock slew of both derivative levels, flat timing of both tops in both modes at three corners, and the clock report.

``make handoff`` wrote both sets' views into ``build/handoff/`` and read back every SDC of each level, mode and corner against sign-off, all 24 pairs 0.0000 ns apart. The LEF outlines and pins are those of releases 1.0 and 1.3.

The release bars (``signoff run --release``, the commands of ``make release`` for each set) then ran on the same build, each level after its partition, and ended in SIGNOFF PASS at all four levels, with the goals and the record check passed::

    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults


Targets and measured results
----------------------------

Timing is at 105 MHz. Setup is taken at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of uncertainty, and hold at the fast corner with 0.05 ns. Power is taken at the typical corner on the bench's workload run. The columns give release 1.4 (the derivative after ECO 1, with release 1.3's partition) and release 1.0 (the twelve-channel build) against release 1.5.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - 1.4, derivative
     - 1.5, derivative
     - 1.0, twelve channels
     - 1.5, twelve channels
     - Source
   * - setup slack, partition and top
     - at least 0
     - +0.545 ns, +2.029 ns
     - +1.045 ns, +1.624 ns
     - +1.005 ns, +2.118 ns
     - +1.043 ns, +2.355 ns
     - sign-off of each level
   * - hold slack, partition and top
     - at least 0
     - +0.065 ns, +0.097 ns
     - +0.082 ns, +0.075 ns
     - +0.091 ns, +0.086 ns
     - +0.084 ns, +0.091 ns
     - sign-off of each level
   * - flat timing, setup and hold, func and shift at three corners
     - at least 0
     - +1.638 ns, +0.073 ns
     - +1.563 ns, +0.067 ns
     - +1.916 ns, +0.086 ns
     - +1.695 ns, +0.089 ns
     - ``make flat-timing``
   * - clock-path transition, partition and top
     - at most 0.25 ns (derivative)
     - 0.189 ns, 0.245 ns
     - 0.219 ns, 0.229 ns
     - no limit
     - no limit
     - ``make clock-slew``
   * - port skew, ``core_clk`` and ``hclk`` at the top
     - at most 0.5 and 0.6 ns
     - 0.315 ns, 0.280 ns
     - 0.283 ns, 0.309 ns
     - not recorded
     - 0.256 ns, 0.012 ns
     - sign-off clocks
   * - partition power
     - at most 12.5 mW (derivative)
     - 11.62 mW
     - 11.82 mW
     - 11.34 mW
     - 11.26 mW
     - sign-off power
   * - block power, every partition copy counted
     - at most 70.0 mW (derivative)
     - 56.62 mW
     - 59.94 mW
     - 77.22 mW
     - 68.46 mW
     - sign-off power
   * - static IR drop per rail, partition and top
     - at most 2% and 1%
     - 0.027%, 0.052%
     - 0.025%, 0.067%
     - 0.032%, 0.069%
     - 0.032%, 0.053%
     - sign-off ir
   * - outline, partition and top
     - at most the figure at RTL freeze
     - 1,901,952 and 9,373,103 um2
     - the same
     - 1,469,960 and 7,445,565 um2
     - the same
     - sign-off goals
   * - RS throughput
     - at most 4 cycles per RS symbol
     - 3.0002
     - 3.0002
     - 3.0004
     - 3.0001
     - throughput run
   * - latency constant C
     - at most 16 symbol periods
     - 10.00 at the rate bound (160 core cycles)
     - 10.00 at the rate bound (160 core cycles)
     - 9.21 at 6.047 Msymbol/s
     - 10.00 at the rate bound (160 core cycles)
     - every run
   * - coverage of lines and branches at the top
     - at least 90%
     - 100%, 99.6%
     - 100%, 99.6%
     - 100%, 99.6%
     - 100%, 99.6%
     - sign-off coverage
   * - mutants caught by the main bench, all and control, partition and top
     - 85% and 70%
     - 28/30 and 16/20, 27/30 and 16/20
     - 28/30 and 16/20, 26/30 and 15/20
     - 28/30 and 17/20, 30/30 and 18/20
     - 29/30 and 17/20, 30/30 and 18/20
     - sign-off mutants
   * - logic cells of the block, every partition copy counted
     - about 79,000 (plan)
     - 77,812
     - 79,535
     - not recorded
     - 63,905
     - sign-off size


The derivative top's own cells grow with the forward queues (436 flops) and the push slot (42 flops): 14,885 cells after synthesis against 12,665 in release 1.3. The twelve-channel top has 14,117 against 12,611. The partitions change by the BIST slave's one flop and the resynthesis of the same RTL.

Open and known weak
-------------------

- Two mutants of the derivative top's new forward queue survive the main bench: a channel bit of partition 1's first queue entry stuck at 0 (survivor 6) and the queue's placement of a waiting beat (survivor 99). ``ready_after_null`` makes the queue work in partition 0 only, and the other partitions' queues were exercised by a directed bench that is not committed. The top's main-bench counts, 26 of 30 and 15 of 20, sit at the bars of 85% and 70%. A better test, with the conflict in every partition, is still to be written.
- ``ready_after_null`` checks the exact ready and C of channel 0's paired position 0 only, and a partition-mate's own null or fill answer winning the turn is made only in the directed bench.
- The derivative's twelve runs took 74 s on a loaded machine and 91 s in the partition's sign-off, against the 40 s that the sign-off command advises for all runs, so its gate-level and mutant checks take about twice as long as in release 1.4.
- An answered core read ends OKAY by the third ``hclk`` edge after ``rst_n`` falls, in every release. The interface now says so. The locked testbench's own check allows the second edge only, and its run does not reach the third.
- The derivative top's hold of +0.075 ns and flat hold of +0.067 ns, both at the fast corner, lie under the usual 0.1 ns, as the partition's +0.082 ns does.
- The block's power rose by 3.3 mW to 59.94 mW, mostly in the top's ungated forward queues and the new layouts' clock trees, inside the goal of 70.0 mW.
- The figures come from the working build, which started from an empty build folder in this session and was built from committed content. ``make signoff`` was not run again on a clean checkout of the release commit.
- Release 1.0 is no longer rebuilt on main, since the shared RTL changed. It and releases 1.1 to 1.4 are rebuilt from their own commits.
- As in release 1.4: buffer insertion on a clock trunk not implemented, fill and density with the chip and unchecked, the kit's antenna deck outside ``make signoff``, the levels' drops solved separately, no dynamic drop, the written SDC read back in the project's timer only, and the timeline accumulators, turn pipeline and stream data still clocked in every cycle.

