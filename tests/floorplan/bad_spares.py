#!/usr/bin/env python3
"""Writes a placed DEF with faulty spare cells, for the floorplan check's self-test."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
faults = [
    # a spare output joined to the next group's tie net
    (r"(- spare_02_low0 \( spare_02_tielo0 L_LO \))", r"\1 ( spare_01_inv0 Y )"),
    # a group moved off its point
    (r"(- spare_03_flop \S+ \+ FIXED \( )(\d+)", lambda m: f"{m[1]}{int(m[2]) + 96000}"),
    # a reset left undriven
    (r"- spare_04_high \( spare_04_tiehi L_HI \) \( spare_04_flop RESET_B \)", "- spare_04_high ( spare_04_tiehi L_HI )"),
    # a spare cell left unfixed
    (r"(- spare_05_buf \S+ \+ )FIXED", r"\1PLACED"),
]
for pattern, replacement in faults:
    text, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        sys.exit(f"bad_spares: {pattern} matches nothing in {source}")
# a spare flop spliced into a chain ahead of the first flop whose scan input is found
flop = re.search(r"\( ((?!spare_)[^ ]+) SCD \)", text)
if not flop:
    sys.exit(f"bad_spares: no scan input in {source}")
text = re.sub(r"(- spare_06_low2 [^;]*?) \( spare_06_flop SCD \)", r"\1", text, count=1)
text = text.replace(flop[0], "( spare_06_flop SCD )", 1)
text = text.replace("END NETS", f"    - spare_selftest_chain ( spare_06_flop Q ) {flop[0]} + USE SIGNAL ;\nEND NETS", 1)
target.write_text(text)
