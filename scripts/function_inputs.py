#!/usr/bin/env python3
"""The files and tools that the sign-off function groups of some levels read, with their SHA-256, or a comparison with a record."""

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

# A pending row turns a failing item into an open one, so a list that appears or goes away counts as a change.
PENDING = ["signoff/pending", "tb/pending"]
TOOLS = [["signoff", "--version"], ["verilator", "--version"], ["yosys", "-V"]]


def listed(value):
    return [value] if isinstance(value, str) else list(value or [])


def expand(pattern, variables):
    for name, value in variables.items():
        pattern = pattern.replace(f"${name}", str(value))
    pattern = os.path.expandvars(pattern)
    found = sorted(glob.glob(pattern)) if "*" in pattern else [pattern]
    if not found:
        raise FileNotFoundError(f"{pattern} names no file")
    files = []
    for path in map(Path, found):
        if path.is_dir():
            files += sorted(inner for inner in path.rglob("*") if inner.is_file())
        elif path.is_file():
            files.append(path)
        else:
            raise FileNotFoundError(f"{path} does not exist")
    return files


def configuration_inputs(path, files, variables, top=True):
    files.add(Path(path))
    table = tomllib.loads(Path(path).read_text())
    variables = variables | table.get("vars", {})
    for included in listed(table.get("include")):
        configuration_inputs(included, files, variables, top=False)
    patterns = [model for macro in table.get("macro", []) for model in listed(macro.get("model"))]
    patterns += listed(table.get("sim", {}).get("models"))
    for bench in table.get("extra_bench", []):
        patterns += listed(bench.get("files")) + listed(bench.get("inc"))
    for pattern in patterns:
        files.update(expand(pattern, variables))
    if not top:
        return
    design_path = table.get("design", "design.json")
    files.add(Path(design_path))
    design = json.loads(Path(design_path).read_text())
    bench = design.get("bench") or {}
    patterns = listed(design.get("files")) + listed(design.get("inc")) + listed(design.get("verilog"))
    patterns += listed(bench.get("files")) + listed(bench.get("inc")) + listed(bench.get("data"))
    for pattern in patterns:
        files.update(expand(pattern, variables))


def listing(configurations):
    files = set()
    for configuration in configurations:
        configuration_inputs(configuration, files, {})
    lines = []
    for command in TOOLS:
        try:
            done = subprocess.run(command, capture_output=True, text=True, check=True)
        except (OSError, subprocess.CalledProcessError) as error:
            raise FileNotFoundError(f"{command[0]} gives no version: {error}") from None
        lines.append(f"{done.stdout.strip().splitlines()[0]}  tool {command[0]}")
    for pending in PENDING:
        if Path(pending).is_file():
            files.add(Path(pending))
        else:
            lines.append(f"absent  {pending}")
    for path in sorted({os.path.normpath(path) for path in files}):
        lines.append(f"{hashlib.sha256(Path(path).read_bytes()).hexdigest()}  {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configurations", nargs="+", help="sign-off configurations")
    parser.add_argument("--check", metavar="RECORD", help="compare with this record, and exit 1 on any difference")
    args = parser.parse_args()

    try:
        lines = listing(args.configurations)
    except (OSError, ValueError) as error:
        print(f"function_inputs: {error}", file=sys.stderr)
        return 2
    if not args.check:
        print("\n".join(lines))
        return 0

    try:
        recorded = [line for line in Path(args.check).read_text().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        print(f"function_inputs: {error}", file=sys.stderr)
        return 2
    now_by_name = {line.split("  ", 1)[1]: line for line in lines}
    then_by_name = {line.split("  ", 1)[1]: line for line in recorded if "  " in line}
    differences = []
    for name in sorted(set(now_by_name) | set(then_by_name)):
        if now_by_name.get(name) != then_by_name.get(name):
            state = "new" if name not in then_by_name else "gone" if name not in now_by_name else "changed"
            differences.append(f"function_inputs: {state}: {name}")
    if differences or len(then_by_name) != len(recorded):
        print("\n".join(differences) or f"function_inputs: {args.check} has lines that are not in its form")
        print(f"function_inputs: differs from {args.check}")
        return 1
    print(f"function_inputs: all {len(lines)} entries equal {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
