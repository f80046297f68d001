#!/usr/bin/env python3
"""Tables in reStructuredText from the output of scripts/area_by_unit.tcl."""

import re
import sys


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def area(value):
    return f"{float(value):,.1f}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: area_table.py AREA_LOG")
    with open(sys.argv[1]) as log:
        lines = log.read().splitlines()

    summary = [line for line in lines if line.startswith("area_by_unit: core ")]
    if len(summary) != 1:
        sys.exit(f"area_table: no summary line in {sys.argv[1]}")
    core, used = (float(value) for value in re.findall(r"([\d.]+) um2", summary[0]))

    units = [line[5:].split("\t") for line in lines if line.startswith("unit ") and "\t" in line]
    cells = [fields for fields in units if len(fields) == 22]
    others = [fields for fields in units if len(fields) == 4]
    if not cells or len(others) != 3 or len(cells) + len(others) != len(units):
        sys.exit(f"area_table: unit rows missing or of unknown shape in {sys.argv[1]}")

    # unit, flops, flop area, gates and logic, ports and ties, repair, clock, hold, ECO, total, share
    rows = []
    total = 0.0
    for fields in sorted(cells, key=lambda fields: -float(fields[20])):
        logic = float(fields[4]) + float(fields[6])
        rows.append([fields[0], f"{int(fields[1]):,}", area(fields[2]), area(logic), area(fields[8]),
                     f"{int(fields[9]):,} ({area(fields[10])})", f"{int(fields[14]):,} ({area(fields[15])})",
                     f"{int(fields[16]):,} ({area(fields[17])})", f"{int(fields[18])} ({area(fields[19])})",
                     area(fields[20]), f"{float(fields[21]):.2f}%"])
        total += float(fields[20])
    for fields in others:
        if fields[0].startswith("fill"):
            continue
        count = int(fields[1].split()[0])
        value = float(fields[2].split()[0])
        total += value
        rows.append([fields[0], "-", "-", "-", "-", "-", "-", "-", "-", area(value),
                     f"{100.0 * value / core:.2f}%"])
    if abs(total - used) > 0.5:
        sys.exit(f"area_table: rows sum to {total:.1f} um2, the summary has {used:.1f} um2")
    rows.append(["core, cells, taps and macros", "", "", "", "", "", "", "", "", area(total),
                 f"{100.0 * total / core:.2f}%"])
    print(list_table(["Unit", "Flops", "Flop area", "Clock gates and logic", "Port buffers and ties",
                      "Repair buffers", "Clock tree", "Hold buffers", "ECO", "Total", "Share of core"], rows))

    # enable multiplexers
    enables = [line[7:].split("\t") for line in lines if line.startswith("enable ") and "\t" in line]
    if not enables:
        sys.exit(f"area_table: no enable rows in {sys.argv[1]}")
    rows = [[fields[0], fields[1], fields[2], fields[3], fields[4], area(fields[5]), fields[6], area(fields[7])]
            for fields in enables]
    print()
    print(list_table(["Unit", "Enable flops", "With feedback", "With a multiplexer", "Multiplexer cells",
                      "Multiplexer area", "Behind a unit clock gate", "Their multiplexer area"], rows))

    # nets with the most repair buffers
    nets = [line[11:].split("\t") for line in lines if line.startswith("repair_net ")]
    if not nets:
        sys.exit(f"area_table: no repair net rows in {sys.argv[1]}")
    rows = [[f"``{fields[0]}``", f"``{fields[3]}``", fields[1], area(fields[2])] for fields in nets]
    print()
    print(list_table(["Net", "Driver (unit)", "Repair buffers", "Their area"], rows))


if __name__ == "__main__":
    main()
