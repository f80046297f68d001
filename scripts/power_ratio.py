#!/usr/bin/env python3
"""Idle against full-load standard-cell power from two sign-off reports

Usage: power_ratio.py IDLE_JSON FULL_LOAD_JSON
"""
import json
import re
import sys

# idle standard-cell power limit, percent of full load
LIMIT_PERCENT = 15.0


def fail(message):
    print(f'FAIL power-ratio {message}')
    sys.exit(1)


# Standard-cell power is the total less the macros (and pads, where a kit has them), from a report whose
# power check ran and passed.
def standard_cell_power(path, label, run):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f'{label}: cannot read {path} ({error})')
    check = report.get('checks', {}).get('power')
    if check is None:
        fail(f'{label}: {path} has no power check')
    if check.get('status') != 'pass':
        fail(f'{label}: the power check in {path} is {check.get("status")}')
    texts = [item.get('text', '') for item in check.get('items', [])]
    runs = {match for text in texts for match in re.findall(r'on the run (\S+?),', text)}
    if runs != {run}:
        fail(f'{label}: {path} gives power of the runs {sorted(runs)}, not {run}')
    figures = report.get('figures', {})
    for name in ('power_mw', 'macro_power_mw'):
        if not isinstance(figures.get(name), (int, float)):
            fail(f'{label}: {path} has no figure {name}')
    cells = figures['power_mw'] - figures['macro_power_mw'] - figures.get('pad_power_mw', 0.0)
    if cells <= 0:
        fail(f'{label}: standard-cell power {cells:.4f} mW in {path}')
    print(f'{label:9} {path}: total {figures["power_mw"]:.3f} mW, macros {figures["macro_power_mw"]:.3f} mW, '
          f'standard cells {cells:.3f} mW, window {figures.get("workload_ns", 0):.0f} ns')
    for item in check.get('items', []):
        print(f'{"":9} {item.get("name")}: {item.get("text")}')
    return cells


if len(sys.argv) != 3:
    fail('usage: power_ratio.py IDLE_JSON FULL_LOAD_JSON')
idle = standard_cell_power(sys.argv[1], 'idle', 'test=idle')
full_load = standard_cell_power(sys.argv[2], 'full load', 'test=workload')
percent = 100.0 * idle / full_load
verdict = 'PASS' if percent <= LIMIT_PERCENT else 'FAIL'
print(f'{verdict} power-ratio idle {idle:.3f} mW is {percent:.1f}% of full load {full_load:.3f} mW '
      f'(at most {LIMIT_PERCENT:.0f}%)')
sys.exit(0 if verdict == 'PASS' else 1)
