#!/usr/bin/env python3
"""Figures of the integration notes from a build folder after make signoff: handoff_figures.py [BUILD]"""
import csv
import json
import re
import sys
from pathlib import Path

NUMBER = r'-?\d+(?:\.\d+)?'
CLOCKS = ('core_clk', 'fabric_clk')
INTERFACES = {'links': r'link\d_', 'release': 'rel_', 'axi4': 'axi_', 'ahb_lite': 'ahb_'}
MODES = ('func', 'shift')
CORNERS = ('SS', 'TT', 'FF')


def fail(message):
    print(f'FAIL handoff-figures {message}')
    sys.exit(1)


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f'cannot read {path} ({error})')


def read_json(path):
    try:
        return json.loads(read(path))
    except ValueError as error:
        fail(f'cannot parse {path} ({error})')


def search(pattern, text, path, what):
    match = re.search(pattern, text)
    if not match:
        fail(f'{path} lacks {what}')
    return match


def figure(report, path, name):
    value = report.get('figures', {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f'{path} lacks the figure {name}')
    return value


def item_text(report, path, check, name):
    for item in report.get('checks', {}).get(check, {}).get('items', []):
        if item.get('name') == name:
            return item.get('text', '')
    fail(f'{path} lacks the item {name} of the check {check}')


build = Path(sys.argv[1] if len(sys.argv) > 1 else 'build')
handoff = build / 'handoff'
signoff = build / 'signoff' / 'reorder_engine'
report_path = signoff / 'report.json'
report = read_json(report_path)
if 'verdict' not in report:
    fail(f'{report_path} lacks its verdict')
print(f'build {build}: signoff verdict {report["verdict"]}')

# block
width, height, cells, utilisation = (figure(report, report_path, name) for name in
                                     ('die_width_um', 'die_height_um', 'placed_cells', 'utilisation_pct'))
print(f'die {width:.2f} by {height:.2f} um, {cells:.0f} placed cells, utilisation {utilisation:.1f}%')
latency = [figure(report, report_path, f'bench_bank_latency_{end}_cycles') for end in ('min', 'max')]
print(f'bank read latency: {latency[0]:.0f} to {latency[1]:.0f} cycles')

# clock arrivals of the hand-off sessions, without the clock ports' driving cell
for corner in ('SS', 'FF'):
    path = handoff / f'reorder_engine_{corner}.arrival'
    arrivals = {}
    for number, line in enumerate(read(path).splitlines(), start=1):
        if line.startswith('#'):
            continue
        match = re.fullmatch(rf'(\S+) \S+ {NUMBER} {NUMBER} ({NUMBER}) ({NUMBER}) ({NUMBER}) (\d+)', line)
        if not match or match[1] not in CLOCKS or match[1] in arrivals:
            fail(f'unparsed line {number} of {path}: {line}')
        arrivals[match[1]] = match.groups()[1:]
    for clock in CLOCKS:
        if clock not in arrivals:
            fail(f'{path} lacks {clock}')
        low, mean, high, registers = arrivals[clock]
        print(f'clock {clock} {corner}: {registers} registers, insertion min {float(low):.1f} mean {float(mean):.1f} '
              f'max {float(high):.1f} ps, skew {float(high) - float(low):.1f} ps')

# clock tree paths of the SS model, rising edge
path = handoff / 'reorder_engine_SS.lib'
library = read(path)
for clock in CLOCKS:
    block = search(rf'(?s)\n    pin\("{clock}"\) \{{(.*?)\n    \}}', library, path, f'the pin {clock}')[1]
    paths = [float(search(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("({NUMBER})"\)',
                          block, path, f'the {kind} clock tree path of {clock}')[1]) for kind in ('min', 'max')]
    print(f'clock {clock} SS model tree path: min {paths[0]:.1f} max {paths[1]:.1f} ps')

# mean arrival in the signoff command, with the SDC's driving cell
for clock in CLOCKS:
    means = [figure(report, report_path, f'clock_arrival_{clock}_func_{corner}_ns') * 1000 for corner in ('SS', 'FF')]
    print(f'clock {clock} signoff mean arrival: SS {means[0]:.1f} ps, FF {means[1]:.1f} ps')

# port skew at each corner
for corner in CORNERS:
    for clock in CLOCKS:
        text = item_text(report, report_path, 'clocks', f'port_skew/func/{corner}/{clock}')
        match = re.fullmatch(rf'({NUMBER}) ns \(at most ({NUMBER})\), (\S+)/CLK at {NUMBER}, mean {NUMBER}; '
                             r'(\d+) of (\d+) port registers over', text)
        if not match:
            fail(f'unparsed port skew item of {report_path}: {text}')
        print(f'port skew func {corner} {clock}: {float(match[1]) * 1000:.1f} ps '
              f'(limit {float(match[2]) * 1000:.1f} ps) at {match[3]}, {match[4]} of {match[5]} port registers over')

# clock and scan pins
path = handoff / 'pins.rst'
pins = {}
rows = read(path).split(':header:', 1)
if len(rows) < 2:
    fail(f'{path} lacks its table header')
for line in rows[1].splitlines()[1:]:
    if not line.strip():
        continue
    match = re.fullmatch(rf'   (north|east|west|south), \d+, (\S+), (?:input|output), (M\d), ({NUMBER}), {NUMBER}',
                         line)
    if not match:
        fail(f'unparsed line of {path}: {line}')
    pins[match[2]] = match.groups()
for name in CLOCKS:
    edge, _, layer, x = pins.get(name) or fail(f'{path} lacks the pin {name}')
    print(f'pin {name}: {edge}, {layer}, x {x} um')

# scan chains of the final netlist
path = build / 'checks' / 'scan_shift' / 'scan_shift.log'
log = read(path)
chains = [(int(chain), int(length)) for chain, length in re.findall(r'^chain (\d+): length (\d+),', log, re.M)]
summary = search(r'(?m)^SCAN PASS: (\d+) scan flops on (\d+) chains', log, path, 'its SCAN PASS line')
if [chain for chain, _ in chains] != list(range(int(summary[2]))) or \
        sum(length for _, length in chains) != int(summary[1]):
    fail(f'{path} gives chains {chains} against "{summary[0]}"')
for chain, length in chains:
    scan_in = pins.get(f'scan_in[{chain}]') or fail(f'{handoff / "pins.rst"} lacks scan_in[{chain}]')
    scan_out = pins.get(f'scan_out[{chain}]') or fail(f'{handoff / "pins.rst"} lacks scan_out[{chain}]')
    print(f'scan chain {chain}: {length} flops, scan_in x {scan_in[3]} um, scan_out x {scan_out[3]} um')
print(f'scan flops: {summary[1]}')

# interface slack at SS, model and flat
path = handoff / 'interface_slack.txt'
slacks = {}
for number, line in enumerate(read(path).splitlines(), start=1):
    if line.startswith('interface '):
        continue
    match = re.fullmatch(rf'(\w+)\s+(input|output)\s+(setup|hold)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+'
                         r'-?\d+ to -?\d+\s+\S+', line)
    if not match or match[1] not in INTERFACES:
        fail(f'unparsed line {number} of {path}: {line}')
    slacks[match.groups()[:3]] = match.groups()[3:]
for interface in INTERFACES:
    for direction in ('input', 'output'):
        for check in ('setup', 'hold'):
            model, flat, difference = slacks.get((interface, direction, check)) or \
                fail(f'{path} lacks {interface} {direction} {check}')
            print(f'interface {interface} {direction} {check} SS: model {model} flat {flat} ps, '
                  f'model less flat {difference} ps')


# worst slacks, failing setup endpoints and the worst slack at each port, from one signoff timing table
def timing(mode, corner):
    path = signoff / 'timing' / mode / corner / 'sta.tsv'
    worst, ports = {}, {}
    failing, total, ended, endpoint = 0, 0.0, False, None
    for number, line in enumerate(read(path).splitlines(), start=1):
        fields = line.split('\t')
        if fields[0] == 'worst':
            if len(fields) != 3 or not re.fullmatch(NUMBER, fields[2]):
                fail(f'unparsed line {number} of {path}: {line}')
            worst[fields[1]] = float(fields[2])
        elif fields[0] == 'end':
            ended = True
        elif fields[0] == 'slack':
            if len(fields) != 7 or not re.fullmatch(NUMBER, fields[4]):
                fail(f'unparsed line {number} of {path}: {line}')
            slack = float(fields[4])
            if fields[1] == 'max' and slack < 0:
                failing, total = failing + 1, total + slack
            if fields[1] == 'max' and (endpoint is None or slack < endpoint[1]):
                endpoint = (fields[5], slack)
            port = fields[5] if fields[2].startswith('output') else fields[6]
            key = (fields[2], port)
            if '/' not in port and (key not in ports or slack < ports[key]):
                ports[key] = slack
    if not ended or set(worst) != {'max', 'min'} or endpoint is None:
        fail(f'{path} lacks its worst slacks, setup slacks or end line, so it was cut short')
    return worst, failing, total, endpoint[0], ports


for mode in MODES:
    for corner in CORNERS:
        worst, failing, total, endpoint, ports = timing(mode, corner)
        print(f'timing {mode} {corner}: setup {worst["max"] * 1000:+.1f} ps at {endpoint} '
              f'({failing} endpoints failing, TNS {total:.3f} ns), hold {worst["min"] * 1000:+.1f} ps')
        if (mode, corner) == ('func', 'FF'):
            fast = ports

# Flat hold at FF by interface, from the signoff command's slack of each endpoint. An output is its own endpoint,
# but an input shows only through endpoints whose worst path starts at it, so its figure may be above its own.
for interface, prefix in INTERFACES.items():
    for direction, kind in (('input', 'hold'), ('output', 'output hold')):
        found = {port: slack for (check, port), slack in fast.items() if check == kind and re.match(prefix, port)}
        if not found:
            fail(f'the func FF timing of {signoff} has no {kind} slack at the {interface} ports')
        port = min(found, key=found.get)
        print(f'interface {interface} {direction} hold FF flat: {found[port] * 1000:.1f} ps at {port}')

# power at full load and idle
path = signoff / 'ir' / 'VDD.log'
volts = float(search(rf'Supply voltage\s*: ({NUMBER}(?:e-?\d+)?) V', read(path), path, 'its supply voltage')[1])
for label, path, run in (('full load', report_path, 'test=workload'),
                         ('idle', build / 'signoff' / 'power-idle' / 'report.json', 'test=idle')):
    power = read_json(path)
    text = item_text(power, path, 'power', 'total')
    match = re.fullmatch(rf'{NUMBER} mW on the run (\S+), mode (\S+), corner (\S+)', text)
    if not match or match[1] != run:
        fail(f'{path} gives power of "{text}", not of the run {run}')
    total, clock, srams = (figure(power, path, name) for name in ('power_mw', 'clock_power_mw', 'macro_power_mw'))
    print(f'power {label} {match[3]}: total {total:.3f} mW, clock {clock:.3f} mW ({100 * clock / total:.1f}%), '
          f'SRAMs {srams:.3f} mW ({100 * srams / total:.1f}%), supply current {total / volts:.1f} mA at {volts:.3f} V')

# static IR drop per rail
for rail in ('VDD', 'VSS'):
    text = item_text(report, report_path, 'ir', f'drop/{rail}')
    match = re.fullmatch(rf'({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(.*\)', text)
    if not match:
        fail(f'unparsed IR item of {report_path}: {text}')
    print(f'ir {rail}: {float(match[1]):.3f}% ({match[3]} mV) at {match[4]}, '
          f'{float(match[2]) - float(match[1]):.3f}% left to the limit of {match[2]}%')

# crossings and mutants
path = signoff / 'crossings' / 'crossings.tsv'
rows = read(path).splitlines()
if not rows or not rows[0].startswith('mode\t') or any(len(row.split('\t')) != 6 for row in rows[1:]):
    fail(f'{path} has no header or a row without six fields')
print(f'crossings: {len(rows) - 1} paths')
path = signoff / 'mutants' / 'mutants.csv'
try:
    mutants = list(csv.DictReader(read(path).splitlines()))
except csv.Error as error:
    fail(f'cannot parse {path} ({error})')
for draw in ('all', 'control'):
    verdicts = [row.get('verdict') for row in mutants if row.get('draw') == draw]
    if not verdicts or None in verdicts:
        fail(f'{path} lacks the draw {draw}')
    print(f'mutants {draw}: {verdicts.count("survived")} survived, {verdicts.count("caught")} caught, '
          f'{len(verdicts)} drawn')
