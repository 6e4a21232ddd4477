Release 1.5 from a clean checkout
=================================

Release 1.5 was signed off on a working build that started from an empty build folder. This run repeats it the way a new machine would: a fresh clone of commit 57c16b3 (after b2979c0 only documents change), an empty build folder and an empty ``HOME``, and one command::

    make signoff SIGNOFF_JOBS=8

It ended with exit code 0 after 8,083 s. Every level was synthesized, laid out and signed off from the committed files, the twelve-channel build first::

    SIGNOFF PASS eqam_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    check-release: every file of runs/release-1.5-eqam.sha256 is byte-identical to release 1.5's
    check-release-selftest: a changed DEF of eqam_part fails against runs/release-1.5-eqam.sha256
    SIGNOFF PASS eqam16_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    check-release: every file of runs/release-1.5-eqam16.sha256 is byte-identical to release 1.5's
    check-release-selftest: a changed DEF of eqam16_part fails against runs/release-1.5-eqam16.sha256

The project's own checks in the same command passed too, for both builds: equivalence of the synthesized and final netlists with the RTL, the SDC check in both modes, the supply points against the tops just built, the floorplan and withdrawn-SRAM checks, scan shift through every chain, the four-state run, the partition bench on its netlists, flat timing at three corners and both modes, the clock report, and the self-tests of the outlines, the supply points and the release record. The derivative added the clock-slew check (with its self-test) and the spare cell self-tests. A few lines::

    flat_timing func fast_1p32V_m40C: PASS, below the level sign-off: top hold 0.067 below eqam16_top 0.097
    clock-slew: PASS, every clock pin of eqam16_part and eqam16_top within its limit in 12 sessions
    scan_shift: eqam16_top: 21 of 21 chains shift, 19507 flops measured in 2897 cycles
    equiv: eqam16_top: 6_final.v is equal to the RTL

``make handoff`` then ran in the same checkout (77 s). It wrote the views of both builds, and its SDC read-back passed in all 24 pairs of level, mode and corner at 0.0000 ns apart::

    eqam16_top  func  fast_1p32V_m40C 3.9124    3.9124     0.0674   0.0674    0.0000     pass
    check_withdrawn: pass, none of 64 files names a withdrawn macro

Since the final DEF and GDS of all four levels are byte-identical to the release's, the sign-off figures are those of release 1.5.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup, hold
     - Power
     - Static IR drop
     - Logic cells
   * - ``eqam_part``
     - +1.043 ns, +0.084 ns
     - 11.26 mW
     - 0.032%
     - 12,664
   * - ``eqam_top``
     - +2.355 ns, +0.091 ns
     - 68.46 mW
     - 0.053%
     - 13,249
   * - ``eqam16_part``
     - +1.045 ns, +0.082 ns
     - 11.82 mW
     - 0.025%
     - 16,355
   * - ``eqam16_top``
     - +1.624 ns, +0.075 ns
     - 59.94 mW
     - 0.067%
     - 14,115

Not checked or different
------------------------

- The lock check had no locked copy to compare with in the clone, which stands outside the project's folder, so the sign-off command reported it as not applicable. It passed in the release's own runs on the working build.
- The derivative top's mutation check counted 27 of 30 and 17 of 20 caught, against 26 and 15 at the release bars on the same RTL and benches. In a run without ``--release`` the sign-off command also counts the clock-gate bench (``eqam16_gating_tb``), which caught mutants 22, 107 and 113 (the event counters) here. The main bench alone caught 26 and 15, and neither 6 nor 99 of the forward queue.
- The release bars were not run in this checkout.
