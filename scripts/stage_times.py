#!/usr/bin/env python3
"""Start and end time of each flow stage of a build folder, for a run record.

Reads every step log of the flow from synthesis to routing (build/flow/logs/asap7/reorder_engine/base). A step ends
when its log was last written and starts its elapsed time before that, as the step's own 'Elapsed time' line gives
it. The steps are grouped into the flow's stages by the number that starts their log's name. A log without an
'Elapsed time' line, or with one that cannot be read, is an error: the stage's times would be wrong. The ECO stage's
steps run through the flow's generic 'run' target, whose logs have no such line, so they are not read here.

Usage: stage_times.py BUILD_FOLDER
"""

import datetime
import pathlib
import re
import sys

ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")

STAGES = [
    ("base", "1_", "synthesis"),
    ("base", "2_", "floorplan"),
    ("base", "3_", "placement"),
    ("base", "4_", "clock tree"),
    ("base", "5_", "routing"),
]


def seconds(match):
    hours, minutes, secs = match.groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    logs = pathlib.Path(sys.argv[1]) / "flow" / "logs" / "asap7" / "reorder_engine"
    errors = []
    rows = []
    for folder, prefix, stage in STAGES:
        steps = []
        for log in sorted((logs / folder).glob(prefix + "*.log")):
            found = None
            for line in log.read_text(errors="replace").splitlines():
                if "Elapsed time" in line:
                    found = ELAPSED.search(line)
                    if not found:
                        errors.append(f"{log}: unparsed line: {line.strip()}")
            if found is None:
                errors.append(f"{log}: no Elapsed time line")
                continue
            end = log.stat().st_mtime
            steps.append((end - seconds(found), end, log.name))
        if not steps:
            errors.append(f"{logs / folder}: no step log of the stage '{stage}'")
            continue
        start = min(s[0] for s in steps)
        end = max(s[1] for s in steps)
        busy = sum(s[1] - s[0] for s in steps)
        rows.append((stage, start, end, busy, len(steps)))
    if errors:
        for error in errors:
            print("FAIL stage-times " + error)
        sys.exit(1)

    def stamp(t):
        return datetime.datetime.fromtimestamp(t, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")

    def span(t):
        t = int(round(t))
        return f"{t // 3600} h {t % 3600 // 60:02d} min"

    print(f"{'stage':<16} {'start (UTC)':<20} {'end (UTC)':<20} {'wall':>12} {'in steps':>12} steps")
    for stage, start, end, busy, count in rows:
        print(f"{stage:<16} {stamp(start):<20} {stamp(end):<20} {span(end - start):>12} {span(busy):>12} {count:>5}")
    print(f"{'flow':<16} {stamp(rows[0][1]):<20} {stamp(rows[-1][2]):<20} {span(rows[-1][2] - rows[0][1]):>12}")


if __name__ == "__main__":
    main()
