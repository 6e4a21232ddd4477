# Alturas-EQAM

Alturas-EQAM is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip, on IHP SG13G2 at 105 MHz. It takes MPEG-2 transport packets from the stream mux on a 32-bit valid/ready port and drives streams of 64-QAM or 256-QAM symbol labels to the modulator bank. Four hardened copies of one encoder partition stand in one column under a top, which holds the stream ingress, the AHB-Lite registers, the clock-domain crossings and the BIST sequencer. Two builds come from the same RTL. The sixteen-channel derivative is the chip's product: `eqam16_part` (four channels, four 1024x64 interleaver banks and an upright 512x32 context SRAM each) under `eqam16_top`, with 20 SRAMs and 144 symbol outputs. Release 1.0 is the twelve-channel build, `eqam_part` (three channels) under `eqam_top`, and stays buildable and unchanged on main.

![eqam16_top, routed](doc/images/eqam16_top_routed.png)

The picture is drawn by `make layout-pictures SET=eqam16` from the routed derivative top, whose layout is that of release 1.1 (commit b8c9afb).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst), the bank map in [doc/bank_map.rst](doc/bank_map.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst). Both builds are described in each of them.

## Targets and results

### Release 1.1, the sixteen-channel derivative

Release 1.1 is commit b8c9afb. Measured at 105 MHz on the derivative, from `make signoff`, `make handoff` and `make release SET=eqam16` run on a clean checkout of that commit with an empty build folder ([runs/2026-12-26-release-1.1.rst](runs/2026-12-26-release-1.1.rst), main figures in `runs/signoff.csv`). The last column names the check or the project's own target that gave each figure, all in those same runs.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | slack >= 0 | partition +1.291 ns (shift), top +2.377 ns (func) | sign-off of each level |
| hold at fast, 0.05 ns uncertainty | slack >= 0 | partition +0.063 ns, top +0.109 ns | sign-off of each level |
| flat timing across the hierarchy, func and shift, three corners | slack >= 0 | setup +2.125 ns (inside a partition), hold +0.092 ns (top register to output port), top to partition +0.347 ns and back +0.330 ns | `make flat-timing SET=eqam16` |
| top's registers against the partitions' port registers | balanced | within about 0.2 ns at every corner (mean 3.51 ns against 3.30 to 3.37 ns at slow) | `make clock-report SET=eqam16` |
| fabric clock 50 MHz, scan shift 25 MHz | met in both modes | met (shift and func timed at every corner) | sign-off of each level |
| stream 3.8 ns, symbols 4.8 ns, AHB 10 ns in and 9 ns out | port budgets in the constraints | sdc, constrained and exceptions pass at both levels | sign-off of each level |
| clock transition at every pin of each clock tree, every corner and mode | 0.25 ns | partition 0.200 ns, top 0.232 ns (`core_clk`) and 0.124 ns (`hclk`), all at slow | `make clock-slew SET=eqam16` |
| outline at RTL freeze, fixed | partition 1,902,000 um2, top 9,374,000 um2, 2 to 1 and 1.7 to 1 | 1,950.24 x 975.24 um (1,901,952 um2, 2.00 to 1), 2,348.16 x 3,991.68 um (9,373,103 um2, 1.70 to 1) | sign-off goals, `make check-floorplan-part check-floorplan-top SET=eqam16` |
| starting utilization in the partition | 52% | 51.9% at floorplan, 54.3% placed | `make check-floorplan-part SET=eqam16` |
| plain channels between partitions | at most 30 um | 30.0 um | `make check-floorplan-top SET=eqam16` |
| static IR drop, per rail | 2% partition, 1% top | 0.028% partition (fed at the 884 VDD and 816 VSS points where the top's straps meet `u_part3`), 0.063% top | sign-off ir |
| TopMetal2 lines wider than 5 um beside each other over 50 um | at least 5 um apart | 0 violations | `make check-tm2 SET=eqam16` |
| RS throughput | at most 4 cycles per RS symbol | 3.0001 | throughput run |
| latency constant C | at most 16 symbol periods | 160 core cycles on every byte, 9.21 symbol periods at 6.047 Msymbol/s, `LATENCY` reads 160 | every run |
| scan chains | about 1,000 flops at most | partition four of 942 to 943, top four of 794 to 795 on `core_clk` and one of 746 on `hclk` | `make check-floorplan-part check-floorplan-top SET=eqam16`, scan shift |
| coverage, all runs together | 90% of lines and branches | partition 100% / 99.3%, top 100% / 99.6% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | partition 29 of 30 / 17 of 20, top 28 of 30 / 17 of 20, the same at the release | sign-off mutants |
| BIST flags seen set by a stuck bit | all 20 | all 20 (0x8007BDEF banks, 0x80084210 context SRAMs) | random-reset runs |
| cells (plan) | about 79,000 | 4 x 16,248 + 14,667 = 79,659 logic cells, 4 x 21,473 + 19,607 = 105,499 placed | sign-off size and placement |
| power on the sustained workload | | partition 13.9 mW, top 77.7 mW | sign-off power |
| withdrawn 2048x64 SRAM in the build and the hand-off | none | none | `make check-withdrawn` |
| release 1.0 and 1.1 rebuilt from this checkout | final DEF and GDS equal to each release's | byte-identical (SHA-256) | `make check-release`, `make check-release SET=eqam16` |
| release bars of the sign-off command | SIGNOFF PASS | SIGNOFF PASS at both levels | `make release SET=eqam16` |

### Release 1.0

Release 1.0 is commit 64d3340. Measured at 105 MHz on the three-channel build, from `make signoff` run on a clean checkout of that commit with an empty build folder ([runs/2026-12-26-release.rst](runs/2026-12-26-release.rst), main figures in `runs/signoff.csv`). The last column names the check or the project's own target that gave each figure, all in that same run.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | slack >= 0 | partition +1.005 ns (shift), top +2.118 ns (func) | sign-off of each level |
| hold at fast, 0.05 ns uncertainty | slack >= 0 | partition +0.091 ns, top +0.086 ns (an AHB input) | sign-off of each level |
| flat timing across the hierarchy, func and shift, three corners | slack >= 0 | setup +1.916 ns, hold +0.086 ns (AHB input), top to partition hold +0.131 ns | `make flat-timing` |
| fabric clock 50 MHz, scan shift 25 MHz | met in both modes | met (shift and func timed at every corner) | sign-off of each level |
| stream 3.8 ns, symbols 4.8 ns, AHB 10 ns in and 9 ns out | port budgets in the constraints | sdc, constrained and exceptions pass at both levels | sign-off of each level |
| outline | partition 1,470,000 um2, top 7,446,000 um2 | 1,713.12 x 858.06 um (1,469,960 um2), 2,113.44 x 3,522.96 um (7,445,565 um2), fixed | sign-off goals |
| starting utilization in the partition | 52% | 52.0% at floorplan, 54.4% placed | `make check-floorplan-part` |
| plain channels between partitions | at most 30 um | 30.0 um | `make check-floorplan-top` |
| static IR drop, per rail | 2% partition, 1% top | 0.032% partition (fed at the 675 VDD and 630 VSS points where the top's straps meet it), 0.069% top (fed over its TopMetal2 straps) | sign-off ir |
| TopMetal2 lines wider than 5 um beside each other over 50 um | at least 5 um apart | 0 violations | `make check-tm2` |
| RS throughput | at most 4 cycles per RS symbol | 3.0004 | throughput run |
| latency constant C | at most 16 symbol periods | 160 core cycles, 9.21 symbol periods at 6.047 Msymbol/s | every run |
| coverage, all runs together | 90% of lines and branches | partition 100% / 99.3%, top 100% / 99.6% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | partition 29 of 30 / 17 of 20 (28 of 30 at a release), top 30 of 30 / 18 of 20 | sign-off mutants |
| placed cells (plan) | about 79,000 | 4 x 16,785 + 16,609 = 83,749 | sign-off placement |
| power on the sustained workload | | partition 11.3 mW, top 77.2 mW | sign-off power |
| withdrawn 2048x64 SRAM in the build and the hand-off | none | none | `make check-withdrawn` |


## Status

### Sixteen-channel derivative

Both derivative levels are **signed off** and released as **1.1** (commit b8c9afb). `make signoff` on a clean checkout of that commit ended in SIGNOFF PASS for `eqam16_part` and `eqam16_top`, after release 1.0's two levels, with both builds' final DEF and GDS byte-identical to their releases' and every project check passing for both builds. `make release SET=eqam16` then passed the sign-off command's release bars at both derivative levels. The release notes are [doc/release-1.1.rst](doc/release-1.1.rst). No item stands in `signoff/pending` or `tb/pending`. `make handoff` builds the derivative's views beside release 1.0's. Commits after b8c9afb change documents only.

The derivative's RTL is frozen at commit 3c7d978, the last change to `rtl/eqam16/`, and the rest of `rtl/` is release 1.0's frozen RTL. At freeze the partition synthesizes to 17,336 cells (309,926 um2 of standard cells) and places as 21,473 cells (397,248 um2). The top synthesizes to 15,689 cells on the partition's view and places as 19,607 cells (402,051 um2). Both outlines are fixed in the floorplan scripts at the figures that the specification derives at freeze, 1,950.24 x 975.24 um (1,901,952 um2) for the partition and 2,348.16 x 3,991.68 um (9,373,103 um2) for the top, and each floorplan stops when a netlist no longer fits it (`make check-outline-selftest SET=eqam16`).

### Release 1.0

Both levels are **signed off** and released as **1.0** (commit 64d3340). `make signoff` on a clean checkout of that commit ended in SIGNOFF PASS for `eqam_part` and then `eqam_top`, and every project check passed. `signoff run --release` then ran on each level, with the result given in [doc/release-1.0.rst](doc/release-1.0.rst). The release notes are [doc/release-1.0.rst](doc/release-1.0.rst), and the chip's integration notes are [doc/integration.rst](doc/integration.rst). Release 1.0's RTL, constraints and layout scripts are unchanged since, and `make signoff` rebuilds its layout and compares its final DEF and GDS with the release's by SHA-256 (`make check-release`). They were byte-identical in the clean run above. No fault in the shared RTL was found while building the derivative, so release 1.0 has no candidate ECO.

Release 1.0's RTL is frozen at commit 3540dd5. At freeze the partition synthesizes to 13,515 cells (242,637 um2 of standard cells) and places as 16,785 cells (315,245 um2). The top synthesizes to 12,611 cells (245,072 um2) and places as 16,609 cells (363,900 um2). Its outlines are fixed at 1,713.12 x 858.06 um and 2,113.44 x 3,522.96 um.

### Closed

- The specification, interface and bank map for both builds, the reference model with its tests, the RTL of both builds from one source (a package per build), and the self-checking testbench of twelve runs in each build, with a partition-level bench for the reset pin in test mode. The simulation models of both SRAMs in `tb/models/` can hold one data bit at 1, so that two runs test BIST against failing banks and failing context SRAMs, and between them every flag of `BIST_RESULT` is seen set in both builds (16 and 20).
- The derivative top's clock tree is balanced against the partitions' port registers to within about 0.2 ns at every corner, from 1 ns before ([runs/2026-12-26-top-clock-balance.rst](runs/2026-12-26-top-clock-balance.rst)).
- Every level of both builds placed, routed and streamed to GDS, the partitions' views for the tops, and the whole sign-off of all four levels in one `make signoff` from a clean checkout, with release 1.0's layout byte-identical to the release's. The partition testbench also runs on each partition's synthesized and final netlists (`make bench-part-netlists`).
- The derivative's floorplan as planned: four banks in two rows facing the channel, the context SRAM upright between banks 2 and 3 facing east into its register slot, its grid joined to its Metal4 pins by stacked vias and checked on every SRAM supply shape, and a top of 1.7 to 1 with its strips split by release 1.0's placement.
- The hand-off set of all four levels (`make handoff`): GDS, LEF, Liberty at three corners, logical and physical netlists, SPEF at three corners, plain SDC of both modes read back against the project's constraints, and a manifest for each build.
- The project's own checks, all passing on both builds: scan shift through every chain at each level, the four-state reset check, the floorplan and scan check of each level with the aspect ratios, the fixed outlines, the supply points against the routed top, the withdrawn-macro check (build and hand-off), the TopMetal2 spacing check, flat timing across the hierarchy in both modes at three corners, the clock report of insertion delay and skew, and for the derivative the slew at every clock-tree pin at every corner and mode. Each has been seen to fail on a bad input (`make flat-timing-selftest`, `check-tm2-selftest`, `check-outline-selftest`, `check-supply-points-selftest`, `check-release-selftest`, `clock-slew-selftest SET=eqam16`, `handoff-sdc-selftest`, `handoff-checks-selftest`, the scan and floorplan tests).

### Open and known weak

Derivative:

- Mutant survivors: top 5, 6, 91, 110 and 113 (28 of 30 caught), and partition 25, 93, 101 and 105. Top 6 needs 32,768 errors on one channel, about 118 million core cycles, and top 113 changes nothing that the specification promises at the ports. The bench's README gives the reason for each.
- The top's tree builder reads the partition's insertion delay with 0.9 ns added, a figure taken from four trial layouts. Its answer to that offset is not monotonic, so the clock report must be read again after any change to the top's netlist or placement.
- The partition's worst hold, +0.063 ns at fast, is under the 0.1 ns that the kit's SRAMs are usually given.
- On the hand-off's parasitics, flat setup from the stream inputs to the top's registers is +2.336 ns and flat hold from the top's registers to the symbol outputs +0.092 ns at fast, 0.04 ns and 0.017 ns under the top's sign-off figures, which come from the sign-off's own extraction.
- Sign-off's electrical check passed the derivative's first routed partition, whose clock pins reached 0.310 ns at the slow corner against the constraints' clock-path limit of 0.25 ns, because its slew items hold pins to the Liberty limits. The project's own clock slew check is what holds the derivative to 0.25 ns.
- The partition's drop was solved at the supply points of each of the four copies, and `u_part3` is the worst by about 1 uV, but the two levels' drops were never solved together. Dynamic drop and current density were not examined.
- The kit's own antenna deck passed on the derivative top's final GDS, run by hand (1,490 s), and is not part of `make signoff`. Sign-off's DRC checked no density, and at the release it left the kit's extra rules out.

Release 1.0, as released:

- Mutant survivors: top 90 and 109, partition 16, 91, 108 and 110. Partition 12 survived at the release, where only the main bench counts, and the main bench's `reset_core` run now catches it. Both levels meet the mutant bars, at a release too.
- The top's registers are clocked about 0.59 ns ahead of the partitions' at the slow corner, because the tree builder falls short of the partition view's insertion delay. Flat timing covers every path across that offset.
- The constraints set no maximum transition on clock paths. Clock slew is 51 ps in the partition and 55 ps at the top at the typical corner.
- SRAM-input hold at the fast corner is 0.091 ns, and the worst hold of the top, 0.086 ns, is at an AHB input with a zero minimum input delay.
- The router's antenna check and sign-off's count the gate area that the partition's view gives at Metal5 differently. The top's ECO puts a diode at every partition input with enough top-level wire (183). The derivative's top met a case where the diode did not help and puts a buffer there instead. Release 1.0 passed sign-off with its diodes, and the kit's antenna deck, run by hand on its GDS, found nothing.
- The sign-off's DRC checked no density rules, and no metal or active fill was drawn in either build. Fill is left to the chip.

Both builds:

- The platform's RC settings leave the cut layers with a tenth of the kit's via resistance in the layout database, so the flow's own slack estimates and repairs are optimistic by a few tens of picoseconds. The timing views, the hand-off's parasitics, flat timing and sign-off use the kit's values.
- Flat timing is the project's own check. Sign-off times each top on its partition's Liberty view.

Detail of what was run, and of what was not, is in [runs/](runs/index.rst).


## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the open tools of the machine (OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen), the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools. Which tool runs which step, and their versions, is in [tools/README.rst](tools/README.rst). Build products go to `build/`.

Most targets build one set of levels, chosen by `SET`: `SET=eqam` (the default) is release 1.0 with `eqam_part` and `eqam_top`, and `SET=eqam16` is the derivative with `eqam16_part` and `eqam16_top`. The derivative's outputs that belong to no level go to `build/eqam16/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, see below |
| `make all [SET=eqam16]` | every level of the set from the committed files to GDS, netlists, SPEF, LEF and Liberty views |
| `make signoff` | both sets: release 1.0's `make all`, the supply points against its routed top, `signoff run` on both levels and the project's own checks, then `make check-release check-release-selftest`, then the same for the derivative with its clock slew check |
| `make check-release [SET=eqam16]` | the set's final DEF and GDS against its release's SHA-256, `runs/release-1.0.sha256` for release 1.0 and `runs/release-1.1.sha256` for the derivative |
| `make flat-timing clock-report [SET=eqam16]` | flat timing of the routed top with its partitions, and clock insertion delay and skew |
| `make clock-slew SET=eqam16` | the slew at every clock-tree pin of both derivative levels, at each corner and mode, against the 0.25 ns limit of their constraints |
| `make release [SET=eqam16]` | after `make signoff`, `signoff run --release` on each level of the set |
| `make supply-points [SET=eqam16]` | the partition's supply points from the routed top, for its ir check (`make check-supply-points` compares them with the committed fragment) |
| `make handoff` | both sets' GDS, LEF abstract, Liberty, netlists with and without supplies, SPEF and plain SDC in `build/handoff/`, with a manifest and a read-back of the SDC against the project's for each set. `make handoff-sdc-selftest handoff-checks-selftest` show its checks failing on bad inputs |
| `make bench [SET=eqam16]` | the top-level testbench in the simulator, all runs (`make bench-part` the partition-level bench) |
| `make units-coding units-part units-top` | unit benches of the coding units, the partition and the top |

The landing checks are `.ci/run`, which installs pytest (and the KLayout module where Python lacks it) and runs `make ci`. That runs four lanes side by side:

| Lane | Build | Steps |
| --- | --- | --- |
| function | release 1.0 | model tests; sign-off groups lock, design, bench, coverage and mutants of `eqam_top`; lock, design and bench of `eqam_part` |
| layout | release 1.0 | synthesis, fixed-outline self-test, placement and equivalence of the placed netlist of `eqam_part`, its early sign-off, floorplan and scan check and scan shift; the four-state reset check of `eqam_top`; synthesis and early sign-off of `eqam_top`; the withdrawn-macro check of the whole build folder and the TopMetal2 checker's self-test |
| derivative function | derivative | sign-off groups lock, design, bench, coverage and mutants of `eqam16_top`; lock, design and bench of `eqam16_part` |
| derivative layout | derivative | synthesis, fixed-outline self-test, placement and equivalence of the placed netlist of `eqam16_part`, its early sign-off, floorplan and scan check and scan shift; the four-state reset check of `eqam16_top`; synthesis and early sign-off of `eqam16_top` |

Test inputs that the project writes itself are in `tests/cases/`. Run records are in [runs/](runs/index.rst).
