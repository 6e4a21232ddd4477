Release 1.4
===========

Alturas-EQAM 1.4 is release 1.3 of the sixteen-channel build with metal-only ECO 1 on its top. The ECO bounds the strobe increment: a write of ``CH_INCR`` above ``0x0FFF_FFFF`` (6.5625 Msymbol/s) now ends with ERROR and changes nothing, so no configuration can ask a partition for more RS symbols than its encoder serves. The fix is six spare cells of the top's west strip and 18 rerouted nets on release 1.3's routed top, with no cell added, moved or resized and no base layer changed. The partitions are release 1.3's ``eqam16_part``, unchanged. The top after the ECO is signed off as ``eqam16_top_eco1``. Release 1.0's twelve-channel build and release 1.3 are carried unchanged.

The release is commit 3332292. Every figure here comes from ``make signoff``, ``make handoff`` and ``make release-1.4`` run on a clean checkout of that commit with an empty build folder, recorded in :doc:`../runs/2026-12-27-release-1.4` (where ``make signoff`` ran in two invocations in that checkout, for the reason given there), unless it names another run. The fault and its reproduction are in :doc:`../runs/2026-12-27-eco1-reproduction` and the ECO in :doc:`../runs/2026-12-27-eco1`.

The fault
---------

In releases 1.0 to 1.3 ``CH_INCR`` accepts any 32-bit value. A partition's encoder serves one RS symbol per three-cycle turn, 35 million a second, and four 256-QAM channels fill every turn at 8.06 Msymbol/s each. A partition asked for more keeps taking a beat at every request of the lead timeline, so a channel's six-entry beat buffer overflows and wrong data is encoded and sent at the right time. Its label FIFO also runs empty, and an output strobe then sends the old label again, after which the channel's C is one symbol period longer with no sign at the ports. Above 10.5 Msymbol/s C also exceeds 16 symbol periods. On release 1.3's RTL, four 256-QAM channels of partition 0 at 9 Msymbol/s gave the first stale label at core cycle 4,907 and the first overflow at cycle 5,865 (``make eco1-diagnosis SET=eqam16``). The fault stays in releases 1.0 to 1.3, and the interface tells software for them to keep ``CH_INCR`` at or below the bound.

The fix
-------

The AHB slave's reject term of a captured write gets one more term, ``hwdata_q > 0x0FFF_FFFF`` for a ``CH_INCR`` word, which is an OR of ``hwdata_q[31:28]``. :doc:`spec` (Rate bound) derives the bound: four 256-QAM channels at it use 81% of the encoder's turns and 3.69 cycles per RS symbol, C is 10.0 symbol periods, and it lies above the throughput run's 6.047 Msymbol/s. The change is ``eco/eco1/rtl.patch`` against the frozen RTL. The testbench change is ``eco/eco1/tb.patch`` against the locked testbench: the registers run writes the bound (accepted) and ``0x1000_0000`` and ``0xFFFF_FFFF`` (ERROR, register unchanged), and the throughput run puts the four channels of partition 0 at the bound with 256-QAM and the depths (8,16), (128,1), (32,4) and (16,8). Make applies both patches to a copy under ``build/eqam16/eco1/src``, so that main's RTL, testbench and layout scripts stay as they are and release 1.3 is rebuilt byte-identical as the ECO's start. On release 1.3's RTL the registers run fails with four lines (``make eco1-reproduce SET=eqam16``):

::

   write 0x10000000 to 0x11c ended with  OKAY, expected ERROR
   register 0x11c reads 0x10000000, expected 0x0fffffff (mask 0xffffffff)
   write 0xffffffff to 0x11c ended with  OKAY, expected ERROR
   register 0x11c reads 0xffffffff, expected 0x0fffffff (mask 0xffffffff)

The ECO
-------

The patched RTL is synthesized and release 1.3's final netlist is proved against it. The proof fails at 84 points, and the equivalence checker names net ``_00509_``, the output of the slave's reject gate, as one where a single change mends them all. ``eco/eco1/connections.tsv`` maps ``reject | (over & incr_word)`` onto group 09 of the top's west strip, about 320 um from the reject gate, and ``eco/eco1/eco.tcl`` makes its 22 connections on release 1.3's routed database and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Source
   * - spare cells used
     - ``spare_09_nor``, ``spare_09_mux``, ``spare_09_inv0``, ``spare_09_nand0``, ``spare_09_xor``, ``spare_09_andor``
     - connection table, ``make eco1-floorplan SET=eqam16``
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - sign-off frozen check, against release 1.3's DEF
   * - nets rerouted
     - 18 of 17,212: 16 with new pins (six new) and two neighbours
     - sign-off frozen check, DEF comparison
   * - layers touched
     - Metal1 to Metal4 and Via1 to Via3, no base layer, TopMetal2 and TopVia2 unchanged
     - sign-off frozen check (base layers, TopMetal2, TopVia2), the rerouted nets' wires
   * - wire added
     - 1,344 um and 54 vias
     - sign-off routing figures
   * - router violations, antenna nets
     - 0, 0
     - ECO script, sign-off routing and antenna
   * - new term's worst paths (``hclk``, 20 ns)
     - setup +9.075 ns, hold +0.555 ns
     - ECO script's report through ``spare_09_andor/X``
   * - equivalence
     - release 1.3's netlist differs from the patched RTL at ``_00509_``, the ECO's netlist and the patched synthesis equal it
     - ``make eco1-cones eco1-equiv SET=eqam16``, sign-off equiv and rtl

Targets and measured results
----------------------------

Timing is at 105 MHz. Setup is taken at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of uncertainty, and hold at the fast corner with 0.05 ns. Power is taken at the typical corner on the bench's workload run. The top's figures are those of ``eqam16_top_eco1``, and the partition's are release 1.3's ``eqam16_part``, rebuilt byte-identical and signed off again in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - 1.3
     - 1.4
     - Source
   * - partition power
     - at most 12.5 mW
     - 11.62 mW
     - 11.62 mW
     - sign-off power
   * - block power, every partition copy counted
     - at most 70.0 mW
     - 56.62 mW
     - 56.62 mW (56.6217 in both)
     - sign-off power
   * - setup slack
     - at least 0
     - partition +0.545 ns, top +2.029 ns
     - partition +0.545 ns, top +2.029 ns
     - sign-off of each level
   * - hold slack
     - at least 0
     - partition +0.065 ns, top +0.097 ns
     - partition +0.065 ns, top +0.097 ns
     - sign-off of each level
   * - setup and hold slack of the new term (``hclk``)
     - at least 0
     - none
     - +9.075 ns, +0.555 ns
     - ECO script's path report
   * - flat timing across the hierarchy, func and shift, three corners
     - at least 0
     - setup +1.638 ns, hold +0.073 ns
     - setup +1.638 ns, hold +0.073 ns, the same table
     - ``make eco1-checks SET=eqam16`` (flat timing)
   * - registers on port paths against the mean clock arrival
     - within 0.5 ns (``core_clk``), 0.6 ns (``hclk``)
     - top 0.315 ns and 0.279 ns
     - top 0.315 ns and 0.280 ns
     - sign-off clocks
   * - clock transition at every clock-tree pin, every corner and mode
     - at most 0.25 ns
     - partition 0.189 ns, top 0.245 ns
     - partition 0.189 ns, top 0.245 ns
     - ``make eco1-checks SET=eqam16`` (clock slew)
   * - outline
     - partition 1,902,000 um2, top 9,374,000 um2
     - 1,901,952 and 9,373,103 um2
     - the same outlines
     - sign-off goals
   * - static IR drop per rail
     - 2% partition, 1% top
     - 0.027%, 0.052%
     - 0.027%, 0.052%
     - sign-off ir
   * - RS throughput
     - at most 4 cycles per RS symbol
     - 3.0001
     - 3.0002, with partition 0 at the bound
     - throughput run
   * - latency constant C
     - at most 16 symbol periods
     - 160 core cycles, 9.21 symbol periods
     - 160 core cycles, 10.00 symbol periods at the bound, 9.21 at 6.047 Msymbol/s
     - every run
   * - ``CH_INCR`` above ``0x0FFF_FFFF``
     - ERROR, register unchanged
     - accepted
     - ERROR, register unchanged
     - registers run
   * - coverage, lines and branches
     - 90%
     - top 100% and 99.6%
     - top 100% and 99.6%
     - sign-off coverage
   * - mutants caught by the main bench, all and control
     - 85% and 70%
     - top 27 of 30 and 15 of 20
     - top 27 of 30 and 16 of 20
     - ``make release-1.4``
   * - scan chains
     - every chain shifts
     - 21 chains of the top
     - 21 chains of the ECO's final netlist, 19,029 flops
     - ``make eco1-checks SET=eqam16`` (scan shift)
   * - four-state check after reset
     - no unknown control output
     - pass
     - pass on the patched RTL, 9,221 checks
     - ``make eco1-checks SET=eqam16`` (xcheck)
   * - TopMetal2 lines wider than 5 um beside each other over 50 um
     - at least 5 um apart
     - no violation
     - no violation
     - ``make eco1-checks SET=eqam16`` (check-tm2)
   * - hand-off SDC read-back, every level, mode and corner
     - within 5 ps
     - 24 pairs 0.0000 ns apart
     - 12 pairs of release 1.4's set 0.0000 ns apart
     - ``make handoff``
   * - cells added, removed, resized, moved
     - none
     - none
     - none
     - sign-off frozen check and goals
   * - releases 1.0 and 1.3 rebuilt
     - byte-identical to their records
     - byte-identical
     - byte-identical
     - ``make check-release`` of both sets
   * - release bars of the sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels
     - ``make release-1.4``

What the chip receives
----------------------

``make handoff`` writes release 1.4's set in ``build/eqam16/eco1/handoff``: both levels' GDS, LEF, Liberty, netlists, SPEF and an SDC for each mode and corner, with ``MANIFEST_eqam16.sha256`` and the read-back table ``readback_eqam16.txt``. Against release 1.3 the top's LEF and SDC files are unchanged, and its GDS, netlists, SPEF and Liberty changed (:doc:`integration`, Release 1.4). Release 1.3's set is still written to ``build/handoff``.

Design review
-------------

The ECO's first plan was reviewed once, and its findings E1 to E5 are in :doc:`design_review`. E1 and E3 moved the fix from the partition's output stage to a bound in the top's AHB slave below 10.5 Msymbol/s, tested at legal rates in existing runs. E2 is answered by a fix without a flop and by the integration notes' rule for a later spare flop, with no run in this release. E4 is covered by the floorplan check with the connection table and the frozen check. E5 is covered by the clock report, port skew and flat timing against release 1.3 and by the sign-off's DRC and LVS of the GDS streamed in the database's own folder.

Open and known weak
-------------------

- Releases 1.0 to 1.3 keep the unbounded ``CH_INCR``. Their fault is written down in :doc:`spec` (Rate bound) and :doc:`interface`, and left as it is.
- No spare flop was used, so the spare flop rule of the integration notes (an ungated leaf with at most seven loads, E2) has not been run.
- The ECO's start is the released DEF in the sign-off's frozen check, because the sign-off command's database reader is older than the router's database schema. The ECO script itself starts from the released database.
- ``spare_09_low1`` is left as a tie output with no load and no wire after the ECO took all its loads.
- The connection table names release 1.3's instance and net names (``_00509_``, ``_00356_``, ``remap3322``), so it holds only for that database, which ``make signoff`` rebuilds byte-identical.
- The patched testbench reaches the bound only in partition 0 of the throughput run. No run sets a channel between 6.047 Msymbol/s and the bound in the other partitions, and no run exercises a rate above the bound on the patched copy, which the slave refuses.
- As in release 1.3: the partition's hold of +0.065 ns at fast and its setup of +0.545 ns on the shift-mode reset bypass, the top's clock pin at 0.245 ns against 0.25 ns, buffer insertion on a trunk not implemented, fill and density with the chip and unchecked, the kit's antenna deck outside ``make signoff``, the levels' drops solved separately, no dynamic drop, the written SDC read back in the project's timer only, and the timeline accumulators, turn pipeline and stream data still clocked in every cycle.
