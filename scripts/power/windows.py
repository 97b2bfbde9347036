#!/usr/bin/env python3
"""Power windows of the sustained run: for each phase, the window of the peak window's length in which
the partitions spend the most time in that phase."""
import argparse
import collections
import re
import sys

PHASES = {0: 'idle', 1: 'copy', 2: 'gram', 3: 'ldl', 4: 'substitution', 5: 'normalization', 6: 'mapping'}
LINE = re.compile(r'^PHASE \S*u_partition_(\d)\S* ([\d.]+) (\d)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log', help='simulator log of the workload run with the phase probe bound')
    parser.add_argument('--phases', default='copy gram ldl substitution')
    parser.add_argument('--peak', type=float, nargs=2, required=True, metavar=('FROM_NS', 'TO_NS'),
                        help='the peak window: each other window has its length and ends before it')
    parser.add_argument('--out', required=True, help='windows as name,from_ns,to_ns,partitions')
    args = parser.parse_args()

    events = []
    beats = []
    for line in open(args.log):
        if line.startswith('SRS '):
            beats.append(float(line.split()[1]))
            continue
        match = LINE.match(line.strip())
        if match:
            events.append((float(match.group(2)), int(match.group(1)), int(match.group(3))))
    if not events:
        sys.exit(f'{args.log}: no PHASE lines; the probe was not bound')
    partitions = {partition for _, partition, _ in events}
    if len(partitions) != 8:
        sys.exit(f'{args.log}: phase changes of {len(partitions)} partitions, not 8')

    # spans between changes, with the phase of every partition
    events.sort()
    state = [0] * 8
    spans = []
    for index, (time, partition, phase) in enumerate(events):
        state[partition] = phase
        end = events[index + 1][0] if index + 1 < len(events) else time
        if end > time:
            spans.append((time, end, tuple(state)))

    wanted = args.phases.split()
    codes = {name: code for code, name in PHASES.items()}
    rows = []
    for name in wanted:
        if name not in codes:
            sys.exit(f'unknown phase {name}')
        code = codes[name]
        length = args.peak[1] - args.peak[0]
        starts = sorted({start for start, _, _ in spans} | {end - length for _, end, _ in spans})
        best = None
        for first in starts:
            last = first + length
            if first < spans[0][0] or last > args.peak[0]:
                continue
            time_in = sum(max(0.0, min(end, last) - max(start, first)) * phases.count(code)
                          for start, end, phases in spans if end > first and start < last)
            if best is None or time_in > best[0] + 1e-9:
                best = (time_in, first, last)
        if best is None or best[0] == 0.0:
            sys.exit(f'no window before {args.peak[0]} ns with a partition in {name}')
        time_in, first, last = best
        rows.append((name, int(first), int(last), time_in / length))
    rows.append(('mapping', int(args.peak[0]), int(args.peak[1]),
                 sum(max(0.0, min(end, args.peak[1]) - max(start, args.peak[0])) * phases.count(6)
                     for start, end, phases in spans) / (args.peak[1] - args.peak[0])))
    # partition 0's own first span of each phase, at most the peak window's length; its idle window
    # ends as its first copy starts, while it loads and unites its first RBG
    length = args.peak[1] - args.peak[0]
    changes = [(time, phase) for time, partition, phase in events if partition == 0]
    first_span = {}
    for index, (time, phase) in enumerate(changes[:-1]):
        if phase in PHASES and phase not in first_span and (phase != 0 or index > 0):
            first_span[phase] = (time, changes[index + 1][0])
    for code, name in PHASES.items():
        if code not in first_span:
            sys.exit(f'partition 0 never leaves {name}')
        start, end = first_span[code]
        if code == 0:
            start, end = first_span[1][0] - length, first_span[1][0]
        rows.append((f'partition_0_{name}', int(start) + 1, int(min(end, start + length)), 1.0))

    # the phases of all eight partitions in each window, as partitions on average
    def mixture(first, last):
        shares = collections.Counter()
        for start, end, phases in spans:
            overlap = max(0.0, min(end, last) - max(start, first))
            for phase in phases:
                shares[phase] += overlap / (last - first)
        return shares

    with open(args.out, 'w') as out:
        out.write('window,from_ns,to_ns,mean_partitions,srs_beats,' + ','.join(PHASES.values()) + '\n')
        for name, start, end, count in rows:
            srs = sum(1 for time in beats if start <= time <= end)
            shares = mixture(start, end)
            out.write(f'{name},{start},{end},{count:.2f},{srs},' + ','.join(f'{shares[code]:.3f}' for code in PHASES) + '\n')
            print(f'{name:14s} {start:7d} to {end:7d} ns, {count:.2f} partitions in it on average, {srs} SRS beats')
    return 0


if __name__ == '__main__':
    sys.exit(main())
