Release 1.3
===========

These runs took the derivative with spare cells and per-corner hand-off constraints (:doc:`2026-12-27-spare-cells`, :doc:`2026-12-27-handoff-corners`) to the sign-off command's release bars and declared it release 1.3, on commit a9e25c9.

Whole sign-off with the record
------------------------------

After the last layout change (the top's view offset, commit 354cdc5), both derivative levels ran the whole sign-off with ``--record`` on the working build, the partition first, and wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS eqam16_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eqam16_top: 30 passed; not applicable: frozen, rebuilt, faults, record

An earlier whole run of the top at the 0.6 ns offset had failed the sign-off's clock check on port skew (0.553 ns against 0.5 ns), which :doc:`2026-12-27-spare-cells` describes. The working build's ``make handoff`` then passed, every read-back pair 0.0000 ns apart, and ``make SET=eqam16 all`` passed on it, which runs the constraint checks and the equivalence of both final netlists, spare cells included, with the RTL.

Clean runs on the release commit
--------------------------------

``make signoff``, ``make handoff`` and ``make release SET=eqam16`` ran one after the other on a clean checkout of commit a9e25c9 with an empty build folder and an empty home folder, with ``SIGNOFF_JOBS=12`` on the 15 cores of the machine, with the CI run of d5711c8 beside it for 21 minutes of the first step.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: both builds from the committed files, ``signoff run`` on all four levels, each build's project checks and its release comparison
     - SIGNOFF PASS at every level, every project check passed, release 1.0 byte-identical to its release and the derivative to ``runs/release-1.3.sha256``
     - 6,764 s
   * - ``make handoff``
     - pass, 32 files for each build (262.1 MB and 313.5 MB), 24 read-back pairs within 5 ps (all 0.0000 ns apart), no withdrawn SRAM in the folder
     - 111 s
   * - ``make release SET=eqam16``
     - SIGNOFF PASS at both derivative levels, every goal met, power included
     - 2,846 s

From the log of ``make signoff``::

    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults
    check-release: every file of runs/release-1.0.sha256 is byte-identical to release 1.0's
    check-release-selftest: a changed DEF of eqam_part fails against runs/release-1.0.sha256
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults
    scan_shift: eqam16_part: 16 spare flops kept off the chains, such as spare_00_flop
    scan_shift: eqam16_top: 12 spare flops kept off the chains, such as spare_00_flop
    scan_shift: eqam16_top: 21 of 21 chains shift, 19029 flops measured in 2897 cycles
    XCHECK PASS 9221 checks
    clock-slew: PASS, every clock pin of eqam16_part and eqam16_top within its limit in 12 sessions
    flat_timing func slow_1p08V_125C: PASS, below the level sign-off: port>top setup 1.985 below eqam16_top 2.029
    check-floorplan-spares-selftest: every faulty spare failed as expected
    scan-shift-spares-selftest: the chain through a spare flop failed as expected
    check-release: every file of runs/release-1.3.sha256 is byte-identical to release 1.3's
    check-release-selftest: a changed DEF of eqam16_part fails against runs/release-1.3.sha256

and from ``make handoff``, the derivative's read-back::

    eqam16_top  func  slow_1p08V_125C 1.9848    1.9848     0.2977   0.2977    0.0000     pass
    eqam16_top  func  typ_1p20V_25C   3.3699    3.3699     0.1760   0.1760    0.0000     pass
    eqam16_top  func  fast_1p32V_m40C 3.8685    3.8685     0.0974   0.0974    0.0000     pass
    check_withdrawn: pass, none of 64 files names a withdrawn macro

The clean build gave the same final DEF and GDS as the working build, and the sign-off figures of its four levels equal those of the working build's recorded runs (the derivative partition +0.545 and +0.065 ns, 11.62 mW; the top +2.029 and +0.097 ns, 56.62 mW).

and from ``make release SET=eqam16``::

    PASS  mutants      2 of 2 items passed, 1100 s
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1715 s
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release the mutant count takes the main bench alone: the partition caught 28 of 30 and 16 of 20, the top 27 of 30 and 15 of 20, against bars of 85% and 70%, with the same survivors as in release 1.2 (``tb/README.rst``), since the RTL did not change. The goals passed at both levels, power included (11.62 of at most 12.5 mW and 56.62 of at most 70 mW).

CI
--

CI (``.ci/run``) passed on a clean clone of d5711c8, the release commit with the landing version of the CI lanes, with an empty home, in 1,281 s (32 steps passed, release 1.0's two long function groups skipped on their records), while the clean ``make signoff`` ran beside it (:doc:`2026-12-27-ci-time`, The landing run).

Not done or not checked
-----------------------

- No metal-only fix was made on the spare cells, and the written SDC files were not timed in the chip's own timer.
- Density and fill, the kit's antenna deck, dynamic drop and joint drop of the two levels were not run, as in earlier releases.
