#!/usr/bin/env python3
"""Copy of a full-load sign-off report as a made-up idle run

Usage: power_ratio_fault.py IN OUT FAULT
"""
import json
import sys

source, target, fault = sys.argv[1:4]
with open(source) as handle:
    report = json.load(handle)
figures = report['figures']

# Each copy is renamed to the idle run except the workload copy. The quiet and busy copies have standard-cell
# power at 10% and 20% of the original, with macros unchanged.
if fault != 'workload':
    for item in report['checks']['power']['items']:
        item['text'] = item.get('text', '').replace('test=workload', 'test=idle')
cells = figures['power_mw'] - figures['macro_power_mw'] - figures.get('pad_power_mw', 0.0)
if fault in ('quiet', 'busy'):
    share = 0.10 if fault == 'quiet' else 0.20
    figures['power_mw'] -= (1.0 - share) * cells
elif fault == 'missing':
    del figures['macro_power_mw']
elif fault == 'failed':
    report['checks']['power']['status'] = 'fail'
elif fault == 'workload':
    figures['power_mw'] -= 0.9 * cells
else:
    sys.exit(f'power_ratio_fault: unknown fault {fault}')

with open(target, 'w') as handle:
    json.dump(report, handle, indent=1)
print(f'fault {fault}: {target}')
