"""Write the scan chains of a database, in order, one chain a line.

usage: openroad -python -exit scripts/scan_order.py DATABASE.odb ORDER.txt

Each line is 'chain N:' and the instance names of the chain's flops from
scan_in[N] to scan_out[N], traced through buffers, delay cells, inverters and
lockup latches as the floorplan check traces them. The reduced outline's
placement stitches its chains in the base's order from this file
(flow/scan_stitch.tcl), so that both outlines have one netlist.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHAINS, load, scan_fanout  # noqa: E402


def chain_members(block, chain):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        sys.exit(f"scan_order: scan_in[{chain}] is missing")
    members = []
    seen = set()
    loads, ports = scan_fanout(port.getNet())
    while len(loads) == 1 and loads[0][0].getName() not in seen:
        flop = loads[0][0]
        seen.add(flop.getName())
        members.append(flop.getName())
        loads, ports = scan_fanout(flop.findITerm("Q").getNet())
    if loads or f"scan_out[{chain}]" not in ports:
        sys.exit(f"scan_order: chain {chain} forks, loops or misses scan_out[{chain}] after {len(members)} flops")
    return members


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    _, block = load(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        total = 0
        for chain in range(CHAINS):
            members = chain_members(block, chain)
            total += len(members)
            out.write(f"chain {chain}: " + " ".join(members) + "\n")
    print(f"scan_order: {CHAINS} chains, {total} flops, from {sys.argv[1]}")


main()
