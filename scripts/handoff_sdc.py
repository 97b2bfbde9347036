#!/usr/bin/env python3
"""Write the block's hand-off SDCs, which stand alone, from its routed and extracted build."""

import argparse
import concurrent.futures
import gzip
import hashlib
import itertools
import os
import re
import subprocess
import sys
from pathlib import Path

SESSION = Path(__file__).with_name("handoff_sdc.tcl")
RECORDS = {"parasitics": 2, "budget": 6, "reference": 4, "slack": 3, "end": 0}
AT_MEAN_ARRIVAL = re.compile(r"\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*")
CLOCK_SETUP = ("create_clock", "create_generated_clock", "set_clock_latency", "set_clock_transition",
               "set_propagated_clock", "set_clock_sense", "set_sense")


class Failure(Exception):
    pass


def read_records(path):
    """The session's records, by kind; a line of another form fails."""
    found = {kind: [] for kind in RECORDS}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind == "error":
            raise Failure(f"{path}: the session stopped: {' '.join(values)}")
        if kind not in RECORDS or len(values) != RECORDS[kind]:
            raise Failure(f"{path}:{number}: can't parse {line!r}")
        found[kind].append(values)
    if len(found["end"]) != 1 or lines[-1] != "end":
        raise Failure(f"{path}: the session's records end early")
    return found


def session(tool, out, sdc, netlist, spef, libs, lefs, top, flow_sdc, environment=None):
    """One timer session of handoff_sdc.tcl; its records, or Failure with the log's last error."""
    out = Path(out)
    out.unlink(missing_ok=True)
    settings = dict(environment if environment is not None else os.environ)
    settings.update(SDC=str(sdc), OUT=str(out), NETLIST=str(netlist), SPEF=str(spef), TOP=top,
                    LIBS=" ".join(map(str, libs)), LEFS=" ".join(map(str, lefs)), FLOW_SDC="1" if flow_sdc else "0")
    log = out.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                                env=settings, stdout=output, stderr=subprocess.STDOUT).returncode
    if status or not out.exists():
        errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
        raise Failure(f"{log}: {errors[-1] if errors else f'{tool} exited with {status}'}")
    return read_records(out)


def passes_clock(condition):
    """Whether a when condition holds exactly while any of its pins is high, as a clock gate's enable and test enable."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    python = condition.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("+", " or ").replace("|", " or ")
    if not names or re.search(r"[^\w\s()]", python):
        return False
    for values in itertools.product((False, True), repeat=len(names)):
        if bool(eval(python, {"__builtins__": {}}, dict(zip(names, values)))) != any(values):
            return False
    return True


def without_gate_conditions(libs, folder):
    """The Liberty files, each clock gate's output arc for a passed clock taken without its when condition."""
    # With the condition in place, OpenSTA stops the clock at a gate in shift mode, where the test enable passes it,
    # and the scan outputs behind the gate go untimed. The sign-off timer reads these arcs without it too.
    found = []
    for lib in map(Path, libs):
        if not lib.is_file():
            raise Failure(f"{lib} is missing")
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as source:
            lines = source.read().splitlines(keepends=True)
        kept, gate_out, depth, timing = [], False, 0, None
        for line in lines:
            if re.match(r"\s*pin\s*\(", line):
                gate_out = False
            if re.match(r"\s*clock_gate_out_pin\s*:\s*true", line):
                gate_out = True
            if gate_out and re.match(r"\s*timing\s*\(\s*\)", line):
                timing = depth
            condition = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
            if timing is not None and condition and passes_clock(condition.group(1)):
                continue
            depth += line.count("{") - line.count("}")
            if timing is not None and depth <= timing:
                timing = None
            kept.append(line)
        if len(kept) == len(lines):
            found.append(lib)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / lib.name.removesuffix(".gz")
        copy.write_text("".join(kept))
        found.append(copy)
    return found


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()[:12]


def logical_lines(text):
    lines, pending = [], ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    return lines


def clock_names(text):
    match = re.fullmatch(r"\{([^{}]*)\}|(\S+)", text.strip())
    return (match.group(1) or match.group(2)).split() if match else None


def with_twins(line, twins):
    """Each [get_clocks ...] that names a budget's clock also names its virtual twins."""
    def extend(match):
        names = clock_names(match.group(1))
        if names is None or any(re.search(r"[*?$\[]", name) for name in names):
            raise Failure(f"can't tell which clocks {match.group(0)} names: {line}")
        added = [twin for name in names for twin in twins.get(name, ())]
        if not added:
            return match.group(0)
        return "[get_clocks {" + " ".join(names + added) + "}]"
    return re.sub(r"\[get_clocks\s+(\{[^{}]*\}|[^\s\[\]]+)\s*\]", extend, line)


def standalone(source, records, header, procedures):
    """The flow's SDC with each reference pin's arrival as the source latency of virtual clocks."""
    references = {}
    for clock, pin, early, late in records["reference"]:
        if clock in references and references[clock][0] != pin:
            raise Failure(f"{clock} has two reference pins, {references[clock][0]} and {pin}")
        references[clock] = (pin, early, late)
    for port, direction, side, clock, delay, pin in records["budget"]:
        if pin != "-" and clock not in references:
            raise Failure(f"{port}: no arrival for the reference pin {pin} of {clock}")

    lines = logical_lines(Path(source).read_text())
    periods, sources, clocks = {}, [], []
    for line in lines:
        words = line.split()
        if words[:1] == ["create_clock"]:
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            waveform = re.search(r"-waveform\s+(\{[^{}]*\})", line)
            if not name or not period:
                raise Failure(f"{source}: a clock needs -name and -period here: {line}")
            periods[name.group(1)] = f"-period {period.group(1)}" + (f" -waveform {waveform.group(1)}" if waveform else "")
            if re.search(r"\[get_(ports|pins)\s", line):
                sources.append(name.group(1))
        match = AT_MEAN_ARRIVAL.fullmatch(line)
        if match and match.group(2) not in clocks:
            clocks.append(match.group(2))

    for clock in clocks:
        if clock not in periods:
            raise Failure(f"{source}: no create_clock for {clock}")
        if clock not in references:
            raise Failure(f"{source}: the timer found no reference pin for {clock}")
    for port, direction, side, clock, delay, pin in records["budget"]:
        if clock in clocks and pin == "-":
            raise Failure(f"{port}: its {direction} budget on {clock} has no reference pin")
    twins = {clock: (f"{clock}_launch", f"{clock}_capture") for clock in clocks}

    arrivals = {}
    written = header + [""]
    last_clock = max((number for number, line in enumerate(lines) if line.split()[:1] == ["create_clock"]), default=None)
    for number, line in enumerate(lines):
        words = line.split()
        command = words[0] if words else ""
        if command.startswith("#") or not words:
            written.append(line)
            continue
        if command == "source":
            if len(words) != 2 or words[1] != procedures:
                raise Failure(f"{source}: a hand-off SDC can't source {' '.join(words[1:])}")
            continue
        match = AT_MEAN_ARRIVAL.fullmatch(line)
        if match:
            arrivals[match.group(1)] = match.group(2)
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|-reference_pin", line):
            raise Failure(f"{source}: can't turn into numbers: {line}")

        def budget_clock(match):
            if match.group(1) not in arrivals:
                raise Failure(f"{source}: {match.group(0)} is no at_mean_arrival result: {line}")
            if command not in ("set_input_delay", "set_output_delay"):
                raise Failure(f"{source}: a budget must stand on a line of its own: {line}")
            clock = arrivals[match.group(1)]
            return f"-clock {twins[clock][0 if command == 'set_input_delay' else 1]}"

        line = re.sub(r"\{\*\}\$(\w+)", budget_clock, line)
        if "{*}" in line:
            raise Failure(f"{source}: can't turn into numbers: {line}")
        if command not in CLOCK_SETUP:
            line = with_twins(line, twins)
        written.append(line)

        if number == last_clock and clocks:
            written += ["", "# virtual clocks at the block's registers, launch for the input budgets and capture for the output budgets",
                        "# the timer takes the late arrival for -max and the early one for -min on both sides, "
                        "so a capture clock carries them swapped"]
            for clock in clocks:
                pin, early, late = references[clock]
                launch, capture = twins[clock]
                written += [f"# {clock} at {pin}",
                            f"create_clock -name {launch} {periods[clock]}",
                            f"set_clock_latency -source -early {early} [get_clocks {launch}]",
                            f"set_clock_latency -source -late {late} [get_clocks {launch}]",
                            f"create_clock -name {capture} {periods[clock]}",
                            f"set_clock_latency -source -early {late} [get_clocks {capture}]",
                            f"set_clock_latency -source -late {early} [get_clocks {capture}]"]
            written += ["# the block's own trees are timed from its parasitics",
                        "set_propagated_clock [get_clocks {" + " ".join(sources) + "}]", ""]
    return re.sub(r"\n{3,}", "\n\n", "\n".join(written) + "\n")


def corner_files(pattern, corner):
    return [Path(word.replace("{corner}", corner)) for word in pattern.split()]


def generate(args, mode, corner, libs):
    source = Path(args.constraints) / f"{mode}.sdc"
    spef = Path(args.spef.replace("{corner}", corner))
    netlist = Path(args.netlist)
    for path in [source, spef, netlist] + [Path(lef) for lef in args.lefs.split()]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    records = session(args.openroad, args.out / f"{mode}_{corner}.tsv", source, netlist, spef, libs,
                      args.lefs.split(), args.top, True)
    header = [f"# generated by {Path(sys.argv[0]).as_posix()} from {source}, mode {mode}, corner {corner}",
              f"# build {Path(args.build).resolve()}",
              f"# netlist {netlist} (sha256 {digest(netlist)})",
              f"# parasitics {spef} (sha256 {digest(spef)})",
              "# do not edit, make handoff writes it again from each layout"]
    text = standalone(source, records, header, args.procedures)
    target = args.out / f"{mode}_{corner}.sdc"
    target.with_suffix(".part").write_text(text)
    target.with_suffix(".part").replace(target)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build that holds the routed netlist and its parasitics")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, with {corner} for the corner")
    parser.add_argument("--libs", required=True, help="Liberty files, with {corner} for the corner")
    parser.add_argument("--lefs", required=True, help="the kit's and the macros' LEF, so that macros are told apart")
    parser.add_argument("--constraints", required=True, help="folder of the flow's SDC, one file a mode")
    parser.add_argument("--procedures", required=True, help="the sign-off tool's SDC procedures, which the SDC sources")
    parser.add_argument("--modes", default="func bist shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--top", default="precoder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    runs = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    for stale in runs:
        (args.out / f"{stale[0]}_{stale[1]}.sdc").unlink(missing_ok=True)
    try:
        libs = {corner: without_gate_conditions(corner_files(args.libs, corner), args.out / "liberty" / corner)
                for corner in args.corners.split()}
    except Failure as failure:
        sys.exit(f"handoff_sdc: {failure}")
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(generate, args, mode, corner, libs[corner]): (mode, corner) for mode, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            try:
                print(f"handoff_sdc: wrote {future.result()}")
            except Failure as failure:
                failures += 1
                print(f"handoff_sdc: {' '.join(futures[future])}: {failure}", file=sys.stderr)
    if failures:
        for mode, corner in runs:
            (args.out / f"{mode}_{corner}.sdc").unlink(missing_ok=True)
        sys.exit(f"handoff_sdc: {failures} of {len(runs)} files not written")


if __name__ == "__main__":
    main()
