#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rx_core_and_to_or.py   Swaps one receive-core AND2 for an OR2
# ----------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# AND2 gates by the net that they drive
and_gates = {}
for match in re.finditer(r"^\s*(AND2x2_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\(([^;]*)\);", text, re.M):
    output = re.search(r"\.Y\(([^)]+)\)", match.group(3))
    if output:
        and_gates[output.group(1).strip()] = match

# The first such gate that feeds the D pin of a receive-core flop
for flop in re.finditer(r"^\s*S?DF\S+\s+(\\u_rx_core\.\S+)\s*\(([^;]*)\);", text, re.M):
    data = re.search(r"\.D\(([^)]+)\)", flop.group(2))
    if data and data.group(1).strip() in and_gates:
        gate = and_gates[data.group(1).strip()]
        break
else:
    sys.exit("rx_core_and_to_or: no AND2 ahead of a receive-core flop")

or_cell = gate.group(1).replace("AND2x2", "OR2x2")
edited = text[:gate.start(1)] + or_cell + text[gate.end(1):]
open(target, "w").write(edited)
print("rx_core_and_to_or: %s %s is now %s, ahead of %s" % (gate.group(1), gate.group(2), or_cell, flop.group(1)))
