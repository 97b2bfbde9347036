#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from each scan input to its scan output."""

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO]")


class ChainError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if not text or CONSTANT.match(text):
        return None
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}

    def port_bits(self, port):
        _, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(2).split(";"):
                read_statement(module, statement.strip())
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    head = statement.split(None, 1)
    if not head:
        return
    if head[0] in ("input", "output", "inout"):
        found = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        msb = int(found.group(2)) if found.group(2) else None
        lsb = int(found.group(3)) if found.group(3) else None
        for name in found.group(4).split(","):
            module.ports[net_name(name)] = (found.group(1), msb, lsb)
        return
    if head[0] in ("wire", "reg", "supply0", "supply1", "tri"):
        return
    if head[0] == "assign":
        found = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        target, source = net_name(found.group(1)), net_name(found.group(2))
        module.instances[f"assign {target}"] = ("assign", {"A": source, "Y": target})
        return
    found = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
    if not found:
        return
    pins = {}
    for pin in re.finditer(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)", found.group(3)):
        value = pin.group(2).strip()
        if value.startswith("{"):
            pins[pin.group(1)] = [net_name(part) for part in value.strip("{}").split(",")]
        else:
            pins[pin.group(1)] = net_name(value)
    module.instances[net_name(found.group(2))] = (found.group(1), pins)


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.indexes = {}
        self.inner = {}

    def index(self, module):
        if module.name in self.indexes:
            return self.indexes[module.name]
        loads = defaultdict(list)
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
                if pins.get("A"):
                    loads[pins["A"]].append((name, "A"))
                if pins.get("Y"):
                    drivers[pins["Y"]] = (name, "A")
            elif CLOCK_GATE.match(cell):
                if pins.get("GCLK"):
                    drivers[pins["GCLK"]] = (name, "CLK")
            elif "SI" in pins and ("QN" in pins or "Q" in pins):
                if pins["SI"]:
                    loads[pins["SI"]].append((name, "SI"))
            elif cell in self.modules:
                for pin, bit, net in self.bus_pins(cell, pins):
                    if net and pin == self.scan_in:
                        loads[net].append((name, bit))
        self.indexes[module.name] = (loads, drivers)
        return loads, drivers

    def bus_pins(self, cell, pins):
        child = self.modules[cell]
        for pin, value in pins.items():
            bits = child.port_bits(pin) if pin in child.ports else [pin]
            values = value if isinstance(value, list) else [value]
            if len(bits) != len(values):
                raise ChainError(f"{cell} pin {pin} has {len(bits)} bits but {len(values)} are connected")
            for bit, net in zip(bits, values):
                yield pin, bit, net

    def pin_net(self, module, instance, bit):
        cell, pins = module.instances[instance]
        for _, name, net in self.bus_pins(cell, pins):
            if name == bit:
                return net
        return None

    def clock_root(self, module, net):
        _, drivers = self.index(module)
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            instance, pin = drivers[net]
            net = module.instances[instance][1].get(pin)
        if net is None or net.split("[")[0] not in module.ports:
            return None
        return net

    # the loads a net reaches through buffers and inverters, with the number of inversions on the way
    def reach(self, module, net):
        loads, _ = self.index(module)
        outputs = set(module.port_bits(self.scan_out)) if self.scan_out in module.ports else set()
        hits = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                hits.append(("out", current, parity))
            for instance, pin in loads.get(current, []):
                cell, pins = module.instances[instance]
                if pin == "A":
                    if pins.get("Y"):
                        queue.append((pins["Y"], parity ^ bool(INVERTER.match(cell))))
                elif pin == "SI":
                    hits.append(("flop", instance, parity))
                else:
                    hits.append(("child", (instance, pin), parity))
        return hits

    def trace(self, module, start, label):
        length = 0
        inverted = False
        flops = []
        clocks = set()
        seen = set()
        net = start
        while True:
            hits = self.reach(module, net)
            if not hits:
                where = f"after {flops[-1]}" if flops else f"at its input {start}"
                raise ChainError(f"{label} stops {where} (net {net}), after {length} flops, and never reaches {self.scan_out}")
            if len(hits) > 1:
                names = ", ".join(str(hit[1]) for hit in hits[:4])
                raise ChainError(f"{label} forks at net {net} into {names}")
            kind, target, parity = hits[0]
            inverted ^= bool(parity)
            if kind == "out":
                return {"end": target, "length": length, "inverted": inverted, "first": flops[0] if flops else None,
                        "last": flops[-1] if flops else None, "clocks": clocks}
            if kind == "flop":
                if target in seen:
                    raise ChainError(f"{label} loops back to {target}")
                seen.add(target)
                cell, pins = module.instances[target]
                output = "QN" if pins.get("QN") else "Q"
                inverted ^= output == "QN"
                length += 1
                flops.append(target)
                clocks.add(self.clock_root(module, pins.get("CLK")))
                net = pins.get(output)
                if net is None:
                    raise ChainError(f"{label} stops at {target}, whose {output} is unconnected, after {length} flops")
                continue
            instance, bit = target
            child = self.modules[module.instances[instance][0]]
            inside = self.inner_chain(child, bit)
            length += inside["length"]
            inverted ^= inside["inverted"]
            flops.append(f"{instance}/{inside['last']}")
            for clock in inside["clocks"]:
                clocks.add(self.clock_root(module, self.pin_net(module, instance, clock)) if clock else None)
            net = self.pin_net(module, instance, inside["end"])
            if net is None:
                raise ChainError(f"{label} stops at {instance}/{inside['end']}, which is unconnected")

    def inner_chain(self, module, bit):
        key = (module.name, bit)
        if key not in self.inner:
            self.inner[key] = self.trace(module, bit, f"{module.name} chain from {bit}")
        return self.inner[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--balance", type=float, help="largest spread allowed among the balanced chains, as a share")
    parser.add_argument("--balance-clock", help="only the chains on this clock port are held to --balance")
    parser.add_argument("--table", required=True, help="chain, flops, inversion and clock, a line each")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_chains: FAIL: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    for cell in {cell for cell, _ in top.instances.values()} & set(modules):
        print(f"scan_chains: {args.top} holds {cell}, traced through its own netlist")

    tracer = Tracer(modules, args.scan_in, args.scan_out)
    chains = []
    failures = []
    for chain in range(args.chains):
        start = f"{args.scan_in}[{chain}]"
        label = f"scan chain {chain}"
        try:
            found = tracer.trace(top, start, label)
            if found["end"] != f"{args.scan_out}[{chain}]":
                raise ChainError(f"{label} ends at {found['end']}, not {args.scan_out}[{chain}]")
            if len(found["clocks"]) != 1 or None in found["clocks"]:
                raise ChainError(f"{label} has flops on clocks {sorted(str(c) for c in found['clocks'])}")
            chains.append(found)
        except ChainError as error:
            failures.append(str(error))
            chains.append(None)

    lines = [f"{'chain':>5}  {'clock':<9}  {'flops':>6}  {'polarity':<9}  first and last flop"]
    for chain, found in enumerate(chains):
        if found:
            lines.append(f"{chain:>5}  {next(iter(found['clocks'])):<9}  {found['length']:>6}  "
                         f"{'inverted' if found['inverted'] else 'true':<9}  {found['first']} .. {found['last']}")
        else:
            lines.append(f"{chain:>5}  {'-':<9}  {'-':>6}  {'-':<9}  broken")

    balanced = {chain: found["length"] for chain, found in enumerate(chains)
                if found and (args.balance_clock is None or args.balance_clock in found["clocks"])}
    if args.balance is not None and balanced:
        shortest, longest = min(balanced.values()), max(balanced.values())
        spread = longest / shortest - 1 if shortest else float("inf")
        group = f"{len(balanced)} chains on {args.balance_clock}" if args.balance_clock else f"{len(balanced)} chains"
        lines.append(f"{group}: {shortest} to {longest} flops, spread {100 * spread:.2f}% (limit {100 * args.balance:.0f}%)")
        if spread > args.balance:
            failures.append(f"the {group} are unbalanced, {shortest} to {longest} flops")

    report = "\n".join(lines + [f"FAIL: {failure}" for failure in failures]) + "\n"
    open(args.report, "w").write(report)
    print(report, end="")
    if failures:
        sys.exit(1)

    with open(args.table, "w") as table:
        for chain, found in enumerate(chains):
            table.write(f"{chain} {found['length']} {int(found['inverted'])} {next(iter(found['clocks']))}\n")
    print(f"scan_chains: {args.chains} chains traced, longest {max(c['length'] for c in chains)} flops")


if __name__ == "__main__":
    main()
