# Alturas-EQAM

Alturas-EQAM is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip, on IHP SG13G2 at 105 MHz. It takes MPEG-2 transport packets from the stream mux on a 32-bit valid/ready port and drives 12 streams of 64-QAM or 256-QAM symbol labels to the modulator bank. Four hardened copies of the encoder partition `eqam_part` (three channels, three 1024x64 interleaver banks and a 512x32 context SRAM each) stand in one column under the top `eqam_top`, which holds the stream ingress, the AHB-Lite registers, the clock-domain crossings and the BIST sequencer.

![eqam_top, routed](doc/images/eqam_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst), the bank map in [doc/bank_map.rst](doc/bank_map.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Measured at 105 MHz on the three-channel build. Sign-off figures come from the whole runs of both levels with `--record` on commit 93ee24b ([runs/2026-12-26-signoff.rst](runs/2026-12-26-signoff.rst), main figures in `runs/signoff.csv`). Flat timing, supply points and TopMetal2 figures come from the runs named in the last column, on the same layout.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | slack >= 0 | partition +1.005 ns (shift), top +2.058 ns (func) | sign-off of each level |
| hold at fast, 0.05 ns uncertainty | slack >= 0 | partition +0.091 ns, top +0.094 ns | sign-off of each level |
| flat timing across the hierarchy, func and shift, three corners | slack >= 0 | setup +1.914 ns, hold +0.076 ns (top to partition, fast) | `make flat-timing`, runs/2026-12-25-flat-timing.rst |
| fabric clock 50 MHz, scan shift 25 MHz | met in both modes | met (shift and func timed at every corner) | sign-off of each level |
| stream 3.8 ns, symbols 4.8 ns, AHB 10 ns in and 9 ns out | port budgets in the constraints | sdc, constrained and exceptions pass at both levels | sign-off of each level |
| starting utilization in the partition | 52% | 52.0% at floorplan, 54.1% placed | `make check-floorplan-part` |
| plain channels between partitions | at most 30 um | 30.0 um | `make check-floorplan-top` |
| static IR drop, per rail | 2% partition, 1% top | 0.032% partition (fed at the 675 VDD and 630 VSS points where the top's straps meet it), 0.077% top (fed over its TopMetal2 straps) | sign-off ir, runs/2026-12-25-supply-and-tm2.rst |
| TopMetal2 lines wider than 5 um beside each other over 50 um | at least 5 um apart | 22.0 um at least, 0 violations | `make check-tm2` |
| RS throughput | at most 4 cycles per RS symbol | 3.0004 | throughput run |
| latency constant C | at most 16 symbol periods | 160 core cycles, 9.21 symbol periods at 6.047 Msymbol/s | every run |
| coverage, all runs together | 90% of lines and branches | partition 100% / 99.3%, top 100% / 99.6% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | partition 28 of 30 / 17 of 20, top 30 of 30 / 18 of 20 | sign-off mutants |
| placed cells (plan) | about 79,000 | 4 x 16,785 + 16,737 = 83,877 | sign-off placement |
| withdrawn 2048x64 SRAM in the build | none | none | `make check-withdrawn` |


## Status

Both levels are **signed off**: the whole `signoff run` of `eqam_part` and then of `eqam_top` ended in SIGNOFF PASS on commit 93ee24b (and before the last bench change on 6c3f6c9), with every check passed or not applicable (frozen, rebuilt and faults have nothing listed, and record had nothing to compare in the recording run). No item stands in `signoff/pending` or `tb/pending`.

### RTL freeze

The RTL is frozen at commit 3540dd5, the last change to `rtl/`. At freeze the partition synthesizes to 13,515 cells (242,637 um2 of standard cells) and places as 16,785 cells (315,245 um2) in an outline of 1,713.12 x 858.06 um, which the specification derives from 52% starting utilization. The top synthesizes to 12,611 cells (245,072 um2) and places as 16,737 cells (361,799 um2) in 2,113.44 x 3,522.96 um. Coverage runs in CI from this point. A later change to the RTL needs a reason from a report, a review finding or a failing test.

### Closed

- The specification, the reference model with its tests, the RTL of both levels and the self-checking testbench (twelve runs, about 18 s in the sign-off command). The bank SRAM's simulation model in `tb/models/` can hold one data bit at 1, so that one run tests BIST against a failing SRAM.
- Both levels placed, routed and streamed to GDS, with the partition's views for the top, and the whole sign-off of each level.
- The project's own checks, all passing on this build: scan shift through every chain at both levels, the four-state reset check, the floorplan and scan check of both levels, the withdrawn-macro check, the TopMetal2 spacing check, flat timing across the hierarchy in both modes at three corners, and the clock report of insertion delay and skew at each level and across the boundary. Each of the flat, TopMetal2, scan and floorplan checks has been seen to fail on a bad input (`make flat-timing-selftest`, `make check-tm2-selftest`, the scan and floorplan tests).

### Open and known weak

- Mutant survivors without a test: top 90 and 109 and partition 12, 16, 91, 108 and 110. None changes what a port shows (109 is equivalent, and 91, 108 and 110 are registers that every channel start clears before they are read). The bench's README gives the reason for each. Both levels meet the mutant bars.
- The constraints set no maximum transition on clock paths, so the clock-pin slew check of the plan does not apply. The sign-off command's clock slew figure is 51 ps at the partition and 50 ps at the top.
- SRAM-input hold at the fast corner is 0.091 ns, a little under the 0.1 ns that the kit's SRAMs are usually given. Flat, the top-to-partition hold is 0.076 ns, and the partition's Liberty view overstates that margin by about 8 ps.
- The partition's drop was solved with ideal supplies at the top's via points, so the two levels' drops add (about 0.11% together) and were never solved together. Dynamic drop and current density were not examined.
- The kit's own antenna deck (KLayout, antenna rules only, 4 parts) was run once by hand on both GDS of this layout and found no marker (5 and 13 minutes). It is not part of `make signoff`, and it has not been seen to fail on a bad input.
- The supply-point fragment `signoff/eqam_part.supply.toml` follows the top's layout and must be regenerated (`make supply-points`) after a new top route.

Detail of what was run, and of what was not, is in [runs/](runs/index.rst).


## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the open tools of the machine (OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen), the sign-off command `signoff`, and the team's synthesis, layout, simulation and equivalence tools. Which tool runs which step, and their versions, is in [tools/README.rst](tools/README.rst). Build products go to `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, sign-off groups lock, design, bench, coverage and mutants at the top and lock, design and bench at the partition, synthesis and placement of the partition with equivalence, early sign-off of both levels, the floorplan, scan shift, four-state reset and withdrawn-macro checks and the TopMetal2 checker's self-test |
| `make all` | every level from the committed files to GDS, netlists, SPEF, LEF and Liberty views |
| `make signoff` | `make all`, then `signoff run` on each level and the project's own checks (flat timing, clock report, TopMetal2, floorplan, scan shift, four-state and withdrawn-macro) |
| `make flat-timing clock-report` | flat timing of the routed top with its partitions, and clock insertion delay and skew |
| `make supply-points` | the partition's supply points from the routed top, for its ir check |
| `make handoff` | both levels' GDS, LEF abstract, Liberty, netlists with and without supplies, SPEF and plain SDC in `build/handoff/`, with a manifest and a read-back of the SDC against the project's. `make handoff-sdc-selftest handoff-checks-selftest` show its checks failing on bad inputs |
| `make bench` | the top-level testbench in the simulator, all runs |
| `make units-coding units-part units-top` | unit benches of the coding units, the partition and the top |

The landing checks are `.ci/run`, which installs pytest (and the KLayout module where Python lacks it) and runs `make ci`.

Test inputs that the project writes itself are in `tests/cases/`. Run records are in [runs/](runs/index.rst).
