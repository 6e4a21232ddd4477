# Alturas-EQAM

Alturas-EQAM is the ITU-T J.83 Annex B QAM encoder bank of the cable node chip, on IHP SG13G2 at 105 MHz. It takes MPEG-2 transport packets from the stream mux on a 32-bit valid/ready port and drives 64-QAM or 256-QAM symbol labels to the modulator bank. Four hardened copies of one encoder partition stand in a column under a top that holds the stream ingress, the AHB-Lite registers, the clock-domain crossings and the BIST sequencer. Two builds come from the same RTL. The chip's product is the sixteen-channel derivative, `eqam16_part` (four channels, four 1024x64 interleaver banks and an upright 512x32 context SRAM) under `eqam16_top`, with 20 SRAMs and 144 symbol outputs. The twelve-channel build, `eqam_part` (three channels) under `eqam_top`, is built and signed off beside it from the same commit.

![eqam16_top, routed](doc/images/eqam16_top_routed.png)

The routed derivative top of release 1.5 (commit b2979c0, whose layout is that of commit 093c894), drawn by `make layout-pictures SET=eqam16`.

Both builds are described in the [Alturas-EQAM specification](doc/spec.rst), the [Alturas-EQAM interface](doc/interface.rst), [Floorplan, power and clocks](doc/floorplan.rst), the [Interleaver bank map](doc/bank_map.rst) and the [Design review](doc/design_review.rst). The chip's notes are in [Alturas-EQAM integration](doc/integration.rst).

## Targets and results

The measured figures are those of release 1.5, from the whole sign-off runs with `--record` of all four levels, the project's checks and `make handoff` on the working build, built from an empty build folder from the committed content of commit b2979c0 (run record [Release 1.5](runs/2026-12-28-release-1.5.rst), main figures in `runs/signoff.csv`). Timing is at 105 MHz, setup at the slow corner (1.08 V, 125 C) and hold at the fast corner. Power is taken on the bench's sustained workload at the typical corner. The rows of the restart and of the mutants come from the release-bar runs of commit 757d96c, whose testbench is stronger ([testbench run](runs/2026-12-28-bench-queue.rst)).

| Target | Goal | Derivative | Twelve-channel build |
| --- | --- | --- | --- |
| partition power | at most 12.5 mW (derivative) | 11.82 mW | 11.26 mW (no goal) |
| block power, every partition copy counted | at most 70.0 mW (derivative) | 59.94 mW | 68.46 mW (no goal) |
| setup slack, partition and top | at least 0 | +1.045 ns, +1.624 ns | +1.043 ns, +2.355 ns |
| hold slack, partition and top | at least 0 | +0.082 ns, +0.075 ns | +0.084 ns, +0.091 ns |
| flat timing across the hierarchy, setup and hold | at least 0 | +1.563 ns, +0.067 ns | +1.695 ns, +0.089 ns |
| clock-path transition, partition and top | at most 0.25 ns (derivative) | 0.219 ns, 0.229 ns | no limit |
| outline, partition and top | at most the RTL freeze's | 1,901,952 and 9,373,103 um2 | 1,469,960 and 7,445,565 um2 |
| static IR drop per rail, partition and top | at most 2% and 1% | 0.025%, 0.067% | 0.032%, 0.053% |
| RS throughput | at most 4 cycles per RS symbol | 3.0002, with partition 0 at the rate bound | 3.0001 |
| latency constant C | at most 16 symbol periods | 10.00 at the rate bound (160 core cycles) | 10.00 at the rate bound |
| C of position 0 after a slot that the top answered | 159 core cycles, as any second beat of a pair | 159 (157 and 158 before the mend) | 159 (157 and 158 before) |
| first ready of every enabled channel after a core reset, accesses back to back | 3,600 and 3,500 core cycles and one of the channel's symbol periods (interface) | 3,365 of 3,621 at 20.8 core cycles a symbol, 3,739 of 4,010 at 410, under 400 reads (10,052 before the mend) | 3,296 of 3,518, 3,670 of 3,910 (about 10,000 before) |
| coverage of lines and branches | at least 90% | partition 100% and 99.3%, top 100% and 99.6% | partition 100% and 99.3%, top 100% and 99.6% |
| mutants caught by the main bench, all and control | 85% and 70% | partition 28 of 30 and 16 of 20, top 28 of 30 and 17 of 20 (26 and 15 with release 1.5's bench) | partition 29 of 30 and 17 of 20, top 30 of 30 and 18 of 20 |
| spare cells | about 1% of the logic cells | 160 a partition and 120 at the top, in groups of ten | none |
| logic cells of the block, every copy counted | about 79,000 (plan) | 79,535 | 63,905 |
| hand-off SDC against sign-off, every level, mode and corner | within 5 ps | 0.0000 ns apart in all 12 pairs | 0.0000 ns apart in all 12 pairs |
| `CH_INCR` above the rate bound `0x0FFF_FFFF` | ends with ERROR, nothing changes | ERROR (rate_bound, registers run) | ERROR (rate_bound, registers run) |
| release bars of the sign-off command | SIGNOFF PASS | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |

Release 1.5 mends five faults of the shared RTL that every earlier release has ([fault record](runs/2026-12-27-faults.rst), [Design review](doc/design_review.rst), rows F1 to F5): a position-0 request after a slot that the top answered got its ready late, so C came out one or two cycles short; fabric accesses back to back after a core reset starved the register push and kept the channels stopped; a core reset during BIST broke the SRAMs' idle cycle around `A_BIST_EN`; a core read answered just before a core reset could end OKAY with 0; and the twelve-channel build, like the derivative before release 1.4, accepted a `CH_INCR` above the rate bound. Each has a test in the patched testbench that fails on the RTL before the mends (`make bench-reproduce`). Every level was laid out again and signed off with the same limits.

## Status

Release 1.5, both builds, commit b2979c0, is **signed off**, with SIGNOFF PASS at all four levels (whole runs with the record), at the release bars of all four levels, and in the hand-off read-back at 5 ps. On a clean checkout of commit 57c16b3 (documents only after b2979c0), with an empty build folder and `HOME`, `make signoff` ended in SIGNOFF PASS at all four levels and rebuilt both builds byte-identical to the release's records, and `make handoff` read back all 24 pairs at 0.0000 ns ([clean checkout](runs/2026-12-28-clean-signoff-1.5.rst)).

Main after release 1.5 has a stronger testbench with the same RTL and layouts (commit 757d96c): `ready_after_null` fills the forward queue in every partition, `restart_under_traffic` holds a slow channel (410 core cycles a symbol) to the interface's bound, and the throughput run checks every partition. The release bars ended in SIGNOFF PASS at all four levels with it, and the derivative top's main bench now catches the queue's two mutants ([testbench run](runs/2026-12-28-bench-queue.rst)).

- Open: the derivative's twelve runs take about twice the 40 s that the sign-off command advises; five mutants survive the derivative top's main bench (frame-end compare, a context read clock gate, an enable and a replace term of the ingress, a RESYNC counter past 32 counts), with no new test; the derivative top's hold of +0.075 ns; and the items that release 1.4 left open (trunk buffer insertion, fill and density, the kit's antenna deck outside `make signoff` (run by hand on both tops with no marker, [antenna decks](runs/2026-12-28-antenna.rst)), dynamic drop, the ungated timeline accumulators and stream data). See [Release 1.5](doc/release-1.5.rst), Open and known weak.

Releases 1.0 (twelve channels, commit 64d3340), 1.1 (b8c9afb), 1.2 (1214253), 1.3 (a9e25c9) and 1.4 (the derivative top after metal-only ECO 1) are **signed off** and are rebuilt from their own commits against `runs/release-1.0.sha256` to `runs/release-1.4.sha256`. ECO 1's patches, connection table, script and make steps stay in `eco/eco1/` with its sign-off configuration `signoff/eqam16_top_eco1.toml`, outside the build and CI: they run at commit 4b2657c (`make eco1-signoff SET=eqam16`, `make release-1.4`). See the release notes [1.0](doc/release-1.0.rst), [1.1](doc/release-1.1.rst), [1.2](doc/release-1.2.rst), [1.3](doc/release-1.3.rst) and [1.4](doc/release-1.4.rst).

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the open tools of the machine (OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen), the machine's `signoff` command and the team's tools for synthesis, layout, simulation and equivalence. [Tools](tools/README.rst) lists which tool runs each step and their versions. The `signoff` command is the project's sign-off, and a level is signed off only when it ends in SIGNOFF PASS. Build products go to `build/`.

`SET` chooses the build. `SET=eqam` (the default) is the twelve-channel build and `SET=eqam16` the derivative, whose outputs that belong to no level go to `build/eqam16/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command, see below |
| `make all [SET=eqam16]` | every level of the set from the committed files to GDS, netlists, SPEF, LEF and Liberty |
| `make signoff` | both sets, the twelve-channel build first: `make all`, the supply points, `signoff run` on both levels, the project's own checks and the comparison with release 1.5's record |
| `make release [SET=eqam16]` | after `make signoff`, `signoff run --release` on each level of the set |
| `make check-release [SET=eqam16]` | the set's final DEF and GDS against `runs/release-1.5-SET.sha256` (`make release-record` writes it, with the netlists' record) |
| `make flat-timing clock-report [SET=eqam16]` | flat timing of the routed top with its partitions, clock insertion delay and skew |
| `make clock-slew SET=eqam16` | slew at every clock-tree pin of both derivative levels against 0.25 ns |
| `make stage-power SET=eqam16 LEVEL=part STAGE=3_cts` | power of one layout stage of either level on the workload, from a gate-level run and placement parasitics |
| `make supply-points [SET=eqam16]` | the partition's supply points from the routed top |
| `make handoff` | the views of both sets in `build/handoff/`, with an SDC for each mode and corner, a manifest and the SDC read-back |
| `make bench [SET=eqam16]` | the top-level testbench in the simulator, on the patched copy that `make bench-sources` writes (`make bench-part` for the partition bench) |
| `make bench-reproduce [SET=eqam16]` | the five fault tests on the RTL of commit 6e35988, before the mends, where each must fail |

The landing checks are `.ci/run`, which installs pytest (and the KLayout module where Python lacks it) and runs `make ci`: the model tests, the sign-off groups lock and design of every level, and for each build synthesis to placement with equivalence, early sign-off and the floorplan, scan and reset checks, with the spare cell self-tests for the derivative. The synthesized netlists of both builds are compared with release 1.5's records (`make check-release-netlists`). A level's bench, and a top's coverage and mutants, run unless those netlists and the files and tools that these groups read (`make check-release-function-inputs`) equal their records, written from release 1.5's passing sign-off runs (`runs/release-1.5-SET-function-inputs.txt`), and after they pass on a changed input `make release-function-record` renews that record ([CI running time](runs/2026-12-27-ci-time.rst)).

## Where things are

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan, bank map, design review, integration notes, release notes and layout pictures |
| `runs/` | run records ([Runs](runs/index.rst)), the sign-off figures in `signoff.csv` and the release records |
| `signoff/` | sign-off configurations and limits of the four levels, and of release 1.4's ECO level |
| `eco/` | metal-only ECO 1 of release 1.4: its RTL and testbench patches, connection table, script and make steps, which run at commit 4b2657c |
| `tools/` | what is specific to the team's tools |
| `tests/bench/` | the patch of the locked testbench that both builds are signed off with |
| `tests/cases/` | test inputs that the project writes itself |
