Sign-off of the sixteen-channel derivative
==========================================

Both derivative levels were signed off whole, first each with ``--record`` on the build in which they were closed, then in ``make signoff`` on clean checkouts with an empty build folder, which rebuild and sign off release 1.0 first and the derivative after it. All ended in SIGNOFF PASS at every level, and every project check passed.

Whole runs with --record
------------------------

The partition's first whole run (``--out build/signoff/p16w``) passed every check but the record, which had no row yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eqam16_part: run once with --record, and commit it
    SIGNOFF FAIL eqam16_part (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The partition and then the top were run again with ``--record`` on the same layout, which wrote their rows of ``runs/signoff.csv`` (commits c5bc1ab and ea03726)::

    SIGNOFF PASS eqam16_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eqam16_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Before these, a run of the top's layout checks (``--out build/signoff/t16b``) had failed antenna at ``u_part1/test_mode``, which the top's ECO fixed with a buffer beside the pin (:doc:`2026-12-26-derivative-route`), and lvs, only because the partition had no passing whole run yet::

    ERROR lvs          10 of 11 items passed, 539 s
            error inside/eqam16_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Clean runs of make signoff
--------------------------

``make signoff`` ran on a clean checkout of commit 9d95c27 with an empty build folder and an empty home folder, ``SIGNOFF_JOBS=12``, beside a CI run of the same commit for its first 20 minutes. It took 4,917 s in all, and ``make handoff`` after it 72 s. From its log::

    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults
    check-release: every file of runs/release-1.0.sha256 is byte-identical to release 1.0's
    check-release-selftest: a changed DEF fails
    SIGNOFF PASS eqam16_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam16_top: 31 passed; not applicable: frozen, rebuilt, faults
    clock-slew: PASS, every clock pin of eqam16_part and eqam16_top within its limit in 12 sessions

Release 1.0's figures in that run equal the release's (setup +1.005 and +2.118 ns, hold +0.091 and +0.086 ns, 11.3 and 77.2 mW). The derivative's final DEFs were byte-identical to those of the build in which the levels were closed and recorded, so the rebuild is repeatable. Commit 187ae9c then added the partition testbench on the partition's netlists to ``make signoff``, and commit 38ee6de made the derivative share release 1.0's global-route, route and partition ECO scripts. ``make signoff`` ran again on a clean checkout of 38ee6de in the same way, beside a CI run of that commit for its first 22 minutes, and took 5,426 s, with ``make handoff`` after it in 81 s. Every level ended in SIGNOFF PASS again, ``make check-release`` found release 1.0's layout byte-identical again, the partition testbench passed on both seeds on the synthesized and final netlists of both builds' partitions, and the hand-off's withdrawn-macro check read all 48 files of both sets. The derivative's GDS was byte-identical to that of the run on 9d95c27, and every main figure of the four sign-off reports was equal. The table gives the derivative's figures, which are the same in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eqam16_part``
     - ``eqam16_top``
   * - verdict
     - SIGNOFF PASS, 30 checks, 4 not applicable
     - SIGNOFF PASS, 31 checks, 3 not applicable
   * - setup, func slow / typ / fast (ns)
     - 1.614 / 2.362 / 2.790
     - 1.683 / 3.169 / 3.957
   * - setup, shift slow (ns)
     - 1.291
     - 5.146
   * - hold, fast (ns)
     - 0.063
     - 0.083
   * - cells, synthesized and placed, cell area
     - 17,336 and 21,473, 397,248 um2
     - 15,689 and 20,234, 411,265 um2
   * - clock latency, skew, port skew, clock slew at typical
     - 2.52 ns, 0.23 ns, 0.10 ns, 100 ps
     - 2.14 ns, 0.26 ns, 0.20 ns, 84 ps
   * - power on the workload, static drop
     - 13.9 mW, 0.028%
     - 77.9 mW, 0.064%
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.6%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - RS cycles per symbol, C in symbol periods
     - 3.0001, 9.214
     - 3.0001, 9.214

The partition's drop was also solved at each of the four copies' supply points, each in a run of ``--only power,ir`` with the fragment made for that copy. ``u_part3``, whose points the committed fragment holds, is the worst by about 1 uV:

.. list-table::
   :header-rows: 1

   * - Copy
     - Supply points, VDD and VSS
     - Worst drop
   * - ``u_part0``
     - 832, 816
     - 0.02775% (VSS)
   * - ``u_part1``
     - 832, 867
     - 0.02758% (VDD)
   * - ``u_part2``
     - 832, 816
     - 0.02783% (VSS)
   * - ``u_part3``
     - 884, 816
     - 0.02792% (VSS)

The project's own checks of the derivative in the same run: floorplan and scan of both levels with their aspect ratios, scan shift of all 4 and 21 chains (3,771 and 19,009 flops), the four-state reset check (9,221 checks), TopMetal2 spacing of both GDS, the supply points against the routed top and their self-test, the fixed outlines' self-test at both levels, the clock slew at every clock pin and its self-test, flat timing in both modes at three corners and the clock report. All passed. Flat timing, on the hand-off's parasitics:

.. code-block:: text

    mode   corner            setup_ns setup_tns   hold_ns  hold_tns setup_v hold_v
    func   slow_1p08V_125C      1.563     0.000     0.167     0.000      0      0
    func   fast_1p32V_m40C      3.917     0.000     0.099     0.000      0      0
    func   typ_1p20V_25C        3.104     0.000     0.146     0.000      0      0
    shift  slow_1p08V_125C      3.495     0.000     0.167     0.000      0      0
    shift  fast_1p32V_m40C      7.032     0.000     0.099     0.000      0      0
    shift  typ_1p20V_25C        5.795     0.000     0.146     0.000      0      0

Flat setup from the stream inputs to the top's registers is 1.563 ns, 0.12 ns under the top's sign-off figure, which the flat run marks. The flat run reads the hand-off's parasitics and the sign-off its own extraction, as in release 1.0.

Not run or not checked
----------------------

- The sign-off command's release bars (``make release SET=eqam16``) were not run on the derivative.
- The sign-off's DRC checked no density, and the kit's own antenna deck was not run on the derivative's GDS.
- Dynamic drop and current density were not examined, and the two levels' drops were solved separately.
- The stuck-bit BIST run cannot make a context SRAM fail, so the context SRAMs' flags were only seen to read 0.
