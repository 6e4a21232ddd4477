#!/usr/bin/env python3
"""Writes a placed netlist with spare_06_flop spliced into a chain, for the scan check's self-test."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
flop = re.search(r"sg13g2_sdfrbp\w* (?!spare_)(\S+)\s+\([^;]*?\.SCD\((net\d+)\)", text)
spare = re.search(r"sg13g2_sdfrbpq_1 spare_06_flop \([^;]*;", text)
if not flop or not spare or "wire spare_06_low2;" not in text:
    sys.exit(f"spare_in_chain: no chained flop or no spare_06_flop in {source}")
net = flop[2]
text = text.replace(flop[0], flop[0].replace(f".SCD({net})", ".SCD(spare_chain_test)"), 1)
spliced = spare[0].replace(".SCD(spare_06_low2)", f".SCD({net})").replace("(.CLK", "(.Q(spare_chain_test),\n    .CLK")
text = text.replace(spare[0], spliced, 1)
text = text.replace("wire spare_06_low2;", "wire spare_06_low2;\n wire spare_chain_test;", 1)
target.write_text(text)
