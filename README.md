# Alturas-EQAM

Alturas-EQAM is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip, on IHP SG13G2 at 105 MHz. It takes MPEG-2 transport packets from the stream mux on a 32-bit valid/ready port and drives 64-QAM or 256-QAM symbol labels to the modulator bank. Four hardened copies of one encoder partition stand in a column under a top that holds the stream ingress, the AHB-Lite registers, the clock-domain crossings and the BIST sequencer. Two builds come from the same RTL. The chip's product is the sixteen-channel derivative, `eqam16_part` (four channels, four 1024x64 interleaver banks and an upright 512x32 context SRAM) under `eqam16_top`, with 20 SRAMs and 144 symbol outputs. Release 1.0 is the twelve-channel build, `eqam_part` (three channels) under `eqam_top`, and it stays buildable and unchanged on main.

![eqam16_top, routed](doc/images/eqam16_top_routed.png)

The routed derivative top of release 1.3 (commit a9e25c9), drawn by `make layout-pictures SET=eqam16`. Release 1.4's ECO 1 changes 18 of its nets and no cell.

Both builds are described in the [Alturas-EQAM specification](doc/spec.rst), the [Alturas-EQAM interface](doc/interface.rst), [Floorplan, power and clocks](doc/floorplan.rst), the [Interleaver bank map](doc/bank_map.rst) and the [Design review](doc/design_review.rst). The chip's notes are in [Alturas-EQAM integration](doc/integration.rst).

## Targets and results

The measured figures are those of release 1.4, from `make signoff`, `make handoff` and `make release-1.4` on a clean checkout of commit 3332292 (run record [Release 1.4](runs/2026-12-27-release-1.4.rst), main figures in `runs/signoff.csv`). The top's figures are those of `eqam16_top_eco1`, the top after metal-only ECO 1, and the partition's are release 1.3's. Timing is at 105 MHz, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner. Power is taken on the bench's sustained workload at the typical corner.

| Target | Goal | Measured |
| --- | --- | --- |
| partition power | at most 12.5 mW | 11.62 mW |
| block power, every partition copy counted | at most 70.0 mW | 56.62 mW |
| setup slack, partition and top | at least 0 | +0.545 ns, +2.029 ns |
| hold slack, partition and top | at least 0 | +0.065 ns, +0.097 ns |
| flat timing across the hierarchy, setup and hold | at least 0 | +1.638 ns, +0.073 ns |
| clock-path transition, partition and top | at most 0.25 ns | 0.189 ns, 0.245 ns |
| outline, partition and top | at most 1,902,000 and 9,374,000 um2 | 1,901,952 and 9,373,103 um2 |
| static IR drop per rail, partition and top | at most 2% and 1% | 0.027%, 0.052% |
| RS throughput | at most 4 cycles per RS symbol | 3.0002, with partition 0 at the rate bound |
| latency constant C | at most 16 symbol periods | 10.00 at the rate bound, 9.21 at 6.047 Msymbol/s (160 core cycles) |
| coverage of lines and branches | at least 90% | partition 100% and 99.3%, top 100% and 99.6% |
| mutants caught, all and control | 85% and 70% | partition 28 of 30 and 16 of 20, top 27 of 30 and 16 of 20 (main bench, as the release counts) |
| spare cells | about 1% of the logic cells | 160 a partition and 120 at the top, in groups of ten |
| logic cells, without and with spare cells | about 79,000 (plan) | 77,052 and 77,812 |
| hand-off SDC against sign-off, every level, mode and corner | within 5 ps | 0.0000 ns apart in all 12 pairs of release 1.4's set |
| `CH_INCR` above the rate bound `0x0FFF_FFFF` | ends with ERROR, nothing changes | ERROR in the registers run (fails on release 1.3's RTL) |
| ECO 1: cells added, removed, resized, moved | none | none, six spare cells wired, 18 nets rerouted |
| release bars of the sign-off command | SIGNOFF PASS | SIGNOFF PASS at both levels |

Release 1.4 mends a fault of every earlier release: `CH_INCR` accepted any rate, and a partition asked for more than its encoder serves sent stale labels and moved C without any sign ([reproduction](runs/2026-12-27-eco1-reproduction.rst)). The top's AHB slave now rejects an increment above 6.5625 Msymbol/s, made as metal-only ECO 1 on release 1.3's routed top with spare cells ([ECO record](runs/2026-12-27-eco1.rst)). The RTL and testbench changes are patches in `eco/eco1/` that make applies to a copy, so main still rebuilds release 1.3 byte-identical as the ECO's start. The design review's findings E1 to E5 on this ECO are each in the review's table with the run that covers it, or the reason for none. Release 1.3 added the spare cells and one hand-off SDC for each mode and corner, and the block is handed off unfilled.

## Status

Release 1.4, sixteen channels, commit 3332292, is **signed off**, with SIGNOFF PASS at all five levels (release 1.0's two, release 1.3's two and `eqam16_top_eco1`), at the release bars of release 1.4's two levels and in the hand-off read-back at 5 ps.

- Open: the partition's hold of +0.065 ns, the top's view offset (found again after any change to either tree), the still ungated timeline accumulators and stream data, and releases 1.0 to 1.3, which keep the unbounded `CH_INCR`. See [Release 1.4](doc/release-1.4.rst), Open and known weak.

Release 1.3, sixteen channels, commit a9e25c9, is **signed off** and rebuilt byte-identical by `make signoff` on main as the ECO's start. CI compares its synthesized netlists with `runs/release-1.3-netlists.sha256`. See [Release 1.3](doc/release-1.3.rst).

Releases 1.2 (commit 1214253) and 1.1 (commit b8c9afb) are **signed off** and rebuilt from their own commits. See [Release 1.2](doc/release-1.2.rst) and [Release 1.1](doc/release-1.1.rst).

Release 1.0, twelve channels, commit 64d3340, is **signed off**, and `make signoff` on main rebuilds its layout byte-identical to the release's. CI compares its synthesized netlists with `runs/release-1.0-netlists.sha256`. See [Release 1.0](doc/release-1.0.rst).

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the open tools of the machine (OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen), the machine's `signoff` command and the team's tools for synthesis, layout, simulation and equivalence. [Tools](tools/README.rst) lists which tool runs each step and their versions. The `signoff` command is the project's sign-off, and a level is signed off only when it ends in SIGNOFF PASS. Build products go to `build/`.

`SET` chooses the build. `SET=eqam` (the default) is release 1.0 and `SET=eqam16` the derivative, whose outputs that belong to no level go to `build/eqam16/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, see below |
| `make all [SET=eqam16]` | every level of the set from the committed files to GDS, netlists, SPEF, LEF and Liberty |
| `make signoff` | both sets, release 1.0 first: `make all`, the supply points, `signoff run` on both levels, the project's own checks and the release comparison, then ECO 1 and its level |
| `make release [SET=eqam16]` | after `make signoff`, `signoff run --release` on each level of the set |
| `make release-1.4` | after `make signoff`, `signoff run --release` on release 1.3's partition and `eqam16_top_eco1` |
| `make eco1-signoff SET=eqam16` | ECO 1: patched copy, its synthesis, the ECO on release 1.3's routed top, the proofs, sign-off of `eqam16_top_eco1` and the project's checks of that level |
| `make check-release [SET=eqam16]` | the set's final DEF and GDS against its release record |
| `make flat-timing clock-report [SET=eqam16]` | flat timing of the routed top with its partitions, clock insertion delay and skew |
| `make clock-slew SET=eqam16` | slew at every clock-tree pin of both derivative levels against 0.25 ns |
| `make stage-power SET=eqam16 LEVEL=part STAGE=3_cts` | power of one layout stage of either level on the workload, from a gate-level run and placement parasitics |
| `make supply-points [SET=eqam16]` | the partition's supply points from the routed top |
| `make handoff` | the views of both sets in `build/handoff/`, with an SDC for each mode and corner, a manifest and the SDC read-back |
| `make bench [SET=eqam16]` | the top-level testbench in the simulator (`make bench-part` for the partition bench) |

The landing checks are `.ci/run`, which installs pytest (and the KLayout module where Python lacks it) and runs `make ci`: the model tests, the sign-off groups lock and design of every level, and for each build synthesis to placement with equivalence, early sign-off and the floorplan, scan and reset checks, with the spare cell self-tests for the derivative. The top after ECO 1 is built as its patched copy (`make SET=eqam16 eco1-sources`) and runs bench, coverage and mutants too, but not its layout, which starts from release 1.3's routed top. The synthesized netlists of releases 1.0 and 1.3 are compared with their records (`make check-release-netlists`, with `SET=eqam16` for release 1.3). A released level's bench, and a released top's coverage and mutants, run only when those netlists, or the files and tools that these groups read (`make check-release-function-inputs`), differ from their records, and after they pass on a changed input `make release-function-record` renews the second record ([CI running time](runs/2026-12-27-ci-time.rst), [CI with ECO 1](runs/2026-12-27-ci-eco1.rst)).

Releases 1.0, 1.3 and 1.4 are rebuilt from this checkout by `make signoff`, which compares each build's final DEF and GDS by SHA-256 with its release record, `runs/release-1.0.sha256` for `SET=eqam`, `runs/release-1.3.sha256` for `SET=eqam16` (`make check-release`) and `runs/release-1.4.sha256` for the top after ECO 1 (`make check-release-1.4`). Releases 1.1 and 1.2 are rebuilt from their own commits, b8c9afb and 1214253.

## Where things are

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan, bank map, design review, integration notes, release notes and layout pictures |
| `runs/` | run records ([Runs](runs/index.rst)), the sign-off figures in `signoff.csv` and the release records |
| `signoff/` | sign-off configurations and limits of the five levels |
| `eco/` | each metal-only ECO: its RTL and testbench patches, connection table, script and make steps |
| `tools/` | what is specific to the team's tools |
| `tests/cases/` | test inputs that the project writes itself |
