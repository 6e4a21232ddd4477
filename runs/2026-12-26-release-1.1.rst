Release 1.1
===========

These runs took the sixteen-channel derivative to the sign-off command's release bars and declared it release 1.1, on commit b8c9afb. That commit holds the top's clock balance (:doc:`2026-12-26-top-clock-balance`), the context SRAM's stuck-bit model and the better ``reset_core`` run, and the release records of both builds.

Release bars on the working build
---------------------------------

``make release SET=eqam16`` ran first on the build in which the top was closed, with the bench of b8c9afb, and passed at both levels::

    PASS  mutants      2 of 2 items passed, 1081 s
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1455 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2397 s
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release the partition's mutant count takes the main bench alone and still caught 29 of 30 and 17 of 20, because the ``reset_core`` run now catches the reset-pin mutant that only the partition-level bench caught before. The top caught 28 of 30 and 17 of 20. The die-area goals passed at both levels (1,901,952 of at most 1,902,000 um2 and 9,373,103 of at most 9,374,000 um2).

The new bench and SRAM models were also run on release 1.0's build, whose layout they cannot change (``--only bench,gatesim,coverage,mutants`` on both levels): the bench, gate-level simulation from random starts and coverage passed, and mutants gave 30 of 30 and 18 of 20 at the top and 29 of 30 and 17 of 20 at the partition, where the main bench now catches partition mutant 12 too.

The kit's own antenna deck (``run_drc.py --antenna_only --mp=4``) ran by hand on the derivative top's final GDS and passed in 1,490 s::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

Clean runs on the release commit
--------------------------------

``make signoff``, ``make handoff`` and ``make release SET=eqam16`` ran one after the other on a clean checkout of commit b8c9afb with an empty build folder and an empty home folder, with ``SIGNOFF_JOBS=12`` on the 15 cores of the machine, beside the CI run below for its first half hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: both builds from the committed files, ``signoff run`` on all four levels, each build's project checks and its release comparison
     - SIGNOFF PASS at every level, every project check passed, both builds byte-identical to their releases
     - 5,805 s
   * - ``make handoff``
     - pass, 24 files for each build (261.1 MB and 325.0 MB), read-back within tolerance, no withdrawn SRAM in the folder
     - 67 s
   * - ``make release SET=eqam16``
     - SIGNOFF PASS at both derivative levels, die-area goals met
     - 2,457 s

From the log of ``make signoff``::

    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults
    check-release: every file of runs/release-1.0.sha256 is byte-identical to release 1.0's
    check-release-selftest: a changed DEF of eqam_part fails against runs/release-1.0.sha256
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults
    clock-slew: PASS, every clock pin of eqam16_part and eqam16_top within its limit in 12 sessions
    check-release: every file of runs/release-1.1.sha256 is byte-identical to release 1.1's
    check-release-selftest: a changed DEF of eqam16_part fails against runs/release-1.1.sha256

and from ``make release SET=eqam16``::

    PASS  mutants      2 of 2 items passed, 846 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1054 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs gave the same figures as the sign-off runs before them: mutants 29 of 30 and 17 of 20 in the partition and 28 of 30 and 17 of 20 at the top, coverage 100% of lines and 99.3% and 99.6% of branches.

The project's own checks of both builds passed in the same ``make signoff``: the withdrawn-macro check (400 and 837 files), floorplan and scan of each level, scan shift of every chain (20 and 21 chains), the four-state reset check, the partition bench on the synthesized and final netlists, TopMetal2 spacing, the supply points and their self-test, the fixed outlines' self-test, flat timing in both modes at three corners, the clock report and, for the derivative, the clock slew check and its self-test. The derivative's flat timing on the hand-off's parasitics:

.. code-block:: text

    mode   corner            setup_ns setup_tns   hold_ns  hold_tns setup_v hold_v
    func   slow_1p08V_125C      2.125     0.000     0.328     0.000      0      0
    func   fast_1p32V_m40C      4.007     0.000     0.092     0.000      0      0
    func   typ_1p20V_25C        3.523     0.000     0.187     0.000      0      0
    shift  slow_1p08V_125C      3.086     0.000     0.328     0.000      0      0
    shift  fast_1p32V_m40C      6.930     0.000     0.092     0.000      0      0
    shift  typ_1p20V_25C        5.578     0.000     0.187     0.000      0      0

The release commit's figures equal those of the runs on the working build, and the derivative's final DEF and GDS are those that ``runs/release-1.1.sha256`` records. The hand-off's read-back of the derivative's written SDC against the project's constraints:

.. code-block:: text

    level       mode  corner          setup_sdc setup_proj hold_sdc hold_proj most_apart tolerance verdict
    eqam16_part func  slow_1p08V_125C 1.4346    1.4346     0.2255   0.2255    0.0000     0.190     pass
    eqam16_part func  fast_1p32V_m40C 2.7254    2.7241     0.0646   0.0632    0.0015     0.190     pass
    eqam16_part shift slow_1p08V_125C 1.2657    1.2657     0.2255   0.2255    0.0000     0.800     pass
    eqam16_part shift fast_1p32V_m40C 2.7656    2.7656     0.0646   0.0632    0.0014     0.800     pass
    eqam16_top  func  slow_1p08V_125C 2.3365    2.3365     0.3343   0.3343    0.0000     0.190     pass
    eqam16_top  func  fast_1p32V_m40C 4.0155    4.0066     0.0819   0.0918    0.0099     0.190     pass
    eqam16_top  shift slow_1p08V_125C 4.6555    4.6555     0.3343   0.3343    0.0000     0.800     pass
    eqam16_top  shift fast_1p32V_m40C 7.3433    7.3433     0.0819   0.0918    0.0099     0.800     pass

CI
--

``.ci/run`` passed on a clean clone of b8c9afb with an empty home folder in 1,834 s, 28 steps in four lanes, beside the first half hour of the clean run above::

    28 passed, 0 failed

Not run or not checked
----------------------

- The sign-off's DRC checked no density at any level, and at the release left the kit's extra rules out.
- The kit's antenna deck is not part of ``make signoff``. It ran by hand on each build's final top GDS, which holds the partitions' layouts.
- The hand-off's read-back covers the slow and fast corners, not the typical one.
- The two levels' static drops were solved separately, and no dynamic drop or current density was examined.
