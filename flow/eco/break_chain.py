#!/usr/bin/env python3
"""Cut the first new scan flop of an ECO off its chain."""

import re
import sys

netlist, summary = sys.argv[1], sys.argv[2]

# Find the first added scan flop
flops = [line.split()[1] for line in open(summary) if line.startswith("added ") and line.split()[2].startswith("SDFH")]
if not flops:
    sys.exit("break_chain: the ECO added no scan flop")
name = flops[0].replace("\\", "")
print(f"break_chain: tying the scan input of {name} low", flush=True)

# Tie its scan input low
text = open(netlist).read()
pattern = re.compile(r"(\\" + re.escape(name) + r" \s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"break_chain: no scan input of {name} in {netlist}")
open(netlist, "w").write(text)
