#!/usr/bin/env python3
"""Clock tree figures at SS and FF and the clock's share of power, as one table:
clock_table.py SLOW_TXT FAST_TXT FULL_LOAD_JSON IDLE_JSON REPORT"""
import json
import re
import sys

CLOCKS = ('core_clk', 'fabric_clk')
NUMBER = r'(-?\d+(?:\.\d+)?)'
SPREAD = rf'(\d+) (?:{NUMBER} {NUMBER} {NUMBER}|- - -)'
LINES = {
    'srams': re.compile(r'srams (\d+) clock_pins (\d+)$'),
    'tree': re.compile(r'clock (\S+) tree (\d+) (\d+) (\d+) (\d+)$'),
    'registers': re.compile(rf'clock (\S+) registers {SPREAD}$'),
    'sram_pins': re.compile(rf'clock (\S+) srams {SPREAD}$'),
    'port_registers': re.compile(rf'clock (\S+) port_registers {SPREAD} {NUMBER}$'),
}


def fail(message):
    print(f'FAIL clock-figures {message}')
    sys.exit(1)


def spread(groups):
    count = int(groups[0])
    if groups[1] is None:
        return {'count': count}
    return {'count': count, 'min': float(groups[1]), 'mean': float(groups[2]), 'max': float(groups[3])}


# One corner's figures from scripts/clock_tree.tcl. Every line must parse and every section must be there.
def read_corner(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f'{corner}: cannot read {path} ({error})')
    if not lines or lines[0] != f'corner {corner}':
        fail(f'{corner}: {path} does not start with "corner {corner}"')
    if lines[-1] != f'end {corner}':
        fail(f'{corner}: {path} has no end line, so its session stopped early (see its log)')
    found = {}
    for number, line in enumerate(lines[1:-1], start=2):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            fail(f'{corner}: unparsed line {number} of {path}: {line}')
        groups = match.groups()
        if kind == 'srams':
            key = kind
            value = {'macros': int(groups[0]), 'clock_pins': int(groups[1])}
        else:
            if groups[0] not in CLOCKS:
                fail(f'{corner}: unknown clock {groups[0]} on line {number} of {path}')
            key = (groups[0], kind)
            if kind == 'tree':
                value = dict(zip(('buffers', 'gates', 'dummies', 'levels'), map(int, groups[1:])))
            else:
                value = spread(groups[1:5])
                if kind == 'port_registers':
                    value['offset'] = float(groups[5])
        if key in found:
            fail(f'{corner}: {key} twice in {path}')
        found[key] = value
    wanted = ['srams'] + [(clock, kind) for clock in CLOCKS for kind in LINES if kind != 'srams']
    missing = [str(key) for key in wanted if key not in found]
    if missing:
        fail(f'{corner}: {path} lacks {", ".join(missing)}')
    for clock in CLOCKS:
        if found[(clock, 'tree')]['buffers'] == 0:
            fail(f'{corner}: {clock} reaches its registers through no buffer, so the database has no clock tree')
        for kind in ('registers', 'port_registers'):
            if found[(clock, kind)]['count'] == 0:
                fail(f'{corner}: {clock} reaches no {kind.replace("_", " ")}')
    clocked = sum(found[(clock, 'sram_pins')]['count'] for clock in CLOCKS)
    if clocked != found['srams']['clock_pins']:
        fail(f'{corner}: {clocked} of the {found["srams"]["clock_pins"]} SRAM clock pins have a clock arrival')
    return found


# Clock network power over total and over standard-cell power, from a report whose power check passed on
# the named bench run
def read_power(path, label, run):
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
    for name in ('power_mw', 'clock_power_mw', 'macro_power_mw'):
        if not isinstance(figures.get(name), (int, float)):
            fail(f'{label}: {path} has no figure {name}')
    total = figures['power_mw']
    cells = total - figures['macro_power_mw'] - figures.get('pad_power_mw', 0.0)
    if total <= 0 or cells <= 0:
        fail(f'{label}: total {total:.4f} mW and standard cells {cells:.4f} mW in {path}')
    return {'total': total, 'cells': cells, 'clock': figures['clock_power_mw']}


def ps(value):
    return f'{value:.1f}' if value is not None else '-'


if len(sys.argv) != 6:
    fail('usage: clock_table.py SLOW_TXT FAST_TXT FULL_LOAD_JSON IDLE_JSON REPORT')
corners = {'SS': read_corner(sys.argv[1], 'slow'), 'FF': read_corner(sys.argv[2], 'fast')}
power = {'full load': read_power(sys.argv[3], 'full load', 'test=workload'),
         'idle': read_power(sys.argv[4], 'idle', 'test=idle')}

lines = ['Clock tree figures, mode func, propagated clocks on the routed parasitics; arrivals in ps from the clock port',
         f'({sys.argv[1]}, {sys.argv[2]})', '']
header = ('clock', 'corner', 'buffers', 'gates', 'levels', 'registers', 'reg min', 'reg mean', 'reg max', 'skew',
          'SRAM pins', 'SRAM min', 'SRAM mean', 'SRAM max', 'port regs', 'port min', 'port max', 'port skew',
          'from mean')
rows = []
for clock in CLOCKS:
    for corner, found in corners.items():
        tree = found[(clock, 'tree')]
        registers = found[(clock, 'registers')]
        srams = found[(clock, 'sram_pins')]
        ports = found[(clock, 'port_registers')]
        rows.append((clock, corner, str(tree['buffers']), str(tree['gates']), str(tree['levels']),
                     str(registers['count']), ps(registers['min']), ps(registers['mean']), ps(registers['max']),
                     ps(registers['max'] - registers['min']), str(srams['count']), ps(srams.get('min')),
                     ps(srams.get('mean')), ps(srams.get('max')), str(ports['count']), ps(ports['min']),
                     ps(ports['max']), ps(ports['max'] - ports['min']), ps(ports['offset'])))
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
for row in [header] + rows:
    lines.append('  '.join(cell.rjust(width) for cell, width in zip(row, widths)).rstrip())
lines += ['',
          'skew: latest less earliest register arrival; from mean: the port register farthest from the mean arrival',
          'of all the clock\'s registers; buffers exclude the tree builder\'s dummy loads', '',
          'Clock network power at TT, from the signoff power runs',
          f'({sys.argv[3]}, {sys.argv[4]})', '',
          f'{"activity":10} {"clock mW":>9} {"total mW":>9} {"of total":>9} {"cells mW":>9} {"of cells":>9}']
for label, figures in power.items():
    lines.append(f'{label:10} {figures["clock"]:9.3f} {figures["total"]:9.3f} '
                 f'{100 * figures["clock"] / figures["total"]:8.1f}% {figures["cells"]:9.3f} '
                 f'{100 * figures["clock"] / figures["cells"]:8.1f}%')
lines += ['', 'cells: the total less the SRAMs, whose power is an estimate from their typical views']

text = '\n'.join(lines) + '\n'
with open(sys.argv[5], 'w') as handle:
    handle.write(text)
print(text, end='')
print(f'PASS clock-figures all sections read, table in {sys.argv[5]}')
