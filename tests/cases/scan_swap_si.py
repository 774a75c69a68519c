#!/usr/bin/env python3
# Two scan inputs swapped in chain 5
# Expected failure: chain 5
# Swapping the SI nets of positions 100 and 200 drops positions 100 to 199 into a closed loop,
# so the chain's output arrives 100 cycles early.

import re
import sys

CHAIN = 5
FIRST = 100
SECOND = 200

netlist_path, chain_path, out_path = sys.argv[1:4]

# Find the two flops in the chain file
names = {}
with open(chain_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(CHAIN) and int(fields[1]) in (FIRST, SECOND):
            names[int(fields[1])] = fields[2].replace("\\", "")
if len(names) != 2:
    sys.exit(f"chain {CHAIN} has no positions {FIRST} and {SECOND}")

with open(netlist_path) as handle:
    netlist = handle.read()


# Locate the SI connection inside one instance
def si_span(name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    start = netlist.find(" " + escaped + " (")
    if start < 0:
        start = netlist.find(" " + escaped + "(")
    if start < 0:
        sys.exit(f"{name} is not in the netlist")
    end = netlist.find(";", start)
    match = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\)").search(netlist, start, end)
    if not match:
        sys.exit(f"{name} has no SI connection")
    return match.span(1)


# Swap the two nets, later span first so the earlier offsets stay valid
spans = sorted([si_span(names[FIRST]), si_span(names[SECOND])])
first_net = netlist[spans[0][0]:spans[0][1]]
second_net = netlist[spans[1][0]:spans[1][1]]
netlist = netlist[:spans[1][0]] + first_net + netlist[spans[1][1]:]
netlist = netlist[:spans[0][0]] + second_net + netlist[spans[0][1]:]
print(f"swapped SI of {names[FIRST]} ({first_net.strip()}) and {names[SECOND]} ({second_net.strip()})")

with open(out_path, "w") as handle:
    handle.write(netlist)
