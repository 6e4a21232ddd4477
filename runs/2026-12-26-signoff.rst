Whole sign-off of both levels after the bench changes
=====================================================

Both levels were signed off whole with ``--record`` on commit 6c3f6c9, the partition first and then the top, on the layout that ``make all`` rebuilt from the committed files (the RTL and the flow scripts have not changed since the first route, so the GDS is that of the runs in :doc:`2026-12-25-first-route`). The partition run took 12 minutes and the top run 22 minutes, each with 12 cores. Both ended in SIGNOFF PASS, and their main figures are in ``runs/signoff.csv``, which the sign-off command wrote.

Gate-level runs from a random start
-----------------------------------

Before these runs, the top's gate-level check failed in every run from one of its three random starts. The partition's pointer-range assertion fired at the first clock edge, on a turn that held random state. The cause was in the bench, not the design. The partitions take their reset from a register of the top's reset synchronizer, which can start low from a random state. It then never falls, and the simulator, which runs asynchronous resets on edges, leaves the partition's own synchronizer in its random state until the first clock edge. The bench now holds ``test_mode`` high until both resets have fallen, so the reset pin reaches every synchronizer and each sees its edge before the first clock. With that change all 24 gate-level items pass at both levels. We traced the failing start with a copy of the encoder that printed its reset and turn state, built on the sign-off command's own flattened netlist.

Mutants
-------

The bench now checks that every channel started after one core reset puts its label 0 on the same phase of the encoder turn. It also drives ``test_mode`` for two core resets in the ``reset_core`` run, takes one channel dry long enough that its NULL count passes 8, and runs the workload 1.5 times as long, so that the third frame's 64-QAM trailer falls inside the run. Six survivors of the earlier runs are now caught (top 12, 18, 93 and 99, partition 103, and top 19 through the earlier workload change). The bench's README has a row for each mutant that is still alive, with the reason that no port shows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eqam_part``
     - ``eqam_top``
   * - verdict
     - SIGNOFF PASS, 29 checks, 5 not applicable
     - SIGNOFF PASS, 30 checks, 4 not applicable
   * - setup, func slow / typ / fast (ns)
     - 1.903 / 2.572 / 2.938
     - 2.058 / 3.385 / 4.078
   * - setup, shift slow (ns)
     - 1.005
     - 4.671
   * - hold, fast (ns)
     - 0.091
     - 0.094
   * - router violations, DRC, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - cells (synthesized, placed without fill), cell area
     - 13,515, 16,785, 315,245 um2
     - 12,611, 16,737, 361,799 um2
   * - clock latency, skew, port skew, clock slew
     - 2.02 ns, 0.23 ns, 0.12 ns, 51 ps
     - 2.29 ns, 0.31 ns, 0.19 ns, 50 ps
   * - power on the workload, static drop
     - 11.3 mW, 0.032% (fed at the top's supply points)
     - 76.9 mW, 0.077% (fed over the TopMetal2 straps)
   * - lines, branches covered
     - 100%, 99.3%
     - 100%, 99.6%
   * - mutants caught, all / control
     - 28 of 30, 17 of 20
     - 30 of 30, 18 of 20 (28 of 30 before the SRAM model)
   * - gate-level items
     - 24 of 24
     - 24 of 24

BIST against a failing SRAM
---------------------------

Two BIST mutants of the top were still alive after that (15, which clears partition 1's fail flags, and 20, which holds the broadcast valid low), because with working SRAM models a BIST that does nothing also reports no fail. The bank SRAM now has a simulation model of our own in ``tb/models/``, which behaves as the kit's and can hold one data bit of every word at 1. The bank word leaves bit 63 unused, so the second random-reset run holds that bit at 1, runs its traffic as before and ends with a BIST that must report every bank of every partition and no context SRAM (``BIST_RESULT`` 0x80039ce7). Both mutants are now caught, and the top's draw is caught 30 of 30 (control 18 of 20). Both levels were then signed off whole again with ``--record`` on commit 93ee24b, with the same verdicts and figures as below apart from the mutants.

From the top's report::

    PASS  gatesim      24 of 24 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS eqam_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks were run on the same build afterwards with ``make``: withdrawn macro, floorplan of both levels, TopMetal2 spacing, flat timing, clock report, four-state reset and scan shift of both levels. All passed.

Not judged here: the partition's power in the top's run is that of its own run, the top is timed through the partition's Liberty views (the flat run in :doc:`2026-12-25-flat-timing` covers the paths across the boundary), and the sign-off's drc leaves antennas to its own antenna check.

The kit's own antenna deck was then run by hand on both GDS (the kit's KLayout runner with antenna rules only, split into 4 parts). It passed on both, in 317 s for the partition and 797 s for the top::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

That run is not part of ``make signoff``, and no bad input has been put through it.
