import json, sys
design = json.load(open(sys.argv[1]))
for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == "sg13g2_slgcp_1":
            c = cell["connections"]
            if c["SCE"] != ["0"]:
                raise SystemExit(f"{cell_name}: test enable not tied low")
            gates[c["GCLK"][0]] = (c["CLK"][0], c["GATE"][0])
            del cells[cell_name]
    changed = 0
    for cell_name, cell in cells.items():
        c = cell["connections"]
        if "CLK" in c and c["CLK"][0] in gates:
            clock, enable = gates[c["CLK"][0]]
            if cell["type"] in ("$dff", "$adff", "$aldff"):
                cell["type"] += "e"
            else:
                raise SystemExit(f"{cell_name}: {cell['type']} on a gated clock")
            c["CLK"] = [clock]
            c["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            changed += 1
        elif cell["type"] not in ("$dff", "$adff", "$aldff") and any(b in gates for bits in c.values() for b in bits):
            raise SystemExit(f"{cell_name}: reads a gated clock")
    print(f"{name}: {len(gates)} clock gates, {changed} registers moved to enables")
json.dump(design, open(sys.argv[2], "w"))
