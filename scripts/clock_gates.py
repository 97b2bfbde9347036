#!/usr/bin/env python3
"""Clock gates of a flat netlist: which flip-flops each gate drives, and the register groups left ungated."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
FLOP = re.compile(r'^(SDFH|DFFH|DFFL|DFFASR)')
GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB|CKINV|INV)')
ENABLE_KINDS = ('DFFE', 'SDFFE', 'SDFFCE', 'DFFSRE', 'ADFFE')


def parse(path):
    text = open(path).read()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        instances[name.lstrip('\\')] = (cell, dict(PIN.findall(body)))
    return instances


def register_group(name):
    group = name.split('$')[0]
    return re.sub(r'(\[\d+\])+$', '', group)


def register_kind(name):
    match = re.search(r'\$_([A-Z]+)_', name)
    return match.group(1) if match else ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--level', required=True)
    parser.add_argument('--groups', help='write the ungated register groups to this file')
    parser.add_argument('--units', help='write flip-flop counts by unit (the first level of the hierarchy) to this file')
    parser.add_argument('--most-levels', type=int, default=0, help='fail if a flip-flop hangs behind more gates than this')
    parser.add_argument('--least-gated', type=float, default=0.0,
                        help='fail if fewer than this share of the flip-flops with a load enable are behind a gate')
    args = parser.parse_args()

    instances = parse(args.netlist)
    if not instances:
        sys.exit(f'{args.netlist}: no instances read')
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ('Y', 'GCLK', 'QN', 'Q'):
                drivers[net] = (name, cell, pin)

    # a flop's gates, nearest first, walking back from its clock pin through clock buffers
    def gates_of(net):
        found = []
        for _ in range(64):
            if net not in drivers:
                return found
            name, cell, pin = drivers[net]
            if GATE.match(cell) and pin == 'GCLK':
                found.append(name)
            elif not BUFFER.match(cell):
                return found
            pins = instances[name][1]
            net = pins.get('A', pins.get('CLK'))
        sys.exit(f'{args.netlist}: clock path from {net} too deep')

    gates = {name for name, (cell, _) in instances.items() if GATE.match(cell)}
    fanout = collections.Counter()
    flops = 0
    gated = 0
    ungated = collections.defaultdict(lambda: [0, set()])
    enabled = 0
    enabled_gated = 0
    levels = collections.Counter()
    units = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, pins) in instances.items():
        if not FLOP.match(cell):
            continue
        flops += 1
        chain = gates_of(pins.get('CLK', ''))
        gate = chain[0] if chain else None
        levels[len(chain)] += 1
        kind = register_kind(name)
        has_enable = kind.startswith(ENABLE_KINDS)
        enabled += has_enable
        unit = units[name.split('.')[0] if '.' in name else '(top)']
        unit['flip-flops'] += 1
        if gate:
            gated += 1
            enabled_gated += has_enable
            fanout[gate] += 1
            unit['behind a gate'] += 1
        else:
            group = ungated[register_group(name)]
            group[0] += 1
            group[1].add('load enable' if has_enable else 'every cycle')
            unit['ungated with a load enable' if has_enable else 'ungated loading every cycle'] += 1
    if not flops:
        sys.exit(f'{args.netlist}: no flip-flops found')

    driving = [fanout[gate] for gate in gates if fanout[gate]]
    print(f'level {args.level}')
    print(f'flip-flops {flops}')
    print(f'behind a gate {gated} ({100 * gated / flops:.1f}%)')
    print(f'clock gates {len(gates)}, of which {len(driving)} drive flip-flops')
    if driving:
        print(f'flip-flops per gate {min(driving)} to {max(driving)}')
    print(f'with a load enable {enabled}, behind a gate {enabled_gated}')
    loads = sum(count for count, reasons in ungated.values() if 'every cycle' in reasons)
    held = sum(count for count, reasons in ungated.values() if reasons == {'load enable'})
    print(f'ungated, loading every cycle {loads}')
    print(f'ungated, with a load enable {held}')
    print('gate levels ' + ', '.join(f'{depth}: {count}' for depth, count in sorted(levels.items())))
    if args.units:
        columns = ('flip-flops', 'behind a gate', 'ungated loading every cycle', 'ungated with a load enable')
        with open(args.units, 'w') as out:
            out.write('unit,' + ','.join(columns) + '\n')
            for unit, counts in sorted(units.items()):
                out.write(unit + ',' + ','.join(str(counts[column]) for column in columns) + '\n')
    if args.groups:
        with open(args.groups, 'w') as out:
            out.write('group,flip-flops,kind\n')
            for group, (count, reasons) in sorted(ungated.items(), key=lambda item: (-item[1][0], item[0])):
                out.write(f'{group},{count},{"/".join(sorted(reasons))}\n')
    deepest = max(levels)
    if args.most_levels and deepest > args.most_levels:
        print(f'clock gates: {levels[deepest]} flip-flops hang behind {deepest} gates, more than {args.most_levels}')
        return 1
    if enabled and enabled_gated < args.least_gated * enabled:
        print(f'clock gates: only {enabled_gated} of {enabled} flip-flops with a load enable are behind a gate')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
