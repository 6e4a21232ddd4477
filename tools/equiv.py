#!/usr/bin/env python3
"""Proves one level's netlist equal to the RTL with eqcheck: reference by gatesyn ref, then the job of tools/eqcheck_job.yaml."""

import argparse
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent
CLOCKS = {"eqam_part": ["core_clk"], "eqam_top": ["core_clk", "hclk"], "eqam16_part": ["core_clk"], "eqam16_top": ["core_clk", "hclk"]}
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(text, code=2):
    print(f"equiv: {text}", file=sys.stderr)
    sys.exit(code)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def sources(rtl):
    files = sorted(Path(rtl).glob("*.sv"))
    package = [path for path in files if path.name == "eqam_pkg.sv"]
    return [str(path.resolve()) for path in package + [path for path in files if path not in package]]


def drop_output(text, top, port):
    """The netlist without one output port of its top module, which stays as a wire."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    ports = [name.strip() for name in header[1].split(",")]
    if port not in ports:
        fail(f"{top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        fail(f"no plain declaration of the output {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the job; symbolic links in its path are resolved")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--tech", default="build/tech")
    parser.add_argument("--stages", help="the synthesis run's stages folder, as hints")
    parser.add_argument("--scan-inserted", action="store_true", help="scan chains are stitched: scan_out is compared on neither side")
    parser.add_argument("--registers", default="paired", choices=["paired", "free"])
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    libraries = [str(Path(path).resolve()) for path in read_list(Path(args.tech) / "slow_1p08V_125C.libs")]
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        fail(f"{args.netlist} does not exist")

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    (work / "in").mkdir(parents=True)
    (work / "out").mkdir()

    # reference
    command = ["gatesyn", "ref", "--top", args.level, "-o", "in/ref.v", "--findings", "in/ref.found"]
    command += [word for library in libraries for word in ("--lib", library)]
    if args.level.endswith("_top"):
        command += ["--blackbox", args.level.replace("_top", "_part")]
    if args.scan_inserted:
        command += ["--remove-port", "scan_out"]
    command += sources(args.rtl)
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "out" / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        fail(f"gatesyn ref failed (exit {result.returncode}), see {work}/out/ref.log")

    findings = {}
    for line in (work / "in" / "ref.found").read_text().splitlines():
        kind, _, place = line.partition(" ")
        findings.setdefault(kind, []).append(place)
    if "stop" in findings:
        fail(f"no reference was written: {findings['stop'][0]}")
    loose = sorted(LOOSE_FINDINGS & findings.keys())
    for kind in loose + (["z"] if "z" in findings else []):
        print(f"equiv: note: the RTL has {kind} at {', '.join(findings[kind][:3])}")
    registers = args.registers
    if loose and registers == "paired":
        # golden_x: dont_care takes free registers only
        registers = "free"
        print("equiv: note: with x in the RTL the job lets an x take any value, and registers are matched freely")

    # candidate
    text = netlist.read_text()
    if args.scan_inserted:
        text = drop_output(text, args.level, "scan_out")
    (work / "in" / "net.v").write_text(text)
    hints = []
    if args.stages:
        shutil.copytree(Path(args.stages).resolve(), work / "in" / "stages")
        hints = ["'in/stages'"]

    # job
    template = string.Template((TOOLS / "eqcheck_job.yaml").read_text())
    job = template.substitute(
        top=args.level,
        liberty=", ".join(f"'{library}'" for library in libraries),
        registers=registers,
        golden_x="dont_care" if loose else "free",
        clocks=", ".join(f"'{clock}'" for clock in CLOCKS[args.level]),
        extra="control_rule: off" if len(CLOCKS[args.level]) > 1 else "",
        hints=", ".join(hints),
        budget=args.budget,
        threads=args.threads,
    )
    (work / "job.yaml").write_text("\n".join(line for line in job.splitlines() if line and not line.startswith("#")) + "\n")

    # Only exit 0 is a proof: a real difference can also end as 2, no answer.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    (work / "out" / "run.log").write_text(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line or "diagnosis" in line]
    for line in verdict:
        print("equiv: " + line.split("[eqcheck] ", 1)[-1])
    if result.returncode:
        fail(f"{args.level}: {netlist.name} is not proved equal to the RTL (exit {result.returncode}), see {work}/out", 1)
    print(f"equiv: {args.level}: {netlist.name} is equal to the RTL")


if __name__ == "__main__":
    main()
