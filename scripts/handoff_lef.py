#!/usr/bin/env python3
"""Read a block abstract back against its floorplan's pin sides, layers and supply feeds."""

import argparse
import csv
import fnmatch
import re
import subprocess
import sys

# half the abstract's database unit, in um
TOLERANCE = 0.0005
HORIZONTAL_EDGES = ("west", "east")
EDGE_NAMES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}


def read_settings(level, build):
    script = (
        f"set ::env(FLOW_BUILD) {{{build}}}\n"
        "if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) . }\n"
        f"source flow/{level}/setup.tcl\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_list(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def layer_range(text):
    low, high = (int(name[1:]) for name in text.split("-"))
    return [f"M{number}" for number in range(low, high + 1)]


def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    with open(path) as source:
        for raw in source:
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE" and "name" in macro:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(value) for value in words[-4:])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
    return macro


def netlist_ports(path, module):
    with open(path) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if start is None:
        sys.exit(f"handoff_lef: no module {module} in {path}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", text[start.end():end], re.MULTILINE):
        high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return ports


def touches(rect, edge, width, height):
    x1, y1, x2, y2 = rect
    return {
        "west": abs(x1) < TOLERANCE,
        "east": abs(x2 - width) < TOLERANCE,
        "south": abs(y1) < TOLERANCE,
        "north": abs(y2 - height) < TOLERANCE,
    }[edge]


def inside(point, rect):
    x, y = point
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def floorplan_of(level, settings, bumps):
    straps = [f"M{name[len('strap_m'):]}" for name in settings if name.startswith("strap_m")]
    plan = {"signal_layers": layer_range(settings["signal_layers"]), "straps": straps,
            "power": settings["power_net"], "ground": settings["ground_net"]}
    if level == "precoder":
        plan["edges"] = {edge: tcl_list(settings.get(f"pins_{edge}", ""))
                         for edge in ("west", "east", "north", "south")}
        plan["layers"] = {"horizontal": tcl_list(settings["pin_layers_horizontal"]),
                          "vertical": tcl_list(settings["pin_layers_vertical"])}
        die = next(row for row in bumps if row["kind"] == "die")
        plan["size"] = (float(die["x_um"]), float(die["y_um"]))
        plan["supply_layer"] = {row["layer"] for row in bumps if row["kind"] == "rail"}
    else:
        groups = tcl_list(settings["pin_groups"])
        patterns = [pattern for members in groups[1::2] for pattern in tcl_list(members)]
        plan["edges"] = {EDGE_NAMES[settings["pin_edge"]]: patterns}
        plan["layers"] = {"horizontal": tcl_list(settings["pin_layer_horizontal"]),
                          "vertical": tcl_list(settings["pin_layer_vertical"])}
        width, height = (float(value) for value in tcl_list(settings["core_size"]))
        margin = 2 * float(settings["core_margin"])
        plan["size"] = (round(width + margin, 3), round(height + margin, 3))
        plan["supply_layer"] = {settings["supply_pin_layer"]}
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--level", choices=("precoder", "partition"), required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist, for its ports")
    parser.add_argument("--bumps", help="the bump map, whose feed points the supply pins must cover")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    settings = read_settings(args.level, args.build)
    bumps = []
    if args.bumps:
        with open(args.bumps) as source:
            bumps = list(csv.DictReader(line for line in source if not line.startswith("#")))
    elif args.level == "precoder":
        sys.exit("handoff_lef: the top is checked against its bump map, give --bumps")
    plan = floorplan_of(args.level, settings, bumps)
    macro = read_lef(args.lef)
    design = settings["design"]
    misses = []

    # outline
    if macro.get("name") != design:
        misses.append(f"macro is {macro.get('name')}, not {design}")
    width, height = macro.get("size", (0.0, 0.0))
    if abs(width - plan["size"][0]) > TOLERANCE or abs(height - plan["size"][1]) > TOLERANCE:
        misses.append(f"size {width} x {height} um, floorplan {plan['size'][0]} x {plan['size'][1]} um")

    # signal pins against the netlist
    ports = netlist_ports(args.netlist, design)
    supplies = {plan["power"]: "POWER", plan["ground"]: "GROUND"}
    signals = {name: pin for name, pin in macro["pins"].items() if name not in supplies}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"pin {name} is no port of {design}")

    # sides and layers
    by_edge = {}
    for name, pin in sorted(signals.items()):
        edges = [edge for edge, patterns in plan["edges"].items()
                 if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)]
        if len(edges) != 1:
            misses.append(f"pin {name} is named for {len(edges)} edges in flow/{args.level}/setup.tcl")
            continue
        edge = edges[0]
        allowed = plan["layers"]["horizontal" if edge in HORIZONTAL_EDGES else "vertical"]
        if not pin["shapes"]:
            misses.append(f"pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            if layer not in allowed:
                misses.append(f"pin {name} is on {layer}, the {edge} edge takes {' '.join(allowed)}")
            if layer not in plan["signal_layers"]:
                misses.append(f"pin {name} is on {layer}, above the signal layers {settings['signal_layers']}")
            if not touches(rect, edge, width, height):
                misses.append(f"pin {name} at {rect[0]:.3f} {rect[1]:.3f} is off the {edge} edge")
        along = [(rect[1] + rect[3]) / 2 if edge in HORIZONTAL_EDGES else (rect[0] + rect[2]) / 2
                 for _, rect in pin["shapes"]]
        by_edge.setdefault(edge, []).extend(along)

    # obstructions
    # a layer that carries only the block's straps must be obstructed too, since the straps are no pins
    obstructed = sorted(set(["M1"] + plan["signal_layers"]) | (set(plan["straps"]) - plan["supply_layer"]), key=lambda name: int(name[1:]))
    for layer in obstructed:
        covered = any(rect[0] <= TOLERANCE and rect[1] <= TOLERANCE and rect[2] >= width - TOLERANCE
                      and rect[3] >= height - TOLERANCE for rect in macro["obs"].get(layer, []))
        if not covered:
            misses.append(f"no obstruction over the whole outline on {layer}")
    above = sorted(layer for layer in macro["obs"] if re.fullmatch(r"M\d+", layer)
                   and layer not in obstructed)

    # supply pins
    for net, use in supplies.items():
        pin = macro["pins"].get(net)
        if pin is None:
            misses.append(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            misses.append(f"pin {net} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers or layers - plan["supply_layer"]:
            misses.append(f"pin {net} is on {' '.join(sorted(layers)) or 'no layer'}, "
                          f"the supply takes {' '.join(sorted(plan['supply_layer']))}")
    feeds = [row for row in bumps if row["kind"] == "feed"]
    for row in feeds:
        point = (float(row["x_um"]), float(row["y_um"]))
        shapes = macro["pins"].get(row["net"], {"shapes": []})["shapes"]
        if not any(layer == row["layer"] and inside(point, rect) for layer, rect in shapes):
            misses.append(f"bump {row['name']} feeds {row['net']} at {point[0]:.3f} {point[1]:.3f} on {row['layer']}, "
                          f"where the abstract has no {row['net']} pin")

    if misses:
        for miss in misses:
            print(f"handoff_lef: {args.lef}: {miss}", file=sys.stderr)
        sys.exit(f"handoff_lef: {len(misses)} misses in {args.lef}")
    for edge, positions in sorted(by_edge.items()):
        print(f"{edge:5s} {len(positions):4d} pins from {min(positions):.3f} to {max(positions):.3f} um")
    for net in supplies:
        shapes = macro["pins"][net]["shapes"]
        print(f"{net:5s} {len(shapes):4d} shapes on {' '.join(sorted({layer for layer, _ in shapes}))}")
    print(f"obstructions: {obstructed[0]} to {obstructed[-1]}" + (f", and also over the supply pins on {' '.join(above)}" if above else ""))
    fed = f", {len(feeds)} bump feed points" if feeds else ""
    print(f"handoff_lef: {design} {width} x {height} um, {len(signals)} signal pins{fed} met")


if __name__ == "__main__":
    main()
