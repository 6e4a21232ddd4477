Hand-off constraints at every corner
====================================

The chip times ``eqam_top`` and ``eqam16_top`` with the SDC that ``make handoff`` writes. The project's constraints count every port budget from the mean clock arrival at the level's registers, and name the register nearest that mean as the ``-reference_pin`` of each port delay. That register is chosen in the timer session that writes the file, at the session's corner. Until now the writer ran once a mode at the slow corner, so the written file carried the slow corner's register to every corner, and the read-back checked slow and fast only, against 2% of the period (0.19 ns in func).

These runs were made on a copy of release 1.2's build (the layout of commit 1214253, all four levels routed and signed off), with the scripts of worktree commit a74a32b. No layout or synthesis stage ran, and every stage stamp hashed as before. Make did remake the links in ``build/eqam16/rtl`` to point at the worktree's RTL, whose contents are the same.

Cause
-----

At the fast corner the clock arrivals spread differently, and another register is nearest the mean. At the derivative top the slow corner names ``u_ingress.forward_data[9]`` for ``core_clk``, which is 34 ps ahead of the mean at fast. Arrivals are midway between early and late, in ns, from the hand-off SPEF of each corner:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at ``eqam16_top``
     - slow
     - fast
   * - mean over the registers
     - 2.934
     - 1.184
   * - ``u_ingress.forward_data[9]/CLK``, named at slow
     - 2.935
     - 1.150
   * - ``u_status.g_channel[0].u_error.count[4]/CLK``, named at typical and fast
     - 2.939
     - 1.186

Under the slow file every ``core_clk`` port delay of the top at fast counts from a register whose early arrival is 35 ps and late arrival 39 ps before those of the register that the fast corner names. That is the 0.0665 against 0.0994 ns of hold and the 3.9925 against 4.0275 ns of setup in release 1.2's read-back.

Fix
---

The writer now runs once for each mode and corner, each session with that corner's libraries and hand-off SPEF and, at the top, the partition's Liberty view of the same corner. The files are named ``LEVEL_MODE_CORNER.sdc``, six a level, and the manifest lists them (32 files in each build). The slow files are byte-identical to release 1.2's ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, which leave the folder. The manifest now fails on a file in a level folder that the hand-off does not write.

The read-back times every level, mode and corner, 12 pairs a build, each under the corner's written SDC and under the project's constraints on the same netlist and SPEF. A pair passes when the worst setup, the worst hold, each path group's worst setup and hold, and the worst slack from inputs and to outputs agree within 5 ps. The period, the unannotated and partly annotated drivers and the unconstrained endpoints must be equal. The header of ``readback.txt`` and ``readback_eqam16.txt`` states this bar.

Read-back
---------

Each cell holds release 1.2's written SDC, the new written SDC and the project's constraints, in ns. Release 1.2 read back no typical corner. The project's figures at slow and fast are those of release 1.2's read-back.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Hold
     - Most apart (1.2 / now)
   * - eqam_part
     - func
     - slow
     - 1.7871 / 1.7871 / 1.7871
     - 0.3065 / 0.3065 / 0.3065
     - 0.0000 / 0.0000
   * - eqam_part
     - func
     - typ
     - n/a / 2.5076 / 2.5076
     - n/a / 0.1826 / 0.1826
     - n/a / 0.0000
   * - eqam_part
     - func
     - fast
     - 2.8770 / 2.8829 / 2.8829
     - 0.0985 / 0.0985 / 0.0985
     - 0.0361 / 0.0000
   * - eqam_part
     - shift
     - slow
     - 0.9779 / 0.9779 / 0.9779
     - 0.3065 / 0.3065 / 0.3065
     - 0.0000 / 0.0000
   * - eqam_part
     - shift
     - typ
     - n/a / 2.0626 / 2.0626
     - n/a / 0.1826 / 0.1826
     - n/a / 0.0000
   * - eqam_part
     - shift
     - fast
     - 2.6350 / 2.6350 / 2.6350
     - 0.0986 / 0.0986 / 0.0986
     - 0.0361 / 0.0000
   * - eqam_top
     - func
     - slow
     - 2.0727 / 2.0727 / 2.0727
     - 0.2905 / 0.2905 / 0.2905
     - 0.0000 / 0.0000
   * - eqam_top
     - func
     - typ
     - n/a / 3.3810 / 3.3810
     - n/a / 0.1733 / 0.1733
     - n/a / 0.0000
   * - eqam_top
     - func
     - fast
     - 3.9522 / 3.9421 / 3.9421
     - 0.0880 / 0.0858 / 0.0858
     - 0.0112 / 0.0000
   * - eqam_top
     - shift
     - slow
     - 5.2496 / 5.2496 / 5.2496
     - 0.2905 / 0.2905 / 0.2905
     - 0.0000 / 0.0000
   * - eqam_top
     - shift
     - typ
     - n/a / 6.8190 / 6.8190
     - n/a / 0.1733 / 0.1733
     - n/a / 0.0000
   * - eqam_top
     - shift
     - fast
     - 7.6366 / 7.6366 / 7.6366
     - 0.0880 / 0.0858 / 0.0858
     - 0.0111 / 0.0000
   * - eqam16_part
     - func
     - slow
     - 1.5489 / 1.5489 / 1.5489
     - 0.2667 / 0.2667 / 0.2667
     - 0.0000 / 0.0000
   * - eqam16_part
     - func
     - typ
     - n/a / 2.3335 / 2.3335
     - n/a / 0.1661 / 0.1661
     - n/a / 0.0000
   * - eqam16_part
     - func
     - fast
     - 2.7986 / 2.8107 / 2.8107
     - 0.0895 / 0.0895 / 0.0895
     - 0.0121 / 0.0000
   * - eqam16_part
     - shift
     - slow
     - 0.9490 / 0.9490 / 0.9490
     - 0.2666 / 0.2666 / 0.2666
     - 0.0000 / 0.0000
   * - eqam16_part
     - shift
     - typ
     - n/a / 2.0006 / 2.0006
     - n/a / 0.1661 / 0.1661
     - n/a / 0.0000
   * - eqam16_part
     - shift
     - fast
     - 2.5598 / 2.5598 / 2.5598
     - 0.0895 / 0.0895 / 0.0895
     - 0.0122 / 0.0000
   * - eqam16_top
     - func
     - slow
     - 2.2437 / 2.2437 / 2.2437
     - 0.2414 / 0.2414 / 0.2414
     - 0.0000 / 0.0000
   * - eqam16_top
     - func
     - typ
     - n/a / 3.4831 / 3.4831
     - n/a / 0.1549 / 0.1549
     - n/a / 0.0000
   * - eqam16_top
     - func
     - fast
     - 3.9925 / 4.0275 / 4.0275
     - 0.0665 / 0.0994 / 0.0994
     - 0.0387 / 0.0000
   * - eqam16_top
     - shift
     - slow
     - 5.2179 / 5.2179 / 5.2179
     - 0.2415 / 0.2415 / 0.2415
     - 0.0000 / 0.0000
   * - eqam16_top
     - shift
     - typ
     - n/a / 6.9634 / 6.9634
     - n/a / 0.1548 / 0.1548
     - n/a / 0.0000
   * - eqam16_top
     - shift
     - fast
     - 7.8992 / 7.9153 / 7.9153
     - 0.0665 / 0.0994 / 0.0994
     - 0.0351 / 0.0000

Every pair now gives the same figures to 0.1 ps, the resolution of the reports. ``make handoff`` from an empty hand-off folder took 129 s, against 92 s for release 1.2's, for 24 writer sessions and 48 read-back sessions.

Self-tests
----------

``make handoff-sdc-selftest handoff-checks-selftest`` passed in both builds. The new case times the top at the fast corner under its slow-corner SDC and expects the compare to fail on a hold figure. In the derivative it fails on ten figures, among them::

    handoff: eqam16_top func fast_1p32V_m40C: hold_group_core_clk_ns written 0.0665, project 0.0994 (0.0329 ns apart, more than 0.0050)
    handoff: eqam16_top func fast_1p32V_m40C: hold_ns written 0.0665, project 0.0994 (0.0329 ns apart, more than 0.0050)

The manifest's new check fails on a folder that holds an old per-mode file, and both targets end as they should::

    handoff-sdc-selftest: every bad input failed as expected
    handoff: build/handoff/work/checks_selftest/folder/eqam16_part_func.sdc is not of this hand-off
    handoff-checks-selftest: every bad input failed as expected

Release 1.0's worst hold moves by only 2.2 ps (0.0880 against 0.0858 ns), inside the bar, so its compare fails on the ``core_clk`` hold group and the hold to outputs, among six figures::

    handoff: eqam_top func fast_1p32V_m40C: hold_group_core_clk_ns written 0.1055, project 0.0954 (0.0101 ns apart, more than 0.0050)
    handoff: eqam_top func fast_1p32V_m40C: hold_to_outputs_ns written 0.1093, project 0.1205 (0.0112 ns apart, more than 0.0050)

With the bar set back to 0.19 ns (``HANDOFF_TOLERANCE_NS=0.19``) the same compare passes and the self-test stops::

    handoff self-test: expected exit 1 and ': hold_[a-z_]*ns written', got exit 0, see build/handoff/work/selftest/wrong_corner.compare

The earlier cases (no output delays, an 8 ns clock, an unfinished report, the project's file as plain SDC, an abstract without obstructions, a netlist with supplies, parasitics of swapped corners) fail as before.

Other differences
-----------------

Once each corner had its own file, the read-back showed no other difference. Because a worst slack can hide a lost setting on other paths, the two SDCs were also compared endpoint by endpoint at all 24 levels, modes and corners, in router sessions as in the read-back. Every endpoint's worst setup and hold slack agreed to 0.01 ps (12,978 setup and 12,885 hold endpoints at the derivative top in func), and so did the max slew, capacitance and fanout reports. The written text holds each setting of the project's files: the clocks and their uncertainty, the derivative's clock-path slew limit, propagated clocks, case analysis on ``scan_en`` and ``test_mode``, the 5% derates, driving cells (with the zero input transition that the project's lines leave), loads as pin loads, the fanout limit, every port delay with its register, and the max-delay and false-path exceptions. The writer therefore needed no other fix, and no fault was found in either build's constraints, so nothing is recorded against release 1.0.

Both files leave the same endpoints unconstrained at the tops, which the read-back counts as equal: ``ahb_htrans[0]`` in func (an input that drives nothing), and in shift also the four partitions' ``rst_n`` pins.

In OpenROAD itself, on the final DEF with the kit's LEF, the derivative top at slow and fast and the partition at fast gave the same worst setup and hold under the written file as under the project's constraints, within 0.4 ps. OpenROAD's branch of the constraint helper chose another register than the router's in two of these (the partition's ``core_clk`` at fast, the top's ``hclk`` at slow), which moved no figure by more than that.

Not checked
-----------

The written files were not timed in the chip's own timer. The integration notes still describe one SDC a mode and the 2% read-back, and the runs table has no row for this run.
