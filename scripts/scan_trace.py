#!/usr/bin/env python3
# usage: scan_trace.py NETLIST
# prints "chain flops inverted" for each chain, then "flops N"; faults go to standard error
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

netlist = open(sys.argv[1]).read()
body = netlist[netlist.index(";") + 1:]

# nets joined by assign statements
alias = {}


def find(net):
    while net in alias:
        net = alias[net]
    return net


for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
    target, source = find(target), find(source)
    if target != source:
        alias[target] = source

# cells and the loads of each net
statement = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]+)\s*\)")
cells = {}
loads = defaultdict(list)
for master, name, pins in statement.findall(body):
    connections = {port: find(net) for port, net in pin.findall(pins)}
    cells[name] = (master, connections)
    for port, net in connections.items():
        if port in ("A", "SCD"):
            loads[net].append((name, port))

flops = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)]
scan_outs = {find(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(CHAINS)}


# scan inputs and scan outputs reached from a flop output through buffers and inverters
def next_links(starts):
    reached = []
    pending = list(starts)
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outs:
            reached.append((scan_outs[net], inverted))
        for name, port in loads[net]:
            master, connections = cells[name]
            if port == "SCD" and SCAN_FLOP.match(master):
                reached.append((name, inverted))
            elif port == "A" and BUFFER.match(master) and "X" in connections:
                pending.append((connections["X"], inverted))
            elif port == "A" and INVERTER.match(master) and "Y" in connections:
                pending.append((connections["Y"], inverted ^ 1))
    return reached


faults = []
on_chain = {}
for index in range(CHAINS):
    scan_out = f"scan_out[{index}]"
    starts = [(find(f"scan_in[{index}]"), 0)]
    inverted = 0
    order = []
    while True:
        reached = next_links(starts)
        where = f"after {order[-1]}" if order else "from scan_in"
        if len(reached) != 1:
            what = ", ".join(link[0] for link in reached) or "no scan input and no scan output"
            faults.append(f"chain {index}: {where} the chain reaches {what}")
            order = None
            break
        link, polarity = reached[0]
        inverted ^= polarity
        if link == scan_out:
            break
        if link not in cells:
            faults.append(f"chain {index}: {where} the chain reaches {link}")
            order = None
            break
        if link in on_chain:
            faults.append(f"chain {index}: {link} is already on chain {on_chain[link]}")
            order = None
            break
        on_chain[link] = index
        order.append(link)
        connections = cells[link][1]
        starts = [(connections[port], parity) for port, parity in (("Q", 0), ("Q_N", 1)) if port in connections]
    if order is None:
        print(f"{index} 0 0")
    else:
        print(f"{index} {len(order)} {inverted}")

missing = [flop for flop in flops if flop not in on_chain]
if missing and not faults:
    faults.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
print(f"flops {len(flops)}")

for fault in faults:
    print(f"SCAN TRACE FAIL: {fault}", file=sys.stderr)
sys.exit(1 if faults else 0)
