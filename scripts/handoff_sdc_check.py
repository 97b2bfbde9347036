#!/usr/bin/env python3
"""Read the hand-off SDCs back in a plain timer session and compare their port slacks with the flow's own SDC."""

import argparse
import concurrent.futures
import math
import os
import sys
from pathlib import Path

from handoff_sdc import Failure, session, without_gate_conditions


def plain_environment():
    # the chip's timer has nothing of the sign-off installation, so no path to it reaches the session
    settings = {}
    for name, value in os.environ.items():
        if name == "PATH":
            value = os.pathsep.join(part for part in value.split(os.pathsep) if "signoff" not in part)
        elif "/opt/signoff" in value:
            continue
        settings[name] = value
    return settings


def number(text):
    return math.inf if text == "INF" else float(text)


def compare(mode, corner, sdc, reference, plain, tolerance):
    """Rows of (port, check, reference, hand-off, difference) and the faults found."""
    faults = []
    budgets = {tuple(entry[:3]) for entry in reference["budget"]}
    found = {tuple(entry[:3]) for entry in plain["budget"]}
    for port, direction, side in sorted(budgets - found):
        faults.append(f"{port}: no {direction} budget for {side} in {sdc}")
    for port, direction, side in sorted(found - budgets):
        faults.append(f"{port}: {direction} budget for {side} in {sdc}, none in the flow's SDC")
    wanted = {entry[0]: entry[1:] for entry in reference["slack"]}
    given = {entry[0]: entry[1:] for entry in plain["slack"]}
    rows, untimed = [], 0
    for port in sorted(wanted):
        if port not in given:
            faults.append(f"{port}: no slack in the hand-off session")
            continue
        for check, expected, measured in zip(("setup", "hold"), map(number, wanted[port]), map(number, given[port])):
            if math.isinf(expected) and math.isinf(measured):
                untimed += 1
                faults.append(f"{port}: {check} unconstrained in both sessions")
                continue
            if math.isinf(measured):
                faults.append(f"{port}: {check} unconstrained with {sdc}, {expected:.3f} ps with the flow's SDC")
                continue
            if math.isinf(expected):
                faults.append(f"{port}: {check} {measured:.3f} ps with {sdc}, unconstrained with the flow's SDC")
                continue
            difference = measured - expected
            rows.append((port, check, expected, measured, difference))
            if abs(difference) > tolerance:
                faults.append(f"{port}: {check} {measured:.3f} ps with {sdc}, {expected:.3f} ps with the flow's SDC")
    return rows, untimed, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="hand-off SDC, with {mode} and {corner}")
    parser.add_argument("--flow-sdc", required=True, help="the flow's SDC, with {mode}")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="with {corner}")
    parser.add_argument("--libs", required=True, help="Liberty files, with {corner}")
    parser.add_argument("--lefs", required=True, help="LEF for the reference session, whose procedure needs them")
    parser.add_argument("--modes", default="func bist shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--top", default="precoder")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in ps")
    parser.add_argument("--out", required=True, type=Path, help="folder for the sessions' records and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="/usr/local/bin/sta")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    cases = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    lefs = args.lefs.split()
    plain = plain_environment()
    try:
        libs = {corner: without_gate_conditions([word.replace("{corner}", corner) for word in args.libs.split()],
                                                args.out / "liberty" / corner) for corner in args.corners.split()}
    except Failure as failure:
        sys.exit(f"handoff_sdc_check: {failure}")
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, corner in cases:
            sdc = Path(args.sdc.replace("{mode}", mode).replace("{corner}", corner))
            spef = Path(args.spef.replace("{corner}", corner))
            flow_sdc = Path(args.flow_sdc.replace("{mode}", mode))
            common = dict(netlist=args.netlist, spef=spef, libs=libs[corner], top=args.top)
            sessions[mode, corner, "reference"] = pool.submit(
                session, args.openroad, args.out / f"{mode}_{corner}_reference.tsv", flow_sdc, lefs=lefs,
                flow_sdc=True, **common)
            sessions[mode, corner, "handoff"] = pool.submit(
                session, args.sta, args.out / f"{mode}_{corner}_handoff.tsv", sdc, lefs=[], flow_sdc=False,
                environment=plain, **common)

    failed = 0
    print(f"{'mode':6} {'corner':6} {'ports':>5} {'slacks':>6} {'untimed':>7} {'largest difference':>18}  at")
    for mode, corner in cases:
        sdc = args.sdc.replace("{mode}", mode).replace("{corner}", corner)
        try:
            reference = sessions[mode, corner, "reference"].result()
            handoff = sessions[mode, corner, "handoff"].result()
        except Failure as failure:
            failed += 1
            print(f"{mode:6} {corner:6} session failed: {failure}")
            continue
        rows, untimed, faults = compare(mode, corner, sdc, reference, handoff, args.tolerance)
        worst = max(rows, key=lambda row: abs(row[4]), default=None)
        where = f"{worst[0]} {worst[1]}" if worst else "-"
        largest = f"{worst[4]:+.4f} ps" if worst else "-"
        print(f"{mode:6} {corner:6} {len(reference['slack']):5d} {len(rows):6d} {untimed:7d} {largest:>18}  {where}")
        if not rows:
            faults.append("no port budget path was timed")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        failed += bool(faults)
    if failed:
        sys.exit(f"handoff_sdc_check: {failed} of {len(cases)} mode and corner cases failed, "
                 f"at a tolerance of {args.tolerance} ps")
    print(f"handoff_sdc_check: every port slack of {len(cases)} mode and corner cases within {args.tolerance} ps "
          "of the flow's SDC")


if __name__ == "__main__":
    main()
