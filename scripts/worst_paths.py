#!/usr/bin/env python3
"""Print the worst path of each mode, corner and check in a sign-off run's timing reports.

Usage: scripts/worst_paths.py RUN_NAME SIGNOFF_FOLDER
"""
import pathlib
import re
import sys


def paths(report):
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        else:
            found = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if found:
                yield float(found.group(1)), start, end


def main():
    run, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    print(f"Worst path per mode, corner and check in run {run} "
          f"(from {folder}/timing/MODE/CORNER/{{setup,hold}}.rpt)\n")
    for mode in ("func", "shift"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            for check in ("setup", "hold"):
                report = folder / "timing" / mode / corner / f"{check}.rpt"
                found = sorted(paths(report))
                if not found:
                    sys.exit(f"worst_paths: no path in {report}")
                slack, start, end = found[0]
                print(f"{mode:5} {corner:16} {check:6} {slack:+9.3f} ns  {start} -> {end}")


main()
