Closure on fixed outlines and release 1.0
=========================================

These runs fixed both outlines, rebuilt the top on corrected partition views, took the last antenna fault out of the top and added a partition-level bench. ``make signoff``, ``make handoff`` and ``make release`` then ran from clean checkouts with an empty build folder, last on commit 64d3340, which release 1.0 names.

Fixed outlines
--------------

Both floorplan scripts now set the outline as a fixed figure, 1,713.12 x 858.06 um for the partition and 2,113.44 x 3,522.96 um for the top, and stop when the cells at floorplan no longer fit at 52%. The partition needs 1,467,362 um2 of its 1,469,960 (99.8%), which leaves room for about 1,350 um2 more cells. The top's cells take 291,670 um2 of 1,339,289 um2 of rows in the strips (21.8%). ``make check-outline-selftest`` adds unconnected flops to each level's netlist (about 63,500 um2 at the partition and 635,000 um2 at the top, scan size) and sees each floorplan stop::

    floorplan: cells do not fit the fixed outline: 349325 um2 of cells at 52% with 917707 um2 of SRAMs and keep-outs need 1589485 um2, the outline 1713.12 x 858.06 um gives 1469960 um2

Rebuilt from the floorplan with the fixed outlines, both levels gave byte-identical floorplan, placement and final DEF, GDS, netlist, LEF and Liberty files to those of the earlier sign-off (18 files compared by SHA-256). The outline, the macro positions and every figure were therefore unchanged at that point.

Partition views with the kit's via resistance
---------------------------------------------

The hand-off work showed that the platform's RC settings leave the cut layers with a tenth of the technology LEF's resistance in the database, so the flow's own extraction, its timing views and the flat timing carried about a fifth of sign-off's net resistance. The views are now extracted after the LEF's via resistances are set again, and flat timing reads the hand-off's parasitics, which are extracted the same way. The partition's Liberty arcs moved by up to 45 ps (``scan_out[3]`` at the slow corner), and the partition's layout is unchanged.

The top, placed again on the new views, put more hold buffers in front of the partitions' west pins, and its global route after repair was 2 tracks short on two vertical gcell edges west of ``u_part2``'s pin mouth (x = 252 um, y = 1,289 um). A lower reserve in a band along each mouth only moved the shortage to the band's ends, 17 edges and 27 tracks. The top's vertical layers now keep a smaller reserve everywhere (Metal2 0.45, Metal4 0.05, TopMetal1 0.1, against 0.5, 0.1 and 0.15), and it routes with no overflow and no router violation.

Antenna fault at a partition input
----------------------------------

A sign-off run of that top (``--out build/signoff/top_try``) passed every check it reached but antenna:

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 90 s
            fail nets: 1 nets break an antenna rule: net985 on Metal4 at u_part3/in_chan[1] (ratio 223.65, at most 200.00)

The partition's view gives ``in_chan[1]`` a gate area of 0.18 um2 at Metal5, where the gate joins the pin inside the partition. The router's own antenna check found nothing on the DEF of that top, while OpenROAD's ``check_antennas``, which sign-off runs, found this 1 violation on the same DEF. The two count a gate area that the view gives at Metal5 differently against the wire on the layers below it. The net carries 1,034 um of top-level wire. The top's ECO stage now puts an ``sg13g2_antennanp`` beside every partition input whose top-level wire could by itself pass 80% of the ratio limit against the pin's gate area on a 0.2 um wide layer, 183 diodes in all, and routes them with the rest of the ECO. OpenROAD's check then found no violation on the DEF.

GDS merge
---------

The top's GDS carried every shape of the SRAMs' sub-cells twice (``RM_IHPSG13_1P_BITKIT_CELL`` with 96 shapes against 48 in the partition's own GDS), because the merge read the SRAM layouts once for the top and again inside each partition. The merge now empties the partition's copies of cells that it has already read, and every cell of the top's GDS has the shape count of the partition's GDS. GDS streaming is also redone on content rather than file dates.

Mutants
-------

A partition-level bench (``tb/eqam_part_tb.sv``, an extra bench of the partition's sign-off) releases ``rst_n`` with the clock stopped, in test mode and in functional mode, and checks that every channel's first request comes exactly two cycles later through the reset synchronizer than in test mode. It catches partition mutant 12 (``test_mode`` stuck at 0 in the synchronizer). The specification now states that the trellis coder's order among channels ready in the same cycle is free, so mutant 16 stays listed with that reason. Sign-off counts an extra bench in normal runs but not at a release, where mutant 12 is again a survivor.

Sign-off record of the top
--------------------------

The first ``make signoff`` from a clean checkout, on commit dfe6e75, passed the partition and every check of the top but one:

.. code-block:: text

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 10841, recorded as 10833 (within 0.02)
    SIGNOFF FAIL eqam_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The rebuilt top has 4 more timed endpoints and 8 more endpoints under its exceptions, and its other figures moved within the tolerance (setup 2.058 to 2.118 ns, hold 0.094 to 0.086 ns, 76.9 to 77.2 mW). A whole run of the top with ``--record`` on that checkout ended in SIGNOFF PASS and wrote the top's rows of ``runs/signoff.csv`` (commit 241290b). The partition's rows did not move. Through the rebuild the top's floorplan DEF stayed byte-identical to the one before it, so the outline and the partitions' positions are unchanged, and the partition's whole layout is byte-identical to the one signed off before.

Hand-off
--------

A first ``make handoff`` in that clean build stopped because the netlist and parasitics steps wrote into folders that only an earlier hand-off had made. Both now make their folders (commit c97c6c7). The hand-off of the clean build of 463171f wrote 24 files (261.1 MB) in 37 s. Its read-back of the written SDC against the project's own constraints, each in a fresh timer session on the logical netlist and the hand-off SPEF:

.. code-block:: text

    level     mode  corner          setup_sdc setup_proj hold_sdc hold_proj most_apart tolerance verdict
    eqam_part func  slow_1p08V_125C 1.7871    1.7871     0.3065   0.3065    0.0000     0.190     pass
    eqam_part func  fast_1p32V_m40C 2.8770    2.8829     0.0985   0.0985    0.0361     0.190     pass
    eqam_part shift slow_1p08V_125C 0.9779    0.9779     0.3065   0.3065    0.0000     0.800     pass
    eqam_part shift fast_1p32V_m40C 2.6350    2.6350     0.0986   0.0986    0.0361     0.800     pass
    eqam_top  func  slow_1p08V_125C 2.0727    2.0727     0.2905   0.2905    0.0000     0.190     pass
    eqam_top  func  fast_1p32V_m40C 3.9522    3.9421     0.0880   0.0858    0.0112     0.190     pass
    eqam_top  shift slow_1p08V_125C 5.2496    5.2496     0.2905   0.2905    0.0000     0.800     pass
    eqam_top  shift fast_1p32V_m40C 7.6366    7.6366     0.0880   0.0858    0.0111     0.800     pass

The pair differs at the fast corner only, where the written SDC keeps the reference register for the port delays that the slow corner chose, while the project's constraints choose it again. The router's timer reads 0.03 to 0.12 ns below the sign-off's on the same layout, so these slacks are compared with each other only. The hand-off SPEF carries 3.5% (partition) and 1.4% (top) more capacitance in total than the sign-off's own extraction from the same rules, and 0.5% less resistance. On that build, ``make handoff-sdc-selftest`` saw the comparison fail on a written SDC without its output delays, on one with an 8 ns core clock and on an unfinished report, and ``make handoff-checks-selftest`` saw the view checks fail on a LEF without obstructions, on the supplied netlist given as the logical one and on swapped SPEF corners.

``make signoff`` runs its withdrawn-macro check before the hand-off exists, so ``make handoff`` now ends with the same check of its own folder (commit 64d3340). In the clean run of that commit it read all 24 files and found no withdrawn SRAM.

Clean runs
----------

``make signoff``, ``make handoff`` and ``make release`` ran one after the other on a clean checkout of commit 463171f with an empty build folder and an empty home folder, with ``SIGNOFF_JOBS=12`` on the 15 cores of the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: synthesis, equivalence, layout of both levels, supply points, and after the sign-off runs the project's own checks
     - pass
     - 232 s in all
   * - ``signoff run`` of ``eqam_part``
     - SIGNOFF PASS, 30 checks, 4 not applicable
     - 910 s
   * - ``signoff run`` of ``eqam_top``
     - SIGNOFF PASS, 31 checks, 3 not applicable
     - 1,187 s
   * - ``make signoff`` in all
     -
     - 2,329 s
   * - ``make handoff``
     - pass, 24 files, read-back within tolerance
     - 37 s
   * - ``make release``, ``eqam_part``
     - SIGNOFF PASS
     - about 14 minutes
   * - ``make release``, ``eqam_top``
     - SIGNOFF PASS
     - about 20 minutes
   * - ``make release`` in all
     -
     - 2,076 s

From the sign-off runs::

    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults

and from the release runs, where the partition's mutant count drops the partition-level bench and the kit's extra DRC rules are left out, as the sign-off command does at a release of over 10,000 cells::

    PASS  mutants      2 of 2 items passed, 831 s
            note: survivor 12 (all): rtl/reset_sync.sv:19: u_reset_sync.test_mode stuck at 0 ...
    SIGNOFF PASS eqam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 906 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS eqam_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks in the same ``make signoff``: withdrawn macro (400 files), floorplan and scan of both levels, scan shift of all 20 chains (15,085 flops), the four-state reset check (9,202 checks), TopMetal2 spacing of both GDS, the supply points against the routed top and their self-test, the fixed outlines' self-test, flat timing and the clock report. All passed. Flat timing, on the hand-off's parasitics:

.. code-block:: text

    mode   corner            setup_ns setup_tns   hold_ns  hold_tns setup_v hold_v
    func   slow_1p08V_125C      1.916     0.000     0.288     0.000      0      0
    func   fast_1p32V_m40C      3.942     0.000     0.086     0.000      0      0
    func   typ_1p20V_25C        3.381     0.000     0.173     0.000      0      0
    shift  slow_1p08V_125C      2.608     0.000     0.288     0.000      0      0
    shift  fast_1p32V_m40C      6.682     0.000     0.086     0.000      0      0
    shift  typ_1p20V_25C        5.235     0.000     0.173     0.000      0      0

The worst flat hold is at an AHB input of the top, as at the level. From the top into a partition it is 0.131 ns, where the flow's own parasitics gave 0.076 ns before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eqam_part``
     - ``eqam_top`` before
     - ``eqam_top`` now
   * - setup, slow (ns)
     - +1.005 (shift)
     - +2.058
     - +2.118
   * - hold, fast (ns)
     - +0.091
     - +0.094
     - +0.086
   * - placed cells, cell area
     - 16,785, 315,245 um2
     - 16,737, 361,799 um2
     - 16,609, 363,900 um2
   * - static drop, worst rail
     - 0.032%
     - 0.077%
     - 0.069%
   * - power on the workload
     - 11.3 mW
     - 76.9 mW
     - 77.2 mW
   * - clock latency, skew, slew
     - 2.02 ns, 0.23 ns, 51 ps
     - 2.29 ns, 0.31 ns, 50 ps
     - 2.49 ns, 0.21 ns, 55 ps
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

The partition's figures did not move. The kit's own antenna deck (antenna rules only, 4 parts) was run by hand on the final top GDS beside the clean run and passed in 949 s::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

Release commit
--------------

Commit 64d3340 adds the withdrawn-macro check at the end of ``make handoff`` and changes nothing else in the build. ``make signoff``, ``make handoff`` and ``make release`` ran again on a clean checkout of it:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS at both levels, every project check passed
     - 2,538 s (partition run 1,024 s, top run 1,256 s)
   * - ``make handoff``
     - pass, 24 files (261.1 MB), read-back within tolerance, no withdrawn SRAM in the folder
     - 39 s
   * - ``make release``
     - SIGNOFF PASS at both levels
     - 1,901 s

``make signoff`` ran beside a CI run of the same commit, which made it slower than on 463171f. The GDS of both levels is byte-identical to that of the runs on 463171f (SHA-256 beginning 1b3bd411afae for the top and d8a3f4d20008 for the partition), and the main figures of the sign-off reports (slack, power, drop, placed cells, mutants) equal theirs.

Release 1.0 names commit 64d3340 and the figures of these runs, which equal those of the runs on 463171f above.

Not run or not checked
----------------------

- The sign-off's DRC checked no density at either level, and at the release left the kit's extra rules out.
- The sign-off command runs the partition-level bench on the RTL only. It passed by hand in the simulator on the partition's synthesized and final netlists (8 runs), whose layout has not changed since.
- The hand-off's read-back covers the slow and fast corners, not the typical one.
- The kit's antenna deck is not part of ``make signoff`` and has not been seen to fail on a bad input.
- The top's drop and the partition's were solved separately, and no dynamic drop or current density was examined.
