Testbench: the forward queue in every partition and a slow channel's restart
============================================================================

Release 1.5's main bench left two mutants of the derivative top's new forward queue alive, and its restart check held every channel to a fixed 3,600 core cycles (3,500 in the twelve-channel build) although a slow channel needs one more symbol period. Both are bench changes in ``tests/bench/eqam_tb.patch`` (commits 95e3e9d, b8d9267 and 757d96c); the RTL and the layouts are those of release 1.5.

The queue's survivors
---------------------

Read in the sign-off's instrumented netlist, the two survivors were not what their one-line descriptions suggest:

- 6 (``gen_partition[1].queue_chan_q[0]`` stuck at 0) sits on the last of the derivative's three queue entries of partition 1, so only a full queue with a beat of an odd-numbered channel in its last entry shows it.
- 99 (the placement condition at line 250 stuck at 1 in partition 0) ends the placement after entry 0, so a beat pushed while entry 0 is taken is lost.

Both need two or three channels of one partition turning urgent in consecutive cycles, which the old ``ready_after_null`` never made: it ran the conflict in partition 0 only, with one urgent channel. It now runs it in every partition. The first channel runs at 256-QAM, depth code 0 and ``CH_INCR`` 0x0FF3_FFFF, and the top answers the slot before each of its paired position-0 slots. The second channel runs at the same rate from 13,320 core cycles later and turns urgent one cycle after the first before two of those slots, and in the derivative the third channel follows one cycle later once. The last channel's beats are held by the mux and presented against the urgent answers, so that one beat takes the forward register and the next waits in the queue with the urgent channels' position-0 beats queued behind it. The run counts each step at the top's ports and fails unless every partition shows it, and in the derivative unless the queue held three entries. The test also reads ``CH_NULL`` of each first channel at an odd count, and the throughput run now checks each partition's cycles per RS symbol (3.0 within 0.001) besides the block's figure.

With the sign-off's instrumented netlist of release 1.5's derivative top and the new bench, all twelve runs passed with no mutant on, and:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run that fails
     - First failing line
   * - 6
     - ``late`` then ``ready_after_null``
     - ``ready_after_null ch5 ep0: label 3525 is 0x24, expected 0x1a (cycle 107618)``
   * - 99
     - ``late`` then ``ready_after_null``
     - ``ready_after_null ch0 ep0: label 4350 is 0x52, expected 0xd1 (cycle 107036)``
   * - 107 (NULL counter of channel 4)
     - ``late`` then ``ready_after_null``
     - ``register 0x240 reads 0x00000021, expected 0x00000001``
   * - 22 (symbol counter of partition 1)
     - ``throughput``
     - ``partition 1: 1.5001 cycles per RS symbol``

The twelve-channel build's instrumented netlist passed all twelve runs with no mutant on.

Restart of a slow channel
-------------------------

In ``restart_under_traffic`` the channel before the last now runs at 256-QAM, depth code 0 and ``CH_INCR`` 0x00A0_0000 (410 core cycles a symbol) through both core resets, and every channel is held to ``RESTART_CYCLES`` plus its own symbol period rounded up, the interface's bound (Resets). With the check of ``RESTART_CYCLES`` alone, in a build of the bench that was not committed, the derivative run failed after both resets::

    restart_under_traffic ch14: first ready 3739 cycles after rst_n rose, with 400 counter reads back to back, limit 4010 (3600 and a symbol period)

(the message prints the new limit, since only the comparison was changed for that build). With the committed check the slow channel raises its first ready 3,739 cycles after ``rst_n`` against 4,010 in the derivative, and 3,670 against 3,910 in the twelve-channel build. The check of ``RESTART_CYCLES`` alone was not tried in the twelve-channel build.

Runs
----

``make bench`` passed all twelve runs in both builds, in 79 s for the derivative (85 s before) and 42 s for the twelve-channel build (36 s before), on a machine shared with a sign-off run. ``ready_after_null`` now takes about 87,000 core cycles instead of 204,000, and passed with seeds 1 to 5 in both builds. ``make bench-reproduce`` still sees all five fault tests fail on the RTL of commit 6e35988 in both builds.

Sign-off
--------

``make release`` ran for both builds side by side on commit 757d96c, on the working build whose final DEF and GDS equal release 1.5's (``make check-release``), with ``-j 7`` for the derivative and ``-j 6`` for the twelve-channel build. Every level ended at the release bars::

    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check found the bench's figures unchanged (C 9.214 symbol periods, RS throughput 3.0002 and 3.0001 cycles a symbol). The function-input records of both builds were written again from these runs, so CI leaves the bench, coverage and mutants groups out again: it passed on a clean clone of commit df6b045 with an empty ``HOME`` in 188 s (33 steps passed, 6 skipped on the records).

.. list-table::
   :header-rows: 1

   * - Mutants caught, all and control
     - Release 1.5
     - With the new bench
   * - ``eqam16_top``
     - 26 of 30, 15 of 20
     - 28 of 30, 17 of 20
   * - ``eqam16_part``
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - ``eqam_top``
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - ``eqam_part``
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

In the derivative top, 6, 99 and 107 fell to ``late`` then ``ready_after_null`` and 22 to ``throughput``. The survivors are 5 and 11 of the whole draw and 91, 110 and 113 of the control draw. Line and branch coverage stayed at 100% and 99.6% at the derivative top. The twelve runs of the derivative top took 57 s in the simulator by the sign-off command's count (71 s in release 1.5's run).

Not checked or weak
-------------------

- The second channel lands one cycle after the first only when both enables reach the core at the same phase of its clock, which the spacing of 13,320 core cycles (6,342 ``hclk`` cycles to within 0.02 ns) gives at the default clock periods. The run checks the distance of the two timelines and fails if the queue was not filled, so another clock ratio makes it fail rather than pass weakly.
- In the twelve-channel build, per-channel arrays of SystemVerilog queues in the bench gave counts that grew from one partition to the next in the simulator. The bench keeps flat queues instead, and the cause was not traced.
- In the two cycles in which the mux holds beats, the held channel still goes ahead of other channels' deadlines, as before.
- At the release bars the sign-off command does not count the clock-gate bench, so the counts above are the main bench's alone. In a plain run that bench also catches 22, 107 and 113 (:doc:`2026-12-28-clean-signoff-1.5`).
- Survivors 5 (frame-end compare of partition 1's first channel, which needs several FEC frames), 11 (a clock gate held open on a context read register, which changes only power), 91 (channel 3's requests ignoring its enable in the one cycle a disable meets an owed answer), 110 (a replace signal that the forward path always overrides) and 113 (a RESYNC counter wrong only from the 33rd resync) have no new test.
