#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken

Usage: scan_shift_fault.py IN OUT bypass|stuck
"""
import re
import sys

source, target, fault = sys.argv[1:4]
text = open(source).read()

# scan flops with their pins, and the flop that each net feeds on SI
cell_pattern = re.compile(r'^ (SDFH\w+) (\\\S+ |\w+) *\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\((.*?)\)(?=,|$)', re.S)
flops = []
scan_load = {}
for match in cell_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    flops.append((match, pins))
    scan_load[pins['SI']] = len(flops) - 1

# three flops in a row, joined without buffers, in the middle of the list
for first in range(len(flops) // 2, len(flops)):
    second = scan_load.get(flops[first][1]['QN'])
    third = scan_load.get(flops[second][1]['QN']) if second is not None else None
    if third is not None:
        break
else:
    sys.exit('scan_shift_fault: no three scan flops joined directly')

# bypass: the third flop shifts from the first one's scan input, two flops shorter and no extra inversion
# stuck: the second flop's scan input tied low
if fault == 'bypass':
    victim, net = third, flops[first][1]['SI']
elif fault == 'stuck':
    victim, net = second, "1'b0"
else:
    sys.exit(f'scan_shift_fault: unknown fault {fault}')
match = flops[victim][0]
connections = re.sub(r'\.SI\((.*?)\)(?=,|$)', lambda _: f'.SI({net})', match.group(3), count=1, flags=re.S)
text = text[:match.start(3)] + connections + text[match.end(3):]
open(target, 'w').write(text)
print(f'fault {fault}: scan input of {match.group(2).strip()} now {net}')
