Release 1.5
===========

These runs laid out and signed off all four levels of both builds again after the five RTL mends of :doc:`2026-12-27-faults`, and declared release 1.5.

The working build
-----------------

The build folder started empty in this session. ``make layout-part views-part`` and ``make layout-top`` ran for both builds first on the RTL with the BIST and rate-bound mends alone, to see the flow close before the other mends were in. The twelve-channel partition's ECO stage then stopped on its own port check::

    Error: eco.tcl, 41 ports: 1 ports meet logic with no buffer between, such as {bist_addr[4]}

Hold repair had put a delay cell between the port ``bist_addr[4]`` and its buffer. The repair procedure now holds the nets from the ports to their buffers as do-not-touch for its repairs and lets them go afterwards, so that antenna repair can still put diodes on them. With the other mends in, ``make all`` ran for both builds from the committed files (layout of commit 093c894), with both final netlists proved equal to the RTL. Each level's layout took under two minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Router's ECO stage, setup and hold (func)
     - Synthesized cells
   * - ``eqam_part``
     - +1.685 ns, +0.088 ns
     - 13,487
   * - ``eqam_top``
     - +2.270 ns, +0.089 ns (trial top, before the stream and crossing mends)
     - 14,117
   * - ``eqam16_part``
     - +1.414 ns, +0.084 ns
     - 17,405
   * - ``eqam16_top``
     - +2.084 ns, +0.079 ns (trial top)
     - 14,885

Whole sign-off with the record
------------------------------

The first whole runs of the partitions failed in the design and function groups: the partitions' design files still named the locked testbench, whose registers run writes ``CH_INCR`` above the bound, and the next attempt found 17 runs where the sign-off command allows twelve, and a ``bind`` into the SRAM models, which it counts as reaching inside the design. The partitions then named the patched copy, the five tests became second tests of existing runs, and the SRAM models' own check took the place of the bound monitor (:doc:`2026-12-27-faults`). The runs below started on commit ea4b394, with ``-j 7`` for each level and the two builds side by side, the partitions first::

    SIGNOFF PASS eqam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eqam16_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eqam_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS eqam16_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Their last checks ended 1,910 s, 2,258 s, 2,039 s and 2,768 s after each run began. Their figures are the rows of ``runs/signoff.csv``, and ``make release-record`` wrote ``runs/release-1.5-eqam.sha256`` and ``runs/release-1.5-eqam16.sha256`` with the netlists' records. The function-input records were written from these passing runs, whose inputs had not changed since they started (97 and 101 entries).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eqam_part``
     - ``eqam_top``
     - ``eqam16_part``
     - ``eqam16_top``
   * - setup slack
     - +1.043 ns
     - +2.355 ns
     - +1.045 ns
     - +1.624 ns
   * - hold slack
     - +0.084 ns
     - +0.091 ns
     - +0.082 ns
     - +0.075 ns
   * - power on the workload
     - 11.26 mW
     - 68.46 mW
     - 11.82 mW
     - 59.94 mW
   * - cell area
     - 317,535 um2
     - 369,689 um2
     - 402,135 um2
     - 434,707 um2
   * - mutants by the main bench, all and control
     - 29/30, 17/20
     - 30/30, 18/20
     - 28/30, 16/20
     - 26/30, 15/20

The derivative top's main-bench survivors are 5, 6, 11, 91, 99 and 110. Survivors 6 (``queue_chan_q[0]`` of partition 1 stuck at 0) and 99 (the queue's placement of a waiting beat) are in the new forward queue. The derivative partition's run noted that its twelve runs took 91 s together, against the 40 s that the sign-off command advises.

The project's checks
--------------------

The sign-off scripts of both builds passed on the same build (``make SET=eqam`` and ``make SET=eqam16`` with the targets that ``make signoff-set`` runs after the sign-off command)::

    check_withdrawn: pass, none of 822 files names a withdrawn macro
    scan_shift: eqam16_top: 21 of 21 chains shift, 19507 flops measured in 2897 cycles
    XCHECK PASS 9221 checks
    clock-slew: PASS, every clock pin of eqam16_part and eqam16_top within its limit in 12 sessions
    scan-shift-spares-selftest: the chain through a spare flop failed as expected

Clock-path slew is at most 0.219 ns in the derivative partition and 0.229 ns at its top, both at the slow corner. Flat timing of the routed tops with their partitions, worst over both modes and three corners:

.. list-table::
   :header-rows: 1

   * - Build
     - Setup
     - Hold
   * - twelve channels
     - +1.695 ns (func, slow)
     - +0.089 ns (fast)
   * - derivative
     - +1.563 ns (func, slow, port to top)
     - +0.067 ns (fast, top)

``make handoff`` wrote both sets' views and read back all 24 SDC pairs at 0.0000 ns apart, with no withdrawn macro in the 64 files.

After the records were written, ``make check-release`` and ``make check-release-selftest`` passed for both sets on the same build::

    check-release: every file of runs/release-1.5-eqam.sha256 is byte-identical to release 1.5's
    check-release-selftest: a changed DEF of eqam_part fails against runs/release-1.5-eqam.sha256
    check-release: every file of runs/release-1.5-eqam16.sha256 is byte-identical to release 1.5's
    check-release-selftest: a changed DEF of eqam16_part fails against runs/release-1.5-eqam16.sha256

These are the steps of ``make signoff``, run one by one on the working build rather than as one command, because the sign-off runs had to write the record first.

Release bars
------------

``signoff run --release`` ran on each level after the whole runs, the twelve-channel build's levels beside the derivative's, with the CI run of b2979c0 beside them for part of the time::

    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release the mutants count the main bench alone, which gave the figures in the table above, and the record check found every main figure within 2% of ``runs/signoff.csv``.

CI
--

``.ci/run`` on a clean clone of b2979c0 with an empty home passed in 280 s (33 steps passed, 6 skipped), while the release bars ran beside it. Both builds' long function groups were left out on the new records, since their synthesized netlists and function inputs equal them::

    step eqam16_signoff_top_mutants: skipped, the synthesized netlists and function inputs of eqam16 equal their release records
    33 passed, 0 failed, 6 skipped

CI passed again on 84d8333, the release notes' commit, in 112 s with the machine otherwise idle (33 passed, 6 skipped). The run before it, on 4ab7e71, failed the model tests, because the bank map page had been edited by hand and its generator had not: ``test_bank_map_page_is_current`` compares the two. The generator now writes the page as it reads.

Not done or not checked
-----------------------

- ``make signoff`` was not run again on a clean checkout of the release commit. The working build started from an empty folder and was built from committed content, and ``make check-release`` and ``make check-release-netlists`` pass on it against the records.
- The two mutants of the new forward queue that survive the main bench have no better test yet.
- As in release 1.4: fill and density, the kit's antenna deck, dynamic drop and the written SDC in the chip's timer.
