#!/usr/bin/env python3
"""The block's power in each window: the top's own cells as measured, and the eight partitions from each
phase's measured power, weighted by the time the partitions spend in that phase in the window."""
import argparse
import csv
import json
import os
import sys

PHASES = ('idle', 'copy', 'gram', 'ldl', 'substitution', 'normalization', 'mapping')


def power_of(runs, name, cells_only=False):
    path = os.path.join(runs, name, 'report.json')
    if not os.path.exists(path):
        sys.exit(f'{path}: no report')
    report = json.load(open(path))
    figures = report.get('figures', {})
    if 'power_mw' not in figures or (cells_only and 'macro_power_mw' not in figures):
        sys.exit(f'{path}: no power figures')
    # the top's partitions are macros, counted here from their own phases instead
    return float(figures['power_mw']) - (float(figures['macro_power_mw']) if cells_only else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('windows', help='windows.csv from windows.py')
    parser.add_argument('--runs', required=True, help='folder with one sign-off power run for each window')
    parser.add_argument('--top-windows', default='copy gram ldl substitution mapping')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    windows = {row['window']: row for row in csv.DictReader(open(args.windows))}
    phase_power = {phase: power_of(args.runs, f'partition_0_{phase}') for phase in PHASES}
    rows = []
    for name in args.top_windows.split():
        row = windows[name]
        top = power_of(args.runs, f'top_{name}', cells_only=True)
        partitions = sum(float(row[phase]) * phase_power[phase] for phase in PHASES)
        rows.append((name, row['from_ns'], row['to_ns'], row['srs_beats'], top, partitions, top + partitions))
    peak = max(rows, key=lambda item: item[6])
    with open(args.out, 'w') as out:
        out.write('window,from_ns,to_ns,srs_beats,top_cells_mw,partitions_mw,block_mw\n')
        for name, first, last, beats, top, partitions, block in rows:
            out.write(f'{name},{first},{last},{beats},{top:.3f},{partitions:.3f},{block:.3f}\n')
        out.write('\nphase,partition_mw\n')
        for phase in PHASES:
            out.write(f'{phase},{phase_power[phase]:.3f}\n')
    print(open(args.out).read())
    print(f'highest window: {peak[0]} at {peak[6]:.2f} mW')
    return 0


if __name__ == '__main__':
    sys.exit(main())
