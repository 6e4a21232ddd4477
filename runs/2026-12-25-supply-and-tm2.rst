Partition supply points and TopMetal2 spacing
=============================================

In the chip each partition copy is fed only where the top's TopMetal2 supply straps (8 um wide, 60 um pitch, horizontal) cross the partition's TopMetal1 straps, through TopMetal1-TopMetal2 vias. Until now the partition's ir check fed each net over the whole length of every TopMetal1 pin, so it could not show the drop along the straps between two crossings. Both checks below ran on the routed layouts of both levels built at 20:46, with the scripts of commit 68c4dca.

Supply points
-------------

``scripts/supply_points.py`` reads the top's routed DEF, takes the TopMetal1-TopMetal2 vias of VDD and VSS that land on a partition copy's TopMetal1 pins, and maps them into the partition's coordinates through the copy's origin and orientation. Every point is checked to lie on a TopMetal2 strap of the top and on one of the partition's own TopMetal1 wires of the same net, and every strap crossing a pin must carry a via. A strap that only grazes the end of a pin is not counted: at ``u_part2`` the VDD strap at y = 1750 um overlaps the pins' top ends by 0.34 um and has no via there. The points are written as a ``[power]`` fragment for the sign-off configuration. ``make supply-points`` writes it again from the routed top, so the fragment follows the top's layout and must be made again whenever the top is routed again.

All four copies are placed N at x = 300 um, at different heights against the 60 um strap pitch. Each copy's points were run through the power and ir checks (``signoff run --only power,ir -j 4``, 11 to 13 minutes each) from a configuration in ``build/checks/ir/`` that includes ``signoff/eqam_part.toml`` and that copy's fragment.

.. list-table::
   :header-rows: 1

   * - Feed
     - Origin (um)
     - VDD points
     - VSS points
     - VDD drop
     - VSS drop
   * - whole TopMetal1 pins (before)
     - n/a
     - 45 pins
     - 45 pins
     - 0.350 mV
     - 0.376 mV (0.0313%)
   * - ``u_part0``
     - (300, 2664.18)
     - 630
     - 630
     - 0.355 mV
     - 0.381 mV (0.0318%)
   * - ``u_part1``
     - (300, 1776.12)
     - 630
     - 675
     - 0.356 mV
     - 0.376 mV (0.0313%)
   * - ``u_part2``
     - (300, 888.06)
     - 630
     - 630
     - 0.355 mV
     - 0.380 mV (0.0317%)
   * - ``u_part3``
     - (300, 0)
     - 675
     - 630
     - 0.356 mV
     - 0.383 mV (0.0319%)

The worst copy is ``u_part3``, by 2 uV, and its fragment is committed as ``signoff/eqam_part.supply.toml`` and included from ``signoff/eqam_part.toml``. The drop is well under the partition's 2%. The real feed adds at most 7 uV, because the worst point (VSS, at ``g_timeline[1].u_timeline.lead_low[1]``, 126.7 um, 423.1 um) is set by the Metal1 rails and lower straps, and at 11.3 mW the current along a TopMetal1 strap between two crossings 60 um apart is small. The copies differ by 7 uV at most, so the choice of copy matters little on this layout.

The top's own ir check needs no such change. Its configuration names no sources, so it feeds VDD and VSS over the top's block pins, and the top's DEF has 117 supply pin shapes, all on TopMetal2, each one a full-width chip strap. That check therefore already feeds the top where the chip's supply arrives. The top's figure in its whole run was 0.077% against its 1%.

TopMetal2 spacing
-----------------

Rule TM2.bR asks 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for more than 50 um. ``scripts/check_tm2_spacing.py`` takes TopMetal2 drawing (134/0), merges it, keeps the parts wider than 5 um by shrinking and growing by 2.5 um, and runs a separation check of every line against those parts with a parallel-run limit just above 50 um. ``make check-tm2`` runs it on both GDS and is one of the sign-off scripts.

.. list-table::
   :header-rows: 1

   * - GDS
     - TopMetal2 shapes
     - Merged / wide
     - Smallest space beside a wide line (run over 50 um)
     - Violations
   * - ``eqam_top``
     - 6,534
     - 117 / 117
     - 22.000 um
     - 0
   * - ``eqam_part``
     - 0
     - n/a
     - n/a
     - 0

The 117 merged polygons are the chip straps, 30 um apart centre to centre. The partition has no TopMetal2, as planned. The top's whole sign-off DRC ran the kit's TM2.bR with recommended rules on and found no marker either.

``make check-tm2-selftest`` writes a GDS from ``tests/tm2/make_gds.py`` with one bad pair (8 um wide, 4 um apart, 60 um side by side) and two legal ones (the same lines offset to a 40 um run, and 3 um wide lines 4 um apart), and passes only when the checker exits 1 with exactly the line in ``tests/tm2/expected.txt``::

   build/checks/tm2/selftest.gds: cell tm2_selftest, TopMetal2 134/0: 6 shapes
   merged polygons 6, wide polygons 4
   violation 1: space 4.000 um between (0.000, 8.000) and (60.000, 12.000), edges (0,8;60,8) | (0,12;60,12)
   minimum space beside a wide line over a run above 50 um: 4.000 um
   check_tm2_spacing: FAIL, 1 violations of TM2.bR

Not checked
-----------

The partition's drop was solved with ideal supplies at the via points, so the top's TopMetal2 drop at those points is not in its figure. The two figures (0.032% and 0.077%) were not solved together, but their sum is far below the 3% per rail. The via resistance between the two grids is left out of both. Only static drop was judged. Current density in ``ir/NET.current.csv`` was not read. The fragment covers the copy with the worst drop on this layout only, and a new top route can change the order of the copies, so the four runs must be repeated after one. The TopMetal2 checker was tried on a wide line beside a narrow one and on lines exactly 5 um wide (one violation and none, as expected), but not on notches within one polygon or on shapes at other angles than 90 degrees.
