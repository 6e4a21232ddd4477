# Alturas-EQAM

Alturas-EQAM is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip, on IHP SG13G2 at 105 MHz. It takes MPEG-2 transport packets from the stream mux on a 32-bit valid/ready port and drives 64-QAM or 256-QAM symbol labels to the modulator bank. Four hardened copies of one encoder partition stand in a column under a top that holds the stream ingress, the AHB-Lite registers, the clock-domain crossings and the BIST sequencer. Two builds come from the same RTL. The chip's product is the sixteen-channel derivative, `eqam16_part` (four channels, four 1024x64 interleaver banks and an upright 512x32 context SRAM) under `eqam16_top`, with 20 SRAMs and 144 symbol outputs. Release 1.0 is the twelve-channel build, `eqam_part` (three channels) under `eqam_top`, and it stays buildable and unchanged on main.

![eqam16_top, routed](doc/images/eqam16_top_routed.png)

The routed derivative top of release 1.2 (commit 1214253), drawn by `make layout-pictures SET=eqam16`.

Both builds are described in the [Alturas-EQAM specification](doc/spec.rst), the [Alturas-EQAM interface](doc/interface.rst), [Floorplan, power and clocks](doc/floorplan.rst), the [Interleaver bank map](doc/bank_map.rst) and the [Design review](doc/design_review.rst). The chip's notes are in [Alturas-EQAM integration](doc/integration.rst).

## Targets and results

The measured figures are those of release 1.2, from `make signoff`, `make handoff` and `make release SET=eqam16` on a clean checkout of commit 1214253 (run record [Release 1.2](runs/2026-12-26-release-1.2.rst), main figures in `runs/signoff.csv`). Timing is at 105 MHz, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner. Power is taken on the bench's sustained workload at the typical corner.

| Target | Goal | Measured |
| --- | --- | --- |
| partition power | at most 12.5 mW | 11.74 mW (13.88 mW in release 1.1) |
| block power, every partition copy counted | at most 70.0 mW | 57.58 mW (77.66 mW in release 1.1) |
| setup slack, partition and top | at least 0 | +0.957 ns, +2.296 ns |
| hold slack, partition and top | at least 0 | +0.080 ns, +0.094 ns |
| flat timing across the hierarchy, setup and hold | at least 0 | +1.930 ns, +0.090 ns |
| clock-path transition, partition and top | at most 0.25 ns | 0.210 ns, 0.232 ns |
| outline, partition and top | at most 1,902,000 and 9,374,000 um2 | 1,901,952 and 9,373,103 um2 |
| static IR drop per rail, partition and top | at most 2% and 1% | 0.024%, 0.038% |
| RS throughput | at most 4 cycles per RS symbol | 3.0001 |
| latency constant C | at most 16 symbol periods | 9.21 (160 core cycles) |
| coverage of lines and branches | at least 90% | partition 100% and 99.3%, top 100% and 99.6% |
| mutants caught, all and control | 85% and 70% | partition 28 of 30 and 16 of 20, top 27 of 30 and 15 of 20 with the main bench (28 and 17 with the gating benches) |
| BIST flags set by a stuck bit | all 20 | all 20 |
| release bars of the sign-off command | SIGNOFF PASS | SIGNOFF PASS at both levels |

Release 1.2 puts the registers that hold in almost every cycle behind clock gates: the partition's SRAM read data and configuration registers, and the top's counters, west-strip shadows and AHB channel registers ([power record](runs/2026-12-26-power-recovery.rst)).

## Status

Release 1.2, sixteen channels, commit 1214253, is **signed off**, with SIGNOFF PASS at all four levels and at the release bars of both derivative levels.

- Open: the timeline accumulators, turn pipeline and stream data that are still clocked in every cycle, mutant survivors within the bars (the gating benches count only outside a release), the top's view offset, which must be found again after any change to either tree, and the partition's hold of +0.080 ns. See [Release 1.2](doc/release-1.2.rst), Open and known weak.

Release 1.1, sixteen channels, commit b8c9afb, is **signed off**. It is rebuilt from its own commit, where `make check-release SET=eqam16` compares with `runs/release-1.1.sha256`. See [Release 1.1](doc/release-1.1.rst).

Release 1.0, twelve channels, commit 64d3340, is **signed off**, and `make signoff` on main rebuilds its layout byte-identical to the release's. CI compares its synthesized netlists with `runs/release-1.0-netlists.sha256`. See [Release 1.0](doc/release-1.0.rst).

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the open tools of the machine (OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen), the machine's `signoff` command and the team's tools for synthesis, layout, simulation and equivalence. [Tools](tools/README.rst) lists which tool runs each step and their versions. The `signoff` command is the project's sign-off, and a level is signed off only when it ends in SIGNOFF PASS. Build products go to `build/`.

`SET` chooses the build. `SET=eqam` (the default) is release 1.0 and `SET=eqam16` the derivative, whose outputs that belong to no level go to `build/eqam16/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, see below |
| `make all [SET=eqam16]` | every level of the set from the committed files to GDS, netlists, SPEF, LEF and Liberty |
| `make signoff` | both sets, release 1.0 first: `make all`, the supply points, `signoff run` on both levels, the project's own checks and the release comparison |
| `make release [SET=eqam16]` | after `make signoff`, `signoff run --release` on each level of the set |
| `make check-release [SET=eqam16]` | the set's final DEF and GDS against its release record |
| `make flat-timing clock-report [SET=eqam16]` | flat timing of the routed top with its partitions, clock insertion delay and skew |
| `make clock-slew SET=eqam16` | slew at every clock-tree pin of both derivative levels against 0.25 ns |
| `make stage-power SET=eqam16 LEVEL=part STAGE=3_cts` | power of one layout stage of either level on the workload, from a gate-level run and placement parasitics |
| `make supply-points [SET=eqam16]` | the partition's supply points from the routed top |
| `make handoff` | the views of both sets in `build/handoff/`, with a manifest and an SDC read-back |
| `make bench [SET=eqam16]` | the top-level testbench in the simulator (`make bench-part` for the partition bench) |

The landing checks are `.ci/run`, which installs pytest (and the KLayout module where Python lacks it) and runs `make ci`: for each build, the model tests and the sign-off groups lock, design, bench, coverage and mutants, and synthesis to placement with equivalence, early sign-off and the floorplan, scan and reset checks. Release 1.0's lane also compares its synthesized netlists with their record (`make check-release-netlists`).

Both releases are rebuilt from this checkout by `make signoff`, which compares each build's final DEF and GDS by SHA-256 with its release record, `runs/release-1.0.sha256` for `SET=eqam` and `runs/release-1.2.sha256` for `SET=eqam16` (`make check-release`). Release 1.1 is rebuilt from its own commit, b8c9afb.

## Where things are

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan, bank map, design review, integration notes, release notes and layout pictures |
| `runs/` | run records ([Runs](runs/index.rst)), the sign-off figures in `signoff.csv` and the release records |
| `signoff/` | sign-off configurations and limits of the four levels |
| `tools/` | what is specific to the team's tools |
| `tests/cases/` | test inputs that the project writes itself |
