#!/usr/bin/env python3
"""Print the worst setup path at SS and the worst hold path at FF from a signoff run's timing reports."""
import re
import sys


def worst(report):
    text = open(report).read()
    best = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not block.startswith("Startpoint") or not match:
            continue
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block)
    if best is None:
        sys.exit(f"worst_paths: no path with a slack line in {report}")
    return best[1]


timing, run = sys.argv[1], sys.argv[2]
print(f"Worst setup path at SS and worst hold path at FF in mode func, {run}, taken by the lowest slack in the")
print("signoff command's timing/func/SS/setup.rpt and timing/func/FF/hold.rpt. Times in ns.")
print("Written by scripts/worst_paths.py.")
for corner, report, title in (("SS", "setup.rpt", "Setup at SS"), ("FF", "hold.rpt", "Hold at FF")):
    print()
    print(title)
    print()
    print(worst(f"{timing}/func/{corner}/{report}").rstrip())
