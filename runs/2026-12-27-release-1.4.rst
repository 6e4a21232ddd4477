Release 1.4
===========

These runs took release 1.3 with metal-only ECO 1 on its top (:doc:`2026-12-27-eco1`, :doc:`2026-12-27-eco1-reproduction`) to the sign-off command's release bars and declared it release 1.4, on commit 3332292.

Whole sign-off with the record
------------------------------

The ECO level ran the whole sign-off on the working build of 378a391 and passed every check but one, the record, because ``runs/signoff.csv`` had no row for a new level::

    PASS  mutants      2 of 2 items passed, 3381 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eqam16_top_eco1: run once with --record, and commit it

Its figures were then written with ``--record`` by two runs of the checks that give them (``--only design,bench,size,slack,power,routing,constrained,exceptions,sdc`` and ``--only placement``), and commit 3332292 holds the row.

Clean runs on the release commit
--------------------------------

``make signoff``, ``make handoff`` and ``make release-1.4`` ran on a clean checkout of commit 3332292 with an empty build folder and an empty home folder, with ``SIGNOFF_JOBS=12`` on the 15 cores of the machine.

The first attempt, on 378a391, was stopped after an hour, since it would have failed on the missing record row. Its make and sign-off processes were still running when the second attempt started in the same folder at 11:42, and were stopped a minute later. In the second attempt, on 3332292, ``make signoff`` built release 1.0 and the derivative from the committed files and signed off release 1.0 (check-release byte-identical), and then stopped before the derivative partition's sign-off:

::

    SIGNOFF ERROR: build/signoff/eqam16_part holds files that signoff did not write; give another --out

The folder held three traceback files written at 11:43 by the first attempt's partition sign-off as it was killed, through its absolute path into the new checkout. The folder was removed, and the rest of ``make signoff``'s steps ran in the same checkout and build, in the Makefile's order (``make SET=eqam16 signoff-set``, ``check-release check-release-selftest``, ``eco1-signoff`` and ``check-release-1.4``), followed by ``make handoff`` and ``make release-1.4``. Every stage of the build is content-stamped, so the resumed run rebuilt nothing that the first part had built.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``, first invocation: both builds from the committed files, release 1.0's sign-off and release comparison
     - SIGNOFF PASS at ``eqam_part`` and ``eqam_top``, release 1.0 byte-identical to its release, then the stop above
     - 3,071 s
   * - the rest of ``make signoff``: the derivative's sign-off, project checks and release comparison, then ECO 1 and its level
     - SIGNOFF PASS at ``eqam16_part``, ``eqam16_top`` and ``eqam16_top_eco1``, every project check passed, release 1.3 byte-identical to ``runs/release-1.3.sha256`` and the ECO top to ``runs/release-1.4.sha256``
     - 5,597 s
   * - ``make handoff``
     - pass, release 1.4's set with 12 read-back pairs within 5 ps (all 0.0000 ns apart), no withdrawn SRAM in either folder
     - 26 s
   * - ``make release-1.4``
     - SIGNOFF PASS at ``eqam16_part`` and ``eqam16_top_eco1``, every goal met, power and the ECO's four goals included
     - 2,286 s

``make handoff`` took 26 s because the hand-off of both released builds had been written by the first attempt's ``make handoff`` and the ECO level's by ``make eco1-signoff``, and every file was up to date.

From the log of the rest of ``make signoff``::

    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults
    check-release: every file of runs/release-1.3.sha256 is byte-identical to release 1.3's
    check-release-selftest: a changed DEF of eqam16_part fails against runs/release-1.3.sha256
    cones: the ECO changes _00509_, one of those nets
    equiv: eqam16_top: eqam16_top.v is equal to the RTL
    equiv: eqam16_top: 6_final.v is equal to the RTL
    SIGNOFF PASS eqam16_top_eco1: 32 passed; not applicable: rebuilt, faults
    eco1-floorplan-selftest: the wired spares fail without the table, as expected
    check-supply-points: signoff/eqam16_part.supply.toml equals the points of build/eqam16/eco1/eqam16_top/layout/6_final.def
    check_tm2_spacing: PASS
    XCHECK PASS 9221 checks
    scan_shift: eqam16_top: 21 of 21 chains shift, 19029 flops measured in 2897 cycles
    clock-slew: PASS, every clock pin of eqam16_part and eqam16_top within its limit in 12 sessions
    flat_timing func slow_1p08V_125C: PASS, below the level sign-off: port>top setup 1.985 below eqam16_top 2.029
    check-release-1.4: every file of runs/release-1.4.sha256 is byte-identical to release 1.4's

The ECO's DEF and GDS of the clean build are those of the working build, and the figures of ``eqam16_top_eco1`` equal its recorded row (setup +2.0285 ns, hold +0.0973 ns, 56.62 mW, 0.052%, port skew 0.315 ns, 18 nets rerouted, no cell added, removed, resized or moved). The sign-off's whole run counted the clock-gate bench too and caught 28 of 30 and 18 of 20 mutants.

and from ``make release-1.4``::

    PASS  mutants      2 of 2 items passed, 1007 s
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1249 s
    SIGNOFF PASS eqam16_top_eco1: 32 passed; not applicable: rebuilt, faults

At the release the mutant count takes the main bench alone: the partition caught 28 of 30 and 16 of 20 (as in release 1.3), and the ECO top 27 of 30 and 16 of 20 (release 1.3's top 27 of 30 and 15 of 20), against bars of 85% and 70%. The goals passed at both levels: 11.62 of at most 12.5 mW and 56.62 of at most 70 mW, C at most 10 symbol periods against 16, 3.0002 cycles per RS symbol against 4, and no cell added, removed, resized or moved.

CI
--

CI (``.ci/run``) passed on a clean clone of c553bd9, which holds the release commit, the CI lanes of the ECO level and documents, with an empty home, in 1,071 s (35 steps passed, 5 skipped on their records), beside the clean ``make signoff`` (:doc:`2026-12-27-ci-eco1`).

Not done or not checked
-----------------------

- ``make signoff`` did not run in one piece: its release 1.0 part and its derivative part ran in two invocations in the same clean checkout, as above.
- The mutant draw and coverage of the patched bench were run on the working build and at the release, and the extra clock-gate bench is not counted at the release.
- As in release 1.3: density and fill, the kit's antenna deck, dynamic drop and the written SDC in the chip's timer were not run.
