Release 1.2
===========

These runs took the derivative with its power recovered (:doc:`2026-12-26-power-recovery`) to the sign-off command's release bars and declared it release 1.2, on commit 1214253.

Whole sign-off with the record
------------------------------

After the last design change, both derivative levels ran the whole sign-off with ``--record`` on the working build (commit 107aaf3's design, the partition first), which wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS eqam16_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eqam16_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's rows changed in power (13.88 to 11.74 mW), setup (+1.291 to +0.957 ns), hold (+0.063 to +0.080 ns), cell area and endpoints, and the top's in power (77.66 to 57.58 mW), synthesized cells (15,689 to 12,621), cell area and wire length.

A first clean run that failed
-----------------------------

Commit 5bdb0bb was the first release candidate. CI passed on a clean clone of it (29 steps, 1,529 s), but ``make signoff`` on a clean checkout stopped after 2,733 s, when release 1.0 had passed and the derivative's constraint check reached the top's shift mode::

    check_sdc: check_setup:  [WARNING STA-3792] a model cannot know that these pins switch as one: u_part0/cfg_depth[0], ... and 582 more.
    check_sdc: eqam16_top shift: 1 problems

The working build had never run that check, because its layouts were built with the layout targets, which do not run it. With ``scan_en`` set to 0 in a copy of the shift constraints the note went away, and with ``test_mode`` set to 0 it stayed, so it comes from the gates that ``scan_en`` holds open. In the shift mode every west-strip shadow loads the load bus in every cycle, so the four channels' shadows of a strip carry one signal to the 592 configuration pins of the partitions, and the timer notes that the partition's model cannot know it. The partitions' scan flops take their scan input while ``scan_en`` is high, so nothing timed in a shift runs through those pins. The constraint check now lists the timer messages that a mode expects, with their reasons, in ``tools/check_hooks.tcl``, and reports them as expected notes. Without that file it fails as above. ``make SET=eqam16 all`` (synthesis, both constraint checks, equivalence of the synthesized and final netlists) then passed on the working build.

Release bars on the working build
---------------------------------

``make release SET=eqam16`` ran on the working build while the clean run below went on, and passed at both levels in 3,802 s::

    PASS  mutants      2 of 2 items passed, 1407 s
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 2362 s
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release the mutant count takes the main bench alone: the partition caught 28 of 30 and 16 of 20, the top 27 of 30 and 15 of 20, against bars of 85% and 70%. The goals passed at both levels, power included (11.74 of at most 12.5 mW and 57.576 of at most 70 mW), and the kit's extra DRC rules were left out, as at every release of over 10,000 cells. ``make handoff-set SET=eqam16`` then passed on the same build in 55 s.

Clean runs on the release commit
--------------------------------

``make signoff``, ``make handoff`` and ``make release SET=eqam16`` ran one after the other on a clean checkout of commit 1214253 with an empty build folder and an empty home folder, with ``SIGNOFF_JOBS=12`` on the 15 cores of the machine, beside the working build's release run for its first 50 minutes and the CI run below.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: both builds from the committed files, ``signoff run`` on all four levels, each build's project checks and its release comparison
     - SIGNOFF PASS at every level, every project check passed, release 1.0 byte-identical to its release and the derivative to ``runs/release-1.2.sha256``
     - 6,968 s
   * - ``make handoff``
     - pass, 24 files for each build (261.1 MB and 312.4 MB), read-back within tolerance, no withdrawn SRAM in the folder
     - 92 s
   * - ``make release SET=eqam16``
     - SIGNOFF PASS at both derivative levels, every goal met, power included
     - 2,937 s

From the log of ``make signoff``::

    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults
    check-release: every file of runs/release-1.0.sha256 is byte-identical to release 1.0's
    check-release-selftest: a changed DEF of eqam_part fails against runs/release-1.0.sha256
    check_sdc: expected: check_setup: [WARNING STA-3792] a model cannot know that these pins switch as one: ...
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults
    scan_shift: eqam16_top: 21 of 21 chains shift, 19029 flops measured in 2897 cycles
    XCHECK PASS 9221 checks
    clock-slew: PASS, every clock pin of eqam16_part and eqam16_top within its limit in 12 sessions
    flat_timing func slow_1p08V_125C: PASS, below the level sign-off: port>top setup 2.244 below eqam16_top 2.296
    check-outline-selftest: eqam16_top stops on the grown netlist
    check-release: every file of runs/release-1.2.sha256 is byte-identical to release 1.2's
    check-release-selftest: a changed DEF of eqam16_part fails against runs/release-1.2.sha256

The clean build gave the same final DEF and GDS as the working build, so the figures of the working build's runs in :doc:`2026-12-26-power-recovery` are those of the release. In the hand-off's read-back the written SDC of the derivative top gave 0.0665 ns of hold at fast against 0.0994 ns with the project's constraints, a difference of 0.039 ns within the read-back's tolerance of 0.19 ns (2% of the period), the largest of the read-back.

and from ``make release SET=eqam16``::

    PASS  drc          3 of 3 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1221 s
    PASS  mutants      2 of 2 items passed, 1894 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults
    note: the kit's extra rules were not run: this is a release of over 10,000 cells

CI (``.ci/run``) passed on a clean clone of commit 1214253 with an empty home folder, 29 steps in 1,923 s, beside the clean run, and before that on 5bdb0bb in 1,529 s. The commits after 1214253 change documents only.

Not run
-------

The kit's own antenna deck was not run on release 1.2's GDS, and it is not part of ``make signoff``. Density, dynamic drop and the two levels' drops solved together were not examined, as in release 1.1.
