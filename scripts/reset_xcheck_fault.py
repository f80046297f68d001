#!/usr/bin/env python3
"""Copy of a netlist whose flop behind PORT loses its reset

Usage: reset_xcheck_fault.py IN OUT PORT
"""
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

# cells by name, with their pins
cell_pattern = re.compile(r'^ (\w+) (\\\S+ |\w+) *\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\((.*?)\)(?=,|$)', re.S)
cells = {}
driver = {}
for match in cell_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    cells[match.group(2).strip()] = (match.group(1), pins, match)
    for pin in ('Y', 'QN'):
        if pin in pins:
            driver[pins[pin]] = match.group(2).strip()

# back from the port through buffers and inverters to its flop
net = port
while True:
    name = driver.get(net)
    if name is None:
        sys.exit(f'reset_xcheck_fault: no cell drives {net}')
    master, pins, match = cells[name]
    if master.startswith('SDFH'):
        break
    if not re.match(r'(BUF|INV|HB)', master):
        sys.exit(f'reset_xcheck_fault: {port} comes from {master} {name}, not from a flop')
    net = pins['A']

# its D input taken from its own QN, so it keeps the unknown value it starts with
loop = pins['QN']
faulty = re.sub(r'\.D\((.*?)\)(?=,|$)', lambda _: f'.D({loop})', match.group(3), count=1, flags=re.S)
text = text[:match.start(3)] + faulty + text[match.end(3):]
open(target, 'w').write(text)
print(f'fault: {name} ({master}) behind {port} holds its own inverted output')
