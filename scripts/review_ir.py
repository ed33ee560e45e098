#!/usr/bin/env python3
# usage: review_ir.py IR_DIRECTORY [LIMIT_PERCENT]
import csv
import pathlib
import sys

SUPPLY = 1.2


def worst(path, reference):
    # worst drop over standard-cell pins and over SRAM pins, with the place of the worst
    found = {}
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader)
        for instance, _, layer, x, y, volts in reader:
            drop = abs(float(volts) - reference)
            kind = "sram" if instance.endswith(".sram") else "cell"
            if kind not in found or drop > found[kind][0]:
                found[kind] = (drop, instance, layer, float(x), float(y))
    return found


def main():
    if len(sys.argv) < 2:
        print("usage: review_ir.py IR_DIRECTORY [LIMIT_PERCENT]")
        return 1
    directory = pathlib.Path(sys.argv[1])
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 3.0
    status = 0
    for net, reference in (("VDD", SUPPLY), ("VSS", 0.0)):
        path = directory / f"{net}.voltage.csv"
        if not path.is_file():
            print(f"FAIL review_ir: {path} not found")
            return 1
        found = worst(path, reference)
        if "cell" not in found or "sram" not in found:
            print(f"FAIL review_ir: {path} holds no standard-cell or no SRAM pin")
            return 1
        block = max(found["cell"][0], found["sram"][0]) / SUPPLY * 100
        for kind in ("cell", "sram"):
            drop, instance, layer, x, y = found[kind]
            print(f"{net} {kind}: worst {drop * 1000:.3f} mV ({drop / SUPPLY * 100:.3f}%) at {instance} "
                  f"{layer} ({x:.1f}, {y:.1f})")
        print(f"{net}: block {block:.3f}% of the {limit:g}% limit, {limit - block:.3f}% left for the chip grid")
        if block > limit:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
