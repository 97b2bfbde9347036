#!/usr/bin/env python3
"""Read the block's timing models back against the port budgets of its constraints."""

import argparse
import bisect
import fnmatch
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                group.attrs[name] = unquote(value)
                continue
            if tokens[position] != "(":
                raise SyntaxError(f"{path}: unexpected {tokens[position]!r} after {name}")
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                child = Group(name, args)
                parse_body(child)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(args)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        position += 1

    tokens.append("}")
    library = Group("root", [])
    parse_body(library)
    return library.children("library")[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            index = group.complex.get(f"index_{axis}") or template.get(f"index_{axis}")
            variable = template.get(f"variable_{axis}")
            if index is not None:
                self.indices.append(numbers(" ".join(index[0])))
                self.variables.append(variable)
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows if len(self.indices) == 2 else [sum(rows, [])]
        if not self.indices:
            self.indices = [[0.0]]
            self.variables = [None]

    def at(self, point):
        # linear between the two nearest points of each axis, straight on past its ends
        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            return [(upper - 1, 1 - share), (upper, share)]

        rows = weights(self.indices[0], point.get(self.variables[0], 0.0))
        if len(self.indices) == 1:
            return sum(self.values[0][i] * w for i, w in rows)
        columns = weights(self.indices[1], point.get(self.variables[1], 0.0))
        return sum(self.values[i][j] * wi * wj for i, wi in rows for j, wj in columns)


def templates_of(library):
    found = {}
    for template in library.children("lu_table_template"):
        entry = dict(template.attrs)
        entry.update(template.complex)
        found[template.name()] = entry
    return found


def pins_of(library, cell_name):
    cell = next((cell for cell in library.children("cell") if cell.name() == cell_name), None)
    if cell is None:
        sys.exit(f"handoff_liberty: no cell {cell_name} in library {library.name()}")
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = pin
    return pins


class Model:
    def __init__(self, path, cell):
        self.path = path
        self.library = read_liberty(path)
        self.templates = templates_of(self.library)
        self.pins = pins_of(self.library, cell)

    def arcs(self, pin_name, related=None, types=()):
        for arc in self.pins[pin_name].children("timing"):
            if related is not None and arc.attrs.get("related_pin") != related:
                continue
            if types and arc.attrs.get("timing_type", "combinational") not in types:
                continue
            yield arc

    def value(self, arc, tables, point, pick=max):
        found = [Table(group, self.templates).at(point) for group in arc.groups if group.kind in tables]
        return pick(found) if found else None


# constraints
def tcl_words(text):
    return re.findall(r"\{\*\}\S+|\{[^{}]*\}|\[[^\[\]]*(?:\[[^\[\]]*\][^\[\]]*)*\]|\S+", text)


def port_patterns(word, variables):
    if word.startswith("$"):
        return variables.get(word[1:], [])
    match = re.fullmatch(r"\[\s*(?:get_ports|all_inputs|all_outputs)\s*(.*)\]", word)
    if match is None:
        return None
    body = match.group(1).strip()
    if word.startswith("[all_"):
        return ["*"]
    return body.strip("{}").split()


def read_constraints(path):
    clocks, uncertainty, delays, variables, held = {}, {}, [], {}, []
    load = 0.0
    outside = None
    with open(path) as source:
        lines = source.read().splitlines()
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        command = words[0]
        if command == "create_clock":
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            clocks[name] = {"period": period, "ports": port_patterns(words[-1], variables) or []}
        elif command == "set_clock_uncertainty":
            for check in ("-setup", "-hold"):
                if check in words:
                    uncertainty[check[1:]] = float(words[words.index(check) + 1])
        elif command == "set_load":
            load = float(words[1])
        elif command == "set_case_analysis":
            held.extend(port_patterns(words[-1], variables) or [])
        elif command == "set" and len(words) >= 3:
            value = " ".join(words[2:])
            match = re.fullmatch(r"\[\s*(?:at_mean_arrival|list\s+-clock)\s+(\S+)\s*\]", value)
            if match:
                variables[words[1]] = ["-clock", match.group(1)]
                continue
            patterns = port_patterns(value, variables)
            if patterns is not None:
                variables[words[1]] = patterns
        elif command in ("set_input_delay", "set_output_delay"):
            options = []
            for word in words[1:-1]:
                if word.startswith("{*}$"):
                    options.extend(variables.get(word[4:], []))
                else:
                    options.append(word)
            clock = options[options.index("-clock") + 1] if "-clock" in options else None
            kind = "max" if "-max" in options else "min" if "-min" in options else "both"
            value = float(next(word for word in options if re.fullmatch(r"-?[\d.]+", word)))
            delays.append({
                "direction": "input" if command == "set_input_delay" else "output",
                "clock": clock, "kind": kind, "value": value,
                "patterns": port_patterns(words[-1], variables) or [],
            })
    return {"clocks": clocks, "uncertainty": uncertainty, "delays": delays, "load": load, "held": held}


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)


def budgets(constraints, ports):
    found = {}
    for delay in constraints["delays"]:
        for port in ports:
            if not matches(port, delay["patterns"]):
                continue
            entry = found.setdefault(port, {"direction": delay["direction"], "clock": delay["clock"]})
            for kind in (("max", "min") if delay["kind"] == "both" else (delay["kind"],)):
                entry[kind] = delay["value"]
    return found


def connected(netlist):
    with open(netlist) as source:
        text = source.read()
    body = text[text.index(");") + 2:]
    return {match.group(1) for match in re.finditer(r"[(\s=,{]([A-Za-z_]\w*(?:\[\d+\])?)\s*[),}]", body)}


def interface(port):
    return port.split("_", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="precoder")
    parser.add_argument("--sdc", required=True, help="the functional constraints handed off with the block")
    parser.add_argument("--setup-lib", required=True, help="the slow corner's model")
    parser.add_argument("--hold-lib", required=True, help="the fast corner's model")
    parser.add_argument("--netlist", help="the block's netlist, so that unconnected ports are told apart")
    # what the constraints' BUFx4_ASAP7_75t_L gives into a port of about 20 fF at SS
    parser.add_argument("--slew", type=float, default=70.0, help="transition at every input and clock port, in ps")
    parser.add_argument("--reference", choices=("arrival", "pin"), default="arrival",
                        help="budgets count from the mean clock arrival at the registers, or from the clock pin")
    args = parser.parse_args()

    constraints = read_constraints(args.sdc)
    slow = Model(args.setup_lib, args.cell)
    fast = Model(args.hold_lib, args.cell)
    ports = sorted(slow.pins)
    port_budgets = budgets(constraints, ports)
    clock_port = {}
    for name, clock in constraints["clocks"].items():
        for port in ports:
            if matches(port, clock["ports"]):
                clock_port[name] = port
    setup_margin = constraints["uncertainty"].get("setup", 0.0)
    hold_margin = constraints["uncertainty"].get("hold", 0.0)
    misses = []
    unconnected = []
    wired = connected(args.netlist) if args.netlist else None

    # clock arrival at the registers, midway between the trees' shortest and longest path
    arrival = {}
    for model in (slow, fast):
        for name, port in clock_port.items():
            point = {"input_net_transition": args.slew, "related_pin_transition": args.slew}
            ends = [model.value(arc, ("cell_rise",), point) for arc in
                    model.arcs(port, types=("min_clock_tree_path", "max_clock_tree_path"))]
            ends = [end for end in ends if end is not None]
            if args.reference == "pin" or not ends:
                arrival[model.path, name] = 0.0
            else:
                arrival[model.path, name] = (min(ends) + max(ends)) / 2

    worst = {}

    def record(check, port, clock, margin, detail):
        key = (check, interface(port), clock)
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, port, detail)
        if margin < 0:
            misses.append(f"{check} {port} ({clock}): {detail}, margin {margin:.1f} ps")

    for port in ports:
        pin = slow.pins[port]
        direction = pin.attrs.get("direction")
        budget = port_budgets.get(port)
        if port in clock_port.values() or budget is None or budget["clock"] not in constraints["clocks"]:
            continue
        clock = budget["clock"]
        period = constraints["clocks"][clock]["period"]
        source = clock_port[clock]
        late = arrival[slow.path, clock]
        early = arrival[fast.path, clock]
        pin_load = float(pin.attrs.get("capacitance", 0.0))
        point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
                 "input_net_transition": args.slew, "total_output_net_capacitance": pin_load + constraints["load"]}

        if direction == "input":
            setups = [(arc, slow.value(arc, ("rise_constraint", "fall_constraint"), point))
                      for arc in slow.arcs(port, source, ("setup_rising", "setup_falling"))]
            if not setups:
                if wired is not None and port not in wired:
                    unconnected.append(port)
                elif not matches(port, constraints["held"]):
                    misses.append(f"setup {port} ({clock}): no setup arc to {source} in {slow.path}")
                continue
            for arc, setup in setups:
                capture = period / 2 if arc.attrs["timing_type"] == "setup_falling" else period
                margin = capture - setup_margin - late - budget["max"] - setup
                record("setup", port, clock, margin,
                       f"setup {setup:.1f} + input delay {budget['max']:.0f} + arrival {late:.1f} in {capture - setup_margin:.0f}")
            for arc in fast.arcs(port, source, ("hold_rising", "hold_falling")):
                hold = fast.value(arc, ("rise_constraint", "fall_constraint"), point)
                capture = 0.0 if arc.attrs["timing_type"] == "hold_rising" else -period / 2
                margin = early + budget.get("min", 0.0) - capture - hold - hold_margin
                record("hold", port, clock, margin,
                       f"hold {hold:.1f} against input delay {budget.get('min', 0.0):.0f} + arrival {early:.1f}")

        elif direction == "output":
            clocked = [arc for arc in slow.arcs(port, source, ("rising_edge", "falling_edge"))]
            if not clocked:
                misses.append(f"output {port} ({clock}): no clock-to-output arc from {source} in {slow.path}")
                continue
            for arc in clocked:
                if "sdf_cond" in arc.attrs:
                    continue
                launch = period / 2 if arc.attrs["timing_type"] == "falling_edge" else 0.0
                delay = slow.value(arc, ("cell_rise", "cell_fall"), point)
                margin = period - setup_margin + late - launch - delay - budget["max"]
                record("output", port, clock, margin,
                       f"clock to output {launch + delay:.1f} + output delay {budget['max']:.0f} in {period - setup_margin:.0f} after arrival {late:.1f}")
            for arc in fast.arcs(port, source, ("rising_edge", "falling_edge")):
                # the fast model keeps the early times in the groups marked with an sdf_cond
                if "sdf_cond" not in arc.attrs:
                    continue
                launch = period / 2 if arc.attrs["timing_type"] == "falling_edge" else 0.0
                delay = fast.value(arc, ("cell_rise", "cell_fall"), point, pick=min)
                margin = launch + delay - early + budget.get("min", 0.0) - hold_margin
                record("hold", port, clock, margin,
                       f"clock to output {launch + delay:.1f} against arrival {early:.1f} and output delay {budget.get('min', 0.0):.0f}")

    for (check, group, clock), (margin, port, detail) in sorted(worst.items()):
        print(f"{check:6s} {group + '_*':9s} {clock:9s} worst {margin:8.1f} ps at {port}: {detail}")
    for name in sorted(clock_port):
        print(f"arrival {name}: {arrival[slow.path, name]:.1f} ps slow, {arrival[fast.path, name]:.1f} ps fast")
    if unconnected:
        print(f"not timed, left unconnected in the netlist: {' '.join(unconnected)}")
    if misses:
        for miss in misses:
            print(f"handoff_liberty: {miss}", file=sys.stderr)
        sys.exit(f"handoff_liberty: {len(misses)} misses")
    if not worst:
        sys.exit("handoff_liberty: no port of the model has a budget in the constraints")
    print(f"handoff_liberty: {len(worst)} interface checks met")


if __name__ == "__main__":
    main()
