#!/usr/bin/env python3
"""Power by unit from the sign-off tool's power of each instance: flip-flops, clock tree, logic and macros."""
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from clock_gates import BUFFER, FLOP, GATE, parse  # noqa: E402

SHARED = '(clock tree, shared)'
OUTSIDE = '(no unit)'


def unit_of(name):
    return name.split('.')[0] if '.' in name else OUTSIDE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('instances', help='power/instances.tsv of a sign-off power run')
    parser.add_argument('netlist', help='the flat netlist that the run read')
    parser.add_argument('--flops', help='flip-flop counts by unit, as clock_gates.py --units writes them')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    instances = parse(args.netlist)
    if not instances:
        sys.exit(f'{args.netlist}: no instances read')
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ('Y', 'GCLK', 'QN', 'Q'):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # the clock tree: every buffer, inverter and gate on the way back from a clock pin
    clock_cells = {}
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell) or GATE.match(cell):
            sink_pin = 'CLK'
        elif not cell.endswith('ASAP7_75t_L') and not cell.endswith('ASAP7_75t_R') and not cell.endswith('ASAP7_75t_SL'):
            sink_pin = 'clk'
        else:
            continue
        net = pins.get(sink_pin)
        sink_unit = unit_of(name)
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_cell = instances[driver][0]
            if not (BUFFER.match(driver_cell) or GATE.match(driver_cell)):
                break
            clock_cells.setdefault(driver, set()).add(sink_unit)
            driver_pins = instances[driver][1]
            net = driver_pins.get('A', driver_pins.get('CLK'))

    # logic takes the unit of the register or macro whose inputs it feeds, searched back from each
    logic_unit = {}
    frontier = collections.deque()
    for name, (cell, pins) in instances.items():
        if name in clock_cells:
            continue
        is_cell = cell.endswith(('ASAP7_75t_L', 'ASAP7_75t_R', 'ASAP7_75t_SL'))
        if is_cell and not FLOP.match(cell):
            continue
        for pin, net in pins.items():
            if pin not in ('Y', 'GCLK', 'QN', 'Q', 'CLK', 'clk'):
                frontier.append((net, unit_of(name)))
    while frontier:
        net, unit = frontier.popleft()
        driver = drivers.get(net)
        if driver is None or driver in logic_unit or driver in clock_cells:
            continue
        cell, pins = instances[driver]
        if FLOP.match(cell) or not cell.endswith(('ASAP7_75t_L', 'ASAP7_75t_R', 'ASAP7_75t_SL')):
            continue
        logic_unit[driver] = unit
        for pin, input_net in pins.items():
            if pin not in ('Y', 'GCLK', 'QN', 'Q'):
                frontier.append((input_net, unit))

    power = collections.defaultdict(lambda: collections.Counter())
    unknown = 0
    with open(args.instances) as tsv:
        for row in csv.DictReader(tsv, delimiter='\t'):
            name = row['instance']
            cell = row['cell']
            total = float(row['total_w']) * 1e3
            if name not in instances:
                if total > 0.0:
                    unknown += 1
                continue
            if name in clock_cells:
                units = clock_cells[name]
                unit = next(iter(units)) if len(units) == 1 else SHARED
                power[unit]['clock tree'] += total
            elif FLOP.match(cell):
                power[unit_of(name)]['flip-flops'] += total
            elif cell.endswith(('ASAP7_75t_L', 'ASAP7_75t_R', 'ASAP7_75t_SL')):
                power[logic_unit.get(name, unit_of(name))]['logic'] += total
            else:
                power[unit_of(name)]['macros'] += total
    if unknown:
        sys.exit(f'{unknown} instances with power are not in {args.netlist}: wrong netlist')

    flops = {}
    if args.flops:
        with open(args.flops) as counts:
            for row in csv.DictReader(counts):
                flops[row['unit']] = row
    columns = ('flip-flops', 'clock tree', 'logic', 'macros')
    with open(args.out, 'w') as out:
        out.write('unit,flip_flops_mw,clock_tree_mw,logic_mw,macros_mw,total_mw,flip_flops,loading_every_cycle\n')
        grand = collections.Counter()
        for unit in sorted(power, key=lambda name: -sum(power[name].values())):
            counts = power[unit]
            grand.update(counts)
            row = flops.get(unit, {})
            out.write(unit + ',' + ','.join(f'{counts[column]:.3f}' for column in columns)
                      + f',{sum(counts.values()):.3f},{row.get("flip-flops", "")},{row.get("ungated loading every cycle", "")}\n')
        out.write('all,' + ','.join(f'{grand[column]:.3f}' for column in columns) + f',{sum(grand.values()):.3f},,\n')
    print(open(args.out).read())
    return 0


if __name__ == '__main__':
    sys.exit(main())
