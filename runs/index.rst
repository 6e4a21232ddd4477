Runs
====

One row for each run that decided something. Slack is the worst over the corners and modes that the run timed, setup then hold, in ns. Overflow is global-route overflow in tracks and DRC is the router's violation count after detailed routing. Area is standard-cell area.

``signoff.csv`` holds the main figures of the last whole sign-off of each level. The sign-off command writes it when run with ``--record``, and its record check compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`2026-12-25-first-synthesis`, 4 channels
     - part / top
     - synthesis
     - -0.330 / -0.155
     - n/a
     - n/a
     - n/a
     - n/a
     - 315,696 / 303,086
   * - :doc:`2026-12-25-first-synthesis`, 3 channels
     - part / top
     - synthesis
     - -0.240 / -0.286
     - n/a
     - n/a
     - n/a
     - n/a
     - 247,035 / 244,787
   * - :doc:`2026-12-25-first-placement`
     - part
     - placement
     - +1.236
     - 0
     - n/a
     - n/a
     - n/a
     - 285,821 (54.1%)
   * - :doc:`2026-12-25-first-placement`
     - top
     - placement
     - +2.144
     - 0
     - n/a
     - n/a
     - n/a
     - 22.8% of the strips
   * - :doc:`2026-12-25-first-route`
     - part
     - GDS, full sign-off
     - +1.005
     - 0
     - +0.091
     - 4 (first pass 1,059)
     - 0
     - 315,245
   * - :doc:`2026-12-25-first-route`
     - top
     - GDS, full sign-off
     - +2.058
     - 0
     - +0.094
     - 0 (first pass 7,875)
     - 0
     - 361,799
   * - :doc:`2026-12-25-flat-timing`
     - flat
     - flat timing of the routed levels
     - +1.914
     - 0
     - +0.076
     - n/a
     - n/a
     - n/a
   * - :doc:`2026-12-25-supply-and-tm2`
     - part / top
     - ir at the top's supply points, TopMetal2 spacing
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (TM2.bR)
     - n/a
   * - :doc:`2026-12-26-signoff`
     - part / top
     - whole sign-off, SIGNOFF PASS at both levels
     - +1.005 / +2.058
     - 0 / 0
     - +0.091 / +0.094
     - 0 / 0
     - 0 / 0
     - 315,245 / 361,799
   * - :doc:`2026-12-26-release`
     - part / top
     - ``make signoff``, ``make handoff`` and ``make release`` from a clean checkout, release 1.0
     - +1.005 / +2.118
     - 0 / 0
     - +0.091 / +0.086
     - 0 / 0
     - 0 / 0
     - 315,245 / 363,900
   * - :doc:`2026-12-26-derivative-first-synthesis`
     - eqam16 part / top
     - synthesis
     - +1.183 / +1.218
     - n/a
     - n/a
     - n/a
     - n/a
     - 309,926 / 302,880
   * - :doc:`2026-12-26-derivative-placement`
     - eqam16 part / top
     - placement
     - +1.185 / +2.517
     - 0 / 0
     - n/a
     - n/a
     - n/a
     - 51.9% / 23.9% of the strips at floorplan
   * - :doc:`2026-12-26-derivative-route`
     - eqam16 part / top
     - GDS, ECO
     - +1.441 / +1.586
     - 0 / 0
     - +0.071 / +0.070
     - 0 / 0
     - 0 / 0
     - n/a
   * - :doc:`2026-12-26-derivative-signoff`
     - eqam16 part / top
     - whole sign-off, SIGNOFF PASS at both levels in ``make signoff`` from a clean checkout, after release 1.0's levels
     - +1.291 / +1.683
     - 0 / 0
     - +0.063 / +0.083
     - 0 / 0
     - 0 / 0
     - 397,248 / 411,265
   * - :doc:`2026-12-26-top-clock-balance`
     - eqam16 top
     - tree builder given 0.9 ns more partition insertion, GDS, whole sign-off with ``--record``, flat timing
     - +2.377
     - 0
     - +0.109
     - 0
     - 0
     - 402,051
   * - :doc:`2026-12-26-release-1.1`
     - eqam16 part / top
     - release 1.1: ``make signoff`` of all four levels, ``make handoff`` and ``make release SET=eqam16`` from a clean checkout of b8c9afb, SIGNOFF PASS at every level and at the release bars
     - +1.291 / +2.377
     - 0 / 0
     - +0.063 / +0.109
     - 0 / 0
     - 0 / 0
     - 397,248 / 402,051
   * - :doc:`2026-12-26-power-recovery`
     - eqam16 part / top
     - clock gates on held registers, each change judged at the clock tree stage, routed clock-slew repair, top view offset 0.6 ns, whole sign-off of both levels with ``--record`` (SIGNOFF PASS, 11.74 mW and 57.58 mW)
     - +0.957 / +2.296
     - 0 / 0
     - +0.080 / +0.094
     - 0 / 0
     - 0 / 0
     - 398,843 / 386,870
   * - :doc:`2026-12-26-release-1.2`
     - eqam16 part / top
     - release 1.2: ``make signoff`` of all four levels, ``make handoff`` and ``make release SET=eqam16`` from a clean checkout of 1214253, SIGNOFF PASS at every level and at the release bars (a first candidate, 5bdb0bb, stopped on the constraint check)
     - +0.957 / +2.296
     - 0 / 0
     - +0.080 / +0.094
     - 0 / 0
     - 0 / 0
     - 398,843 / 386,870
   * - :doc:`2026-12-27-handoff-corners`
     - all four levels
     - hand-off SDC written at each corner and read back at 5 ps on release 1.2's build: 24 pairs 0.0000 ns apart (top hold at fast 0.0665 ns under the old slow-corner SDC)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`2026-12-27-spare-cells`
     - eqam16 part / top
     - spare cells in both levels and the top rebalanced (view offset 0.7 ns from trials at 0.5, 0.6 and 0.7 ns); whole sign-off of both levels recorded, SIGNOFF PASS
     - +0.545 / +2.029
     - 0 / 0
     - +0.065 / +0.097
     - 0 / 0
     - 0 / 0
     - 404,471 / 384,693
   * - :doc:`2026-12-27-ci-time`
     - part / top, both builds
     - ``make ci`` on clean clones, release 1.0's long function groups left out while its netlists and function inputs equal their records, the derivative top's mutants first (1,923 s before, 1,295 s after)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`2026-12-27-release-1.3`
     - eqam16 part / top
     - release 1.3: ``make signoff`` of all four levels, ``make handoff`` and ``make release SET=eqam16`` from a clean checkout of a9e25c9, SIGNOFF PASS at every level and at the release bars, read-back within 5 ps everywhere
     - +0.545 / +2.029
     - 0 / 0
     - +0.065 / +0.097
     - 0 / 0
     - 0 / 0
     - 404,471 / 384,693
   * - :doc:`2026-12-27-eco1-reproduction`
     - eqam16 top
     - ECO 1's patched testbench on release 1.3's RTL (registers run fails on the writes above ``0x0FFF_FFFF``) and the over-rate diagnosis run (stale labels and beat buffer overflow in partition 0 at 9 Msymbol/s); the patched bench on the patched copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`2026-12-27-eco1`
     - eqam16 top after ECO 1
     - ECO 1 on release 1.3's routed top: six spare cells of group 09, 18 nets rerouted, no cell added, removed, resized or moved; physical groups of the sign-off pass, clock and flat timing as release 1.3's
     - +2.029
     - 0
     - +0.097
     - 0
     - 0
     - 384,693
   * - :doc:`2026-12-27-ci-eco1`
     - part / top, both builds, eqam16 top after ECO 1
     - ``make ci`` on a clean clone with the ECO level's lock, design, bench, coverage and mutants, and release 1.3's long function groups left out while its netlists and function inputs equal their new records (1,281 s before, 1,278 and 1,164 s after)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`2026-12-27-release-1.4`
     - eqam16 part / top after ECO 1
     - release 1.4: ``make signoff`` of all five levels (in two invocations in one clean checkout of 3332292), ``make handoff`` and ``make release-1.4``, SIGNOFF PASS at every level and at the release bars, read-back within 5 ps
     - +0.545 / +2.029
     - 0 / 0
     - +0.065 / +0.097
     - 0 / 0
     - 0 / 0
     - 404,471 / 384,693
   * - :doc:`2026-12-27-faults`
     - eqam and eqam16 tops
     - the five fault tests of the patched bench on the RTL before the mends (each fails in both builds, ``make bench-reproduce``) and after them (each passes), with directed benches of the ingress and the crossing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`2026-12-28-release-1.5`
     - eqam part / top, eqam16 part / top
     - release 1.5: both builds laid out again from an empty build folder, whole sign-off with ``--record`` of all four levels (SIGNOFF PASS), the project's checks, ``make handoff`` (24 pairs at 0.0000 ns) and the release bars (SIGNOFF PASS at all four levels)
     - +1.043 / +2.355, +1.045 / +1.624
     - 0
     - +0.084 / +0.091, +0.082 / +0.075
     - 0
     - 0
     - 317,535 / 369,689, 402,135 / 434,707
   * - :doc:`2026-12-28-clean-signoff-1.5`
     - eqam part / top, eqam16 part / top
     - ``make signoff`` on a clean checkout of 57c16b3 with an empty build folder and ``HOME``: SIGNOFF PASS at all four levels, both builds byte-identical to release 1.5's records (8,083 s), and ``make handoff`` with 24 pairs at 0.0000 ns
     - +1.043 / +2.355, +1.045 / +1.624
     - 0
     - +0.084 / +0.091, +0.082 / +0.075
     - 0
     - 0
     - 317,535 / 369,689, 402,135 / 434,707
   * - :doc:`2026-12-28-bench-queue`
     - eqam part / top, eqam16 part / top
     - the testbench with the forward queue filled in every partition and a slow channel's restart: the release bars of all four levels on release 1.5's layouts (SIGNOFF PASS), derivative top mutants 28 of 30 and 17 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`2026-12-28-antenna`
     - eqam and eqam16 tops
     - the kit's antenna deck and a stricter variant by hand on release 1.5's top GDS: no marker in either
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
