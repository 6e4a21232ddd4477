Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. A second reading of the plan added cases 12 to 16, and the first synthesis case 17. Each row gives the failing case, the fix that went into :doc:`spec` and :doc:`interface`, and the test or run that covers it. Test names are the testbench runs listed in ``tb/README.rst`` and, for the runs added by the patched testbench, ``tests/bench/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 64-QAM beat at depth (8,16) split by the last RS block of a frame, six check symbols and the 42-bit trailer leaves its last byte about 20 symbol periods after its first bit is needed, so no single byte can carry one latency constant.
     - high
     - A byte's interleaver delay is that of an ideal encoder with no latency, computed by the reference model. C is what the implementation adds, 160 core cycles for every byte.
     - C measured on every byte of every run, with runs at (8,16) through the last block of a frame at both QAM orders
   * - 2
     - Sixteen channels released by one reset ask for a beat in the same cycle. A port that takes one beat a cycle serves the 16th fifteen cycles late, and a short window gives null packets.
     - high
     - A ready for every channel, a 32-cycle deadline for each request, and C stated for a beat presented in the first cycle its ready is high.
     - 16 identical channels released by one core reset, no null packet
   * - 3
     - A mux that sends one channel's 47 beats back to back under a ready that is always high loses 46 of them.
     - high
     - ``st_ready`` for each channel. A beat moves on ``st_valid`` and ``st_ready[st_chan]``.
     - mux model with the port rules and an assertion that no beat is taken without its ready
   * - 4
     - A beat held across a core reset shifts the packet count by one, and every later packet becomes a null packet.
     - high
     - An error at a packet's first beat gives a null packet, a later one fills the slot, and the channel resynchronizes on the next start of packet. The same runs after enable and reset.
     - error runs: start of packet at each position 1 to 46, missing start, bad sync byte, missing beat, disable and enable in mid-packet
   * - 5
     - A fabric reset alone disables a channel in the registers while the core keeps running it, and a later depth write reaches the live channel.
     - high
     - Core shadows are also reset by a synchronized ``hresetn``, and every channel's registers are pushed across again after either reset.
     - each reset alone in mid-traffic, then a configuration write and a check of the labels
   * - 6
     - An AHB read of core state during a core reset waits forever for a handshake.
     - high
     - Any access to core state during a core reset ends with ERROR, also one already waiting, except a read that the core has already answered, which may end OKAY with the value sampled before the reset.
     - AHB reads in every cycle of a core reset and in the first cycle after it
   * - 7
     - A write in the first cycle after ``hresetn`` rises is lost behind a two-flop release.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` and resets the slave directly.
     - a read and a write in the first cycle after ``hresetn``
   * - 8
     - A four-cycle turn gives 4.0021 cycles per RS symbol at 256-QAM, over the limit, and the wall-clock figure has no meaning.
     - high
     - A three-cycle turn. The figure is busy cycles over RS symbols, read from ``PERF_BUSY`` and ``PERF_SYMBOLS``.
     - throughput run at 6.047 Msymbol/s on every channel for a whole frame
   * - 9
     - Stream pins at the middle of the column gave the outer partitions one more register each way, so their C differed by two cycles.
     - medium
     - The same register count to every partition, both ways.
     - the spread of C over all 16 channels is at most one cycle
   * - 10
     - Three macros in the north row made the partition 2.4 to 1, against about 2 to 1.
     - medium
     - The context SRAM stands upright between banks 2 and 3, with a stated fallback. Release 1.0, with three banks, lays it flat beside bank 2 (the fallback, :doc:`floorplan`), and the derivative stands it upright.
     - first floorplan and placement, with the floorplan check
   * - 11
     - Three channels per partition had no stated build.
     - medium
     - ``CHANNELS`` in ``eqam_pkg`` sizes every level, and the RTL elaborates with 3.
     - first synthesis of each level at 4 and at 3 channels
   * - 12
     - A beat held for a channel whose ready has dropped blocks the port for all 16 channels, because the mux must hold it.
     - high
     - The mux may withdraw a beat that was not taken and present any channel.
     - disable and deadline in the cycle a beat is presented, the other channels keep running
   * - 13
     - Resynchronization takes the start-of-packet beat that it meant to leave waiting, and has no place to keep it.
     - high
     - The packet that starts there is discarded too (47 beats from its start flag), then the channel waits for the next slot.
     - start of packet at each position 1 to 46, and recovery at the next slot
   * - 14
     - Logic behind the port register lowers ready one cycle late, so a second beat of the same channel is taken about 86 cycles early.
     - high
     - The ready register is cleared on the edge that takes the beat, decoded directly from the port.
     - back-to-back beats of one channel presented in every cycle
   * - 15
     - Disable, depth change and enable written back to back reach the core as one depth change on a running channel.
     - high
     - A configuration write waits until the previous change has been acknowledged, so the core sees every change in order.
     - the three writes back to back, with labels checked from label 0 at the new depth
   * - 16
     - Four channels of a partition aligned on a trellis group need up to 72 cycles of turns, more than the 54-cycle lead of the plan, so the last output FIFO runs empty.
     - high
     - The lead is derived from the worst alignment and is 165 cycles from strobe to strobe (C = 160).
     - the four channels of a partition aligned, with beats presented as late as the deadline allows
   * - 17
     - The top holds about 2,600 ``core_clk`` flops, so its two planned ``core_clk`` chains would hold about 1,300 each, over the limit of about 1,000.
     - low
     - The top has three ``core_clk`` chains of its own (20 scan ports in all).
     - the floorplan check's chain lengths and the scan shift simulation of the top

Sixteen-channel derivative
--------------------------

The plan of the derivative was reviewed in the same way, against the requirements and the whole plan, for faults in ordinary operation, at limits and mode changes, and against the budgets. Its rows are numbered D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's shape rested on strip widths that the plan no longer used. Four partitions about 976 um tall and three 30 um channels make the top 4 x 976 + 3 x 30 = 3,994 um tall, so a 1.7 to 1 shape needs about 2,349 um of width. Strips sized at 52% from about 320,000 um2 of top cells come to only 154 um, which makes the top 1.90 to 1.
     - medium
     - The top's width follows from the 1.7 to 1 shape. The top's cells and routing decide only how the width beside the partitions is split between the west and east strips.
     - the derivative top's floorplan check, which holds its aspect ratio (``make check-floorplan-top SET=eqam16``)
   * - D2
     - Two builds from one RTL had no stated rule. A fix in shared RTL made for the derivative changes release 1.0's netlist and GDS, and a partition instantiated without a parameter override cannot give both 3 and 4 channels.
     - medium
     - A package per build, chosen by the build. Release 1.0's final DEF and GDS must stay equal to the release's by SHA-256. A fault found in shared RTL is fixed for the derivative only and listed against release 1.0 as a candidate ECO.
     - ``make check-release``, which ``make signoff`` runs after release 1.0's sign-off, and its self-test on a changed file
   * - D3
     - The 512x32 has its pins on a long edge, so when it stands upright they face east or west and cannot face the channel. With its register slot in the channel instead, about 93 um of channel would be left for the whole datapath. Its power grid was also taken to be release 1.0's, but release 1.0 lays the context SRAM flat and never built that grid.
     - low
     - The pins face east or west into the slot between the context SRAM and a bank, which holds its registers. The grid over the upright context SRAM is new work, and the grid script stops if any SRAM supply pin has no strap.
     - the derivative partition's power grid with its check of every SRAM supply shape (seen to stop on a floorplan without the context SRAM's grid), its static IR drop at each copy's supply points (sign-off ir), and its placement, routing and LVS at sign-off
   * - D4
     - C was defined two ways. The plan's early latency estimate took C as the whole lead, about 54 cycles, while the derivative gave a lead of 165 cycles and C = 160, five cycles apart against a tolerance of one.
     - low
     - C is counted from capture in the west port register, and the lead is C plus the 5 cycles of the outgoing ready path. The 131-cycle derivation for 16 channels in :doc:`spec` replaces the 54-cycle estimate.
     - C on every byte of every run of the derivative's testbench, its spread over all 16 channels, the four channels of a partition aligned on a trellis group, and ``LATENCY`` read as 160

The derivative's main figures were recomputed and hold. With a 10 um keep-out counted on every SRAM, the south row of the partition needs 2 x 794.48 + 201.34 + 30 + 100 = 1,920.30 um, and the 52% rule gives a partition about 1,951.7 um wide, from about 370,000 um2 of cells (release 1.0's 285,821 um2 scaled by the first synthesis, 18,021 against 13,982 cells) and 1,192,962 um2 of SRAMs with keep-outs (4 x 794.48 x 346.46 + 456.64 x 201.34), 1,904,501 um2 of core at 2 to 1. The 105 MHz clock is 12.8% above the 93.07 MHz that four 256-QAM channels need, C is 9.2 symbol periods at 6.047 Msymbol/s against the limit of 16, and a channel mouth of about 283 um (976 - 2 x 346.46) gives the partition's 220 west-edge pins about 1.3 um each and its 36 symbol pins about 7.9 um each.

Power recovery of the derivative
--------------------------------

The plan for release 1.2, which brings the derivative to 12.5 mW a partition and 70.0 mW for the block on the sustained workload, was reviewed once against the requirements and the whole plan, with the split of the 7.66 mW cut between the levels and the saving of gating the top's held registers recomputed. Its rows are numbered P1 to P4, and the runs are in :doc:`../runs/2026-12-26-power-recovery`.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Changes were to be judged at placement, where the clocks are ideal. The top's 748 clock buffers (5.70 mW), the partition's 2.52 ns insertion, the 555 hold buffers and the upsized cells do not exist there, so three of the five candidates show no change by construction, and a clock gate shows only its registers' clock pins, not the leaf buffers below it.
     - high
     - Each change is judged alone after clock tree synthesis and hold repair, on placement parasitics, the partition first and the top on the partition's new view. The routed, extracted figure of sign-off is the final one.
     - ``make stage-power`` on the clock tree stage of each variant, the table of changes in the power run record, and the sign-off power of the routed levels
   * - P2
     - The block target rests on the partitions. At 12.5 mW a partition saves 4 x 1.38 = 5.52 mW of the 7.66 mW, and even without its whole clock network (5.70 mW) the top would leave 71.96 mW. The plan's one partition lever, its insertion, was said to come from the SRAM read path, which closes at slow without a lead. The lead serves the SRAM inputs' hold.
     - high
     - The partition's breakdown comes first and names its own candidates. The read-data registers of the banks and the context SRAM and the configuration registers at the pin edge go behind gates. The tree is left as the clock-path transition limit and the hold of the SRAM inputs set it.
     - the partition's breakdown by group and instance with gate enable fractions, and its routed power against 12.5 mW (sign-off power)
   * - P3
     - A counter written as ``if (event) count <= count + 1`` behind a gate enabled by the same event keeps the count under a mutant of either enable, and a mutant that cuts ``scan_en`` from a gate's test enable is never seen, because every functional run holds ``scan_en`` low.
     - medium
     - A register behind a gate loads in every cycle that its gate is open, so the gate is its only enable. New runs raise ``scan_en`` and see the gated registers load.
     - the extra benches ``eqam16_gating_tb`` and ``eqam16_part_gating_tb`` (``tests/gating/README.rst``), and the mutants of both derivative levels at the release bars
   * - P4
     - ``top_status`` is shared, and a switch inside it for the derivative could rename release 1.0's counter flops, so that release 1.0's DEF and GDS differ from their record. The comparison ran only in ``make signoff``, outside CI.
     - medium
     - Every change for the derivative is its own copy under ``rtl/eqam16/``, its constraints and its layout scripts. Shared RTL, the ``clock_gate`` wrapper, the synthesis script and the common flow scripts do not change. CI compares release 1.0's synthesized netlists with ``runs/release-1.0-netlists.sha256``.
     - ``make check-release-netlists`` in CI, seen to fail on a register renamed in the shared ``top_status``, and ``make check-release`` for release 1.0 in the clean ``make signoff``

Hand-off fidelity, spare cells and fill
---------------------------------------

The plan for release 1.3 first handed the derivative off filled, with the kit's density rules in each level's sign-off. It was reviewed once by reading the plan, the released scripts and the kit's density deck and fill scripts. Fill was then left to the chip and the constraint rules were rewritten. Its rows are numbered T1 to T5, and the runs are in :doc:`../runs/2026-12-27-handoff-corners` and :doc:`../runs/2026-12-27-spare-cells`.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - SRAMs cover 59.7% of the partition and hold no Metal5, so the grid's straps give 106,689 um2 of Metal5 there. The 35% minimum would need 72.9% Metal5 over the rest, against at most 50.4% for the platform's fill pattern. TopMetal1 reaches about 19.8% against 25%, the partition has no TopMetal2, and Activ is estimated at 30.5 to 32% against 35%. The top inherits most of this.
     - high
     - Fill and density stay with the chip. The integration notes say that the block is handed off unfilled and that fill over the SRAMs on Metal5 and TopMetal1 is allowed.
     - no run in release 1.3; the decision is in :doc:`integration` (Fill)
   * - T2
     - The router's density fill has no Activ or GatPoly layer and fills TopMetal2 too, against the top's 8 um straps. The kit's fill script fills only inside a seal ring, names its fill cells without the level's name, and turns TopMetal1 and TopMetal2 off only together.
     - high
     - As T1.
     - no run
   * - T3
     - The partition's core equals its die, so its fill would reach the outline, closer to the top's wires than the kit's fill spacing (0.42 um, 3 um on TopMetal1).
     - medium
     - As T1, and the integration notes give the fill spacing that the chip's fill must keep next to a partition edge.
     - ``make fill-edge-gap SET=eqam16`` on the top's GDS (closest top wire 0.14 um on Metal2 and Metal4, 1.4 um on TopMetal1); no fill was run
   * - T4
     - The port budgets count from the mean clock arrival in the writing session's corner. One SDC per mode, written at slow, kept the slow reference at fast, and the derivative top's hold at fast read 0.0665 ns under it against 0.0994 ns under the project's constraints, inside a tolerance of 0.19 ns.
     - medium
     - One written SDC per mode and corner, read back within 5 ps at every level, mode and corner of both builds, each path group included.
     - ``make handoff`` read-back of release 1.3 (24 pairs), and ``make handoff-sdc-selftest``, which fails on the top timed at fast under its slow-corner SDC
   * - T5
     - The constraints are part of each level's synthesis and layout stamps, so a fix to release 1.0's constraints would rebuild release 1.0, while the draft allowed only layout scripts, the writer and sign-off configuration to change.
     - medium
     - The derivative's own constraints may change, with its layout rebuilt. A fault in release 1.0's constraints is written down against release 1.0 and left as it is.
     - the read-back found no fault in either build's constraints; CI's comparison of release 1.0's netlists and ``make check-release`` in the clean ``make signoff``

Metal-only ECO 1 (release 1.4)
------------------------------

The first plan for ECO 1 put the rate check in the partition's output stage, with a spare flop to mute a channel that ran dry. It was reviewed once by working over-rate cases through the partition's RTL, the released clock tree and the spare grid. The fix then moved to the top's AHB slave as a bound on ``CH_INCR``, which needs no flop and leaves the partition as released. Its rows are numbered E1 to E5. The reproduction is in :doc:`../runs/2026-12-27-eco1-reproduction`, the ECO in :doc:`../runs/2026-12-27-eco1` and the release in :doc:`../runs/2026-12-27-release-1.4`. The ECO's make targets named below run at commit 4b2657c.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - One 256-QAM channel at 24 Msymbol/s beside three at 5.36 Msymbol/s. Requests follow the lead timeline with no back-pressure, about 250 bits are in flight between a beat's store and its labels, and the six-entry beat buffer (192 bits) overflows about 80 cycles after the output timeline starts, about 170 cycles before the first underrun. Wrong labels leave at exactly C before any mute could act.
     - high
     - A write of ``CH_INCR`` above ``0x0FFF_FFFF`` ends with ERROR, so no accepted configuration asks a partition for more than 81% of its encoder's turns, and the partition does not change.
     - the patched registers run, which fails on release 1.3's RTL, and the throughput run with partition 0 at the bound, both in the patched bench; the over-rate diagnosis run on release 1.3's RTL
   * - E2
     - The partition's tree is built in clusters of eight under a fanout limit of eight, so a spare flop on the nearest leaf is its ninth load, and splitting the leaf moves a sink that the frozen tree holds. Most output-stage registers sit behind ``u_slot_gate`` or ``u_fifo_gate``, where a mute flop would not load in the cycle of an underrun.
     - high
     - The fix uses no flop. A later fix with a spare flop takes an ungated ``core_clk`` leaf with at most seven loads, and a data or reset net at its fanout limit gets a spare ``buf_8`` (:doc:`integration`, Spare cells and metal-only fixes).
     - no run, since release 1.4 uses no flop
   * - E3
     - The bench records C in symbol periods for every byte, and 160 core cycles are 36.6 symbol periods at 24 Msymbol/s against the goal of 16. The top's bench already has the twelve runs that the sign-off command allows, and an extra bench does not count at a release.
     - high
     - The bound lies below 10.5 Msymbol/s as well as inside the encoder's capacity, the new tests run at legal rates only, and they go into existing runs of the patched bench.
     - ``make release-1.4`` with the latency goal, on the patched bench
   * - E4
     - Only the three spare groups at x = 1,575 um lie over the output stage, and one mapping of the draft's fix takes every logic cell of a group but the strong buffer, about 725 um from a channel's pin register, with nothing left for hold or load fixes.
     - medium
     - The fix moved to the AHB slave: six cells of group 09, about 320 um from the slave's reject gate, named in the ECO's connection table.
     - ``make eco1-floorplan`` (spare rules with the table) and the sign-off's frozen check of ``eqam16_top_eco1``
   * - E5
     - The detailed router moves neighbouring wires of a routed database, and the top's frozen clock tree has a port skew of 0.315 of 0.5 ns. A DEF streamed from another folder loses its signal vias with warnings only.
     - medium
     - The run record compares the clock report, the port skew and flat timing after the ECO with release 1.3's, and the GDS is streamed from the DEF in the database's own folder and checked by the sign-off's DRC and LVS.
     - the sign-off of ``eqam16_top_eco1``, ``make clock-report`` and ``make flat-timing`` on the ECO level (:doc:`../runs/2026-12-27-eco1`)

Faults mended in release 1.5
----------------------------

Five faults of the shared RTL were seen at the top's ports of releases 1.0 to 1.4 and are mended in both builds in release 1.5, which lays out every level again. Each row names the bench test that fails on the RTL before the mends (``make bench-reproduce``, commit 6e35988) and passes after them. Their rows are numbered F1 to F5, and the runs are in :doc:`../runs/2026-12-27-faults`.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A slot that the top answers (a null packet after a missed deadline, or the wait after a count) ends with position 46, and the same trellis group requests the next slot's position 0. When a checked beat of a partition-mate takes the forward register in the cycle after, the top's fill beat for position 46 waits, and the ready for position 0 rises one or two cycles late, so C is 158 or 157 for a mux that presents in the first cycle of its ready.
     - high
     - The top's answer to position 46 is granted in the cycle the request for position 0 arrives, whatever else the partition receives. A fill beat that cannot use the forward register waits in a bit of its own ahead of the checked beats, which queue in arrival order (:doc:`spec`, Normal operation).
     - ``ready_after_null`` in both builds, with partition-mate beats presented against the top's answer
   * - F2
     - After a core reset, fabric accesses back to back take the crossing every time it comes free, so the register push waits and every channel but the first stays stopped as long as the accesses go on.
     - high
     - Every configuration write and core read carries one waiting channel's push, so every handshake pushes at least one channel and no access waits longer (:doc:`interface`, Resets).
     - ``restart_under_traffic`` in both builds, with 400 counter reads and with 300 ``CH_INCR`` writes back to back
   * - F3
     - A core reset during BIST cleared ``A_BIST_EN`` and the memory enables together, with an SRAM operation in the cycle before.
     - high
     - ``A_BIST_EN`` has no reset and falls on the edge after the memory enables (:doc:`spec`, BIST).
     - ``reset_in_bist`` in both builds, with twelve core resets through March C-, where the SRAM models' own check of the idle cycle fails the run
   * - F4
     - A core read answered by the core just before a core reset ended OKAY with 0, because the reset cleared the read data while the fabric was still taking it.
     - medium
     - The read data has no reset and loads only when the core samples a register, so an answered read ends OKAY with the value sampled before the reset, at one of the first three ``hclk`` edges after ``rst_n`` falls (:doc:`interface`, Accesses during a crossing or a reset).
     - ``reset_in_read`` in both builds, with the fall of ``rst_n`` swept over 100 ns around the end of the read
   * - F5
     - The twelve-channel build and the derivative's RTL before release 1.4 accepted a ``CH_INCR`` above the rate bound, after which a partition sent stale labels.
     - high
     - Both builds' AHB slaves reject an increment above ``0x0FFF_FFFF`` (:doc:`spec`, Rate bound).
     - ``rate_bound`` in both builds at 9 and 12 Msymbol/s, and the registers run's writes at and above the bound
