CI with ECO 1
=============

CI (``.ci/run``, ``make ci``, ``scripts/ci_steps.sh``) now signs off the function of the derivative top after metal-only ECO 1 as a level of its own, with ``signoff/eqam16_top_eco1.toml``. Its RTL and testbench are the patched copy that ``make SET=eqam16 eco1-sources`` writes under ``build/eqam16/eco1/src/`` in about 10 s, before the lanes start. Lock, design, bench, coverage and mutants of the ECO level run on every landing. Its layout does not, because the ECO starts from release 1.3's routed top, which CI does not build. ``make signoff`` runs it (``eco1-signoff``).

To make room, release 1.3's released levels now take the same record lane as release 1.0's (:doc:`2026-12-27-ci-time`). While their synthesized netlists and function inputs equal their records, CI leaves out the bench, coverage and mutants of ``eqam16_top`` and the bench of ``eqam16_part``, and the ECO level's mutants take the slot that the derivative top's mutants had.

Lanes
-----

The library set, the ECO's patched copy and the two function-input comparisons run first, one after the other. Then three lanes run side by side, and the withdrawn-macro check closes the run.

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps in order
   * - ECO level's mutants
     - ``eqam16_top_eco1`` lock, design, mutants (``-j`` the number of cores, 15)
   * - derivative layout
     - synthesis to placement, equivalence, early sign-off of both levels, floorplan, scan shift and four-state checks with the spare cell self-tests, release 1.3's netlist comparison, then ``eqam16_top`` and ``eqam16_part`` lock and design (``-j 4``)
   * - release 1.0
     - the same layout steps, release 1.0's netlist comparison and the TopMetal2 self-test, ``eqam_top`` and ``eqam_part`` lock and design, the model tests, then ``eqam16_top_eco1`` bench and coverage (``-j 4``, ``--out build/signoff/eqam16_top_eco1.bench``)

The ECO level's bench and coverage follow release 1.0's lane because the derivative's layout lane keeps the bench and coverage of release 1.3's top for a landing that changes its inputs.

Release 1.3's records
---------------------

``make check-release-function-inputs``, ``make release-function-record`` and ``make check-release-netlists`` now work on the release of ``SET``, so with ``SET=eqam16`` they read and write ``runs/release-1.3-function-inputs.txt`` and ``runs/release-1.3-netlists.sha256``. The function record lists the files and tools that the groups of ``signoff/eqam16_top.toml`` and ``signoff/eqam16_part.toml`` read (81 files, two absent pending lists and three tool versions). Lock and design of both levels still run on every landing (3 to 4 s each), because they also read the lock folder and the specification.

When the function inputs differ, the derivative's groups run as before. The top's mutants then start at once beside the ECO level's, each with 15 jobs, its bench and coverage follow the derivative's layout lane, and the partition's bench follows the model tests. When only release 1.3's netlists differ, the groups start after the derivative's layout lane, where the netlist step has already failed CI.

We gave release 1.3 a netlist record as well, although its function groups read no netlist. Release 1.0's record was there first to guard its layout, because a change of a shared file that renames a register shows otherwise only in ``make check-release`` of the whole rebuild. That hazard is the same for release 1.3. The RTL also instantiates a kit cell (the clock gate ``sg13g2_slgcp_1``), whose bench model comes from the kit. The function record does not list the kit, but synthesis reads its Liberty, so a changed kit will often show up as a changed netlist. The derivative's lane synthesizes both levels anyway, and the comparison takes 2 s.

The netlist record holds the two netlists that release 1.3's final DEF and GDS were laid out from, as the floorplan stamps of that layout name them. Synthesis of this branch gives both byte for byte, in CI too, and the partition that CI routes on the way is release 1.3's final DEF again.

The function record was written by ``make release-function-record SET=eqam16`` on 1a077ef (1,473 s with ``-j 12``). The merge of the ECO's testbench then changed ``tests/gating/eqam16_gating_tb.sv``, an extra bench of ``eqam16_top``, in lines that only the ``ECO1`` define compiles. The listing counts that as a change, so the record was written again on d8e28bf::

    PASS  bench        16 of 16 items passed, 485 s
    PASS  coverage     3 of 3 items passed, 583 s
    PASS  mutants      2 of 2 items passed, 1438 s
    PASS  bench        15 of 15 items passed, 271 s
    function_inputs: all 86 entries equal build/eqam16/checks/release_function/inputs.txt

Results
-------

CI ran twice on clean clones with an empty home and ``CI=true``, with the locked files beside the clone for the lock check, first on 1f2acfb and then on 2b7719b, which adds only this record and the README. Both passed. The second run ended::

    step eqam16_eco1_signoff_bench: pass (933 s)
    step eqam16_eco1_signoff_mutants: pass (1140 s)
    step withdrawn: pass (3 s)
    35 passed, 0 failed, 5 skipped

The five skipped steps are the long function groups of releases 1.0 and 1.3. Other sign-off and layout runs were using the machine during both runs. Its load was sampled every 10 s and counts CI's own processes.

.. list-table::
   :header-rows: 1

   * - Step
     - d5711c8 (s)
     - 1f2acfb (s)
     - 2b7719b (s)
   * - ECO's patched copy
     - n/a
     - 10
     - 10
   * - ``eqam16_top_eco1`` lock, design, mutants
     - n/a
     - 1,255 (from 14 s)
     - 1,140 (from 15 s)
   * - ``eqam16_top_eco1`` bench, coverage
     - n/a
     - 1,056 (from 206 s)
     - 933 (from 195 s)
   * - ``eqam16_top`` lock, design, mutants
     - 1,273
     - 4 (lock, design)
     - 4 (lock, design)
   * - ``eqam16_top`` bench, coverage
     - 876
     - skipped
     - skipped
   * - ``eqam16_part`` lock, design, bench
     - 348
     - 3 (lock, design)
     - 3 (lock, design)
   * - ``eqam_top`` and ``eqam_part`` lock, design
     - 7
     - 6
     - 6
   * - derivative top's synthesis, with the partition's route and views
     - 118
     - 134
     - 116
   * - release 1.0 top's synthesis, with the partition's route and views
     - 58
     - 94
     - 85
   * - early sign-off, four levels
     - 109
     - 113
     - 107
   * - other layout steps of both builds, with the netlist comparisons
     - 58
     - 86
     - 76
   * - model tests, library set, withdrawn macros
     - 12
     - 13
     - 15
   * - whole run
     - 1,281
     - 1,278
     - 1,164
   * - load at the start, mean, highest
     - not sampled
     - 17.3, 24.1, 33.1
     - 3.5, 24.3, 38.0

The run of d5711c8 is the landing run of :doc:`2026-12-27-ci-time`. The derivative's layout lane now ends at 244 to 273 s, and release 1.0's lane reaches the ECO's bench at 195 to 206 s. The ECO level's mutants are the longest chain, and its bench and coverage end 27 s and 8 s before them. Bench alone took 909 and 1,038 s, although its runs took 54 and 57 s in all, because the top's models were compiled on a busy machine. The first run ended 78 s over the 20-minute aim and the second 36 s under it, so CI stays as near the aim as before the ECO level was added.

The landing candidate
---------------------

CI passed again on a clean clone of c553bd9, the merge that brought these lanes to main, with an empty home, in 1,071 s (35 steps passed, 5 skipped on their records), while the clean ``make signoff`` of release 1.4 ran beside it. The ECO level's mutants took 1,048 s and its bench and coverage 833 s.

Left out and unchecked
----------------------

Release 1.3's lane no longer runs bench, coverage and mutants of ``eqam16_top`` or bench of ``eqam16_part`` while its netlists and function inputs equal their records. In the landing run of d5711c8 these took 1,273, 876 and 348 s of their lanes. The ECO level's groups run on every landing and read the same RTL and testbench with the two patches applied, so a fault in shared RTL still reaches a top's mutants in CI.

The ECO's layout and the checks on it (frozen table, proof of its netlist, spare rules, hand-off and flat timing) are not run in CI. They run in ``make signoff``.

The paths in which release 1.3's function inputs or netlists differ were not timed. Their steps were checked with stand-ins for ``make`` and the sign-off command, which showed that each path runs the groups listed above and that the skipped steps are written down with their reason. With changed inputs, two mutant runs of 15 jobs each share the machine, so such a landing will take longer than 20 minutes.

A change to the kit's cell library is in neither function record, for release 1.3 as for release 1.0. The netlist comparison sees it only where it changes the synthesized netlists.
