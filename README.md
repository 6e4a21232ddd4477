# Alturas-EQAM

Alturas-EQAM is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip, on IHP SG13G2 at 105 MHz. It takes MPEG-2 transport packets from the stream mux on a 32-bit valid/ready port and drives 12 streams of 64-QAM or 256-QAM symbol labels to the modulator bank. Four hardened copies of the encoder partition `eqam_part` (three channels, three 1024x64 interleaver banks and a 512x32 context SRAM each) stand in one column under the top `eqam_top`, which holds the stream ingress, the AHB-Lite registers, the clock-domain crossings and the BIST sequencer.

![eqam_top, routed](doc/images/eqam_top_routed.png)

The picture is drawn by `make layout-pictures` from the routed top of release 1.0.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst), the bank map in [doc/bank_map.rst](doc/bank_map.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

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

Both levels are **signed off** and released as **1.0** (commit 64d3340). `make signoff` on a clean checkout of that commit ended in SIGNOFF PASS for `eqam_part` and then `eqam_top`, and every project check passed. `signoff run --release` then ran on each level, with the result given in [doc/release-1.0.rst](doc/release-1.0.rst). No item stands in `signoff/pending` or `tb/pending`. The release notes are [doc/release-1.0.rst](doc/release-1.0.rst), and the chip's integration notes are [doc/integration.rst](doc/integration.rst). `make handoff` builds the views that the chip takes. Commits after 64d3340 change documents only.

### RTL freeze

The RTL is frozen at commit 3540dd5, the last change to `rtl/`. At freeze the partition synthesizes to 13,515 cells (242,637 um2 of standard cells) and places as 16,785 cells (315,245 um2). The top synthesizes to 12,611 cells (245,072 um2) and places as 16,609 cells (363,900 um2). Both outlines are fixed in the floorplan scripts at the figures that the specification derives at freeze (1,713.12 x 858.06 um and 2,113.44 x 3,522.96 um), and the floorplan stops when a netlist no longer fits them at 52%. Coverage runs in CI from this point. A later change to the RTL needs a reason from a report, a review finding or a failing test.

### Closed

- The specification, the reference model with its tests, the RTL of both levels and the self-checking testbench (twelve runs, about 18 s in the sign-off command), with a partition-level bench for the reset pin in test mode. The bank SRAM's simulation model in `tb/models/` can hold one data bit at 1, so that one run tests BIST against a failing SRAM.
- Both levels placed, routed and streamed to GDS, the partition's views for the top, and the whole sign-off of each level from a clean checkout.
- The hand-off set of both levels (`make handoff`): GDS, LEF, Liberty at three corners, logical and physical netlists, SPEF at three corners, plain SDC of both modes read back against the project's constraints, and a manifest.
- The project's own checks, all passing on this build: scan shift through every chain at both levels, the four-state reset check, the floorplan and scan check of both levels, the fixed outlines, the supply points against the routed top, the withdrawn-macro check (build and hand-off), the TopMetal2 spacing check, flat timing across the hierarchy in both modes at three corners, and the clock report of insertion delay and skew at each level and across the boundary. Each has been seen to fail on a bad input (`make flat-timing-selftest`, `check-tm2-selftest`, `check-outline-selftest`, `check-supply-points-selftest`, `handoff-sdc-selftest`, `handoff-checks-selftest`, the scan and floorplan tests).

### Open and known weak

- Mutant survivors: top 90 and 109, partition 16, 91, 108 and 110. Partition 12 is caught only by the partition-level bench, which the sign-off command counts in a normal run but not at a release. The bench's README gives the reason for each survivor. Both levels meet the mutant bars, at a release too.
- The constraints set no maximum transition on clock paths, so the clock-pin slew check of the plan does not apply. Clock slew is 51 ps in the partition and 55 ps at the top.
- SRAM-input hold at the fast corner is 0.091 ns, a little under the 0.1 ns that the kit's SRAMs are usually given. The worst hold of the top, 0.086 ns, is at an AHB input with a zero minimum input delay.
- The platform's RC settings leave the cut layers with a tenth of the kit's via resistance in the layout database, so the flow's own slack estimates and repairs are optimistic by a few tens of picoseconds. The timing views, the hand-off's parasitics, flat timing and sign-off use the kit's values.
- The router's antenna check found no fault on a partition input with a long Metal4 wire, where sign-off's check found one, because they count the gate area that the partition's view gives at Metal5 differently. The top's ECO puts a diode at every partition input with enough top-level wire to matter (183), and the kit's own antenna deck, run by hand on the final top GDS, found nothing. That deck is not part of `make signoff` and has not been seen to fail on a bad input.
- The partition's drop was solved with ideal supplies at the top's via points, so the two levels' drops add (about 0.10% together) and were never solved together. Dynamic drop and current density were not examined.
- The sign-off's DRC checked no density rules at either level, and no metal or active fill was drawn. Fill is left to the chip. At the release the DRC left the kit's extra rules out, as the sign-off command does above 10,000 cells.
- The partition's Liberty view times the top's sign-off, and flat timing on both netlists covers the paths across the boundary. Flat timing is the project's own check.

Detail of what was run, and of what was not, is in [runs/](runs/index.rst).


## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the open tools of the machine (OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen), the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools. Which tool runs which step, and their versions, is in [tools/README.rst](tools/README.rst). Build products go to `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, sign-off groups lock, design, bench, coverage and mutants at the top and lock, design and bench at the partition, synthesis and placement of the partition with equivalence, early sign-off of both levels, the partition's fixed-outline self-test, the floorplan, scan shift, four-state reset and withdrawn-macro checks and the TopMetal2 checker's self-test |
| `make all` | every level from the committed files to GDS, netlists, SPEF, LEF and Liberty views |
| `make signoff` | `make all`, the supply points against the routed top, then `signoff run` on each level and the project's own checks (flat timing, clock report, TopMetal2, floorplan, fixed outlines, scan shift, four-state and withdrawn-macro) |
| `make flat-timing clock-report` | flat timing of the routed top with its partitions, and clock insertion delay and skew |
| `make release` | after `make signoff`, `signoff run --release` on each level |
| `make supply-points` | the partition's supply points from the routed top, for its ir check (`make check-supply-points` compares them with the committed fragment) |
| `make handoff` | both levels' GDS, LEF abstract, Liberty, netlists with and without supplies, SPEF and plain SDC in `build/handoff/`, with a manifest and a read-back of the SDC against the project's. `make handoff-sdc-selftest handoff-checks-selftest` show its checks failing on bad inputs |
| `make bench` | the top-level testbench in the simulator, all runs (`make bench-part` the partition-level bench) |
| `make units-coding units-part units-top` | unit benches of the coding units, the partition and the top |

The landing checks are `.ci/run`, which installs pytest (and the KLayout module where Python lacks it) and runs `make ci`.

Test inputs that the project writes itself are in `tests/cases/`. Run records are in [runs/](runs/index.rst).
