#!/usr/bin/env python3
# usage: enable_gates.py DESIGN.json OUT.json
# Each register clocked by a clock gate cell is given the gate's clock and its
# enable, and the cell is removed. A gate with its test enable not tied low, or
# a gated clock that reaches anything but a register clock, stops the script.
import json
import sys

REGISTERS = ("$dff", "$adff", "$aldff")

design = json.load(open(sys.argv[1]))
for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == "sg13g2_slgcp_1":
            pins = cell["connections"]
            if pins["SCE"] != ["0"]:
                raise SystemExit(f"{cell_name}: test enable not tied low")
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0])
            del cells[cell_name]

    moved = 0
    for cell_name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] in REGISTERS and pins["CLK"][0] in gates:
            clock, enable = gates[pins["CLK"][0]]
            cell["type"] += "e"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            moved += 1
        elif any(bit in gates for bits in pins.values() for bit in bits):
            raise SystemExit(f"{cell_name}: {cell['type']} reads a gated clock")
    print(f"{name}: {len(gates)} clock gates, {moved} registers moved to enables")

json.dump(design, open(sys.argv[2], "w"))
