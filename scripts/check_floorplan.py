#!/usr/bin/env python3
"""Hold a level's DEF and flow settings to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

from scan_chains import ChainError, Tracer, read_modules

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientation of a macro whose pins, on the west edge in R0, face east or west
FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
SWAPPED = {"E", "W", "FE", "FW"}
# DEF's orientations, by the names of the flow's scripts
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
EDGES = ("west", "east", "north", "south")
OUTWARD = {"top": (0, 1), "bottom": (0, -1), "left": (-1, 0), "right": (1, 0)}

# the top's targets, with pins by the first word of their name
TOP_SIDES = {"srs": "west", "weight": "east", "apb": "north", "tap": "north",
             "clk": "north", "rst": "north", "test": "north", "scan": "north"}
TOP_ORIENTS = {"south": "R0", "north": "MX"}
TOP_CHANNEL_MAX = 10.0
TOP_CHAINS = {"clk": 16, "apb_pclk": 1}
TOP_SCAN_BALANCE = 0.10


class FloorplanError(Exception):
    pass


def read_settings(level):
    script = (
        "if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) build }\n"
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


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def placement(words, keys):
    for at, word in enumerate(words):
        if word in keys and words[at - 1] == "+":
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise ValueError(f"malformed placement {' '.join(words[at:at + 6])}")
            if words[at + 5] not in ORIENTS:
                raise ValueError(f"orientation {words[at + 5]} is none of DEF's")
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


# a pin's shapes, moved to where each of its ports is placed
def pin_shapes(words):
    shapes, ports = [], []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "LAYER" and words[at - 1] == "+":
            start = words.index("(", at)
            if words[start + 3] != ")" or words[start + 4] != "(" or words[start + 7] != ")":
                raise ValueError(f"malformed shape {' '.join(words[at:at + 10])}")
            rect = [int(words[start + i]) for i in (1, 2, 5, 6)]
            shapes.append((words[at + 1], rect))
            at = start + 8
            continue
        if word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
            place = placement(words[at - 1:], {word})
            ports.append((place, shapes))
            shapes = []
        at += 1
    boxes = []
    for (x, y, orient), port_shapes in ports:
        for layer, rect in port_shapes:
            corners = [turn(px, py, orient) for px in (rect[0], rect[2]) for py in (rect[1], rect[3])]
            xs, ys = [x + c[0] for c in corners], [y + c[1] for c in corners]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return ports[0][0] if ports else None, boxes


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    text = open(path).read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise FloorplanError(f"{path}: no END DESIGN, so the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise FloorplanError(f"{path}: no {'UNITS' if not units else 'DIEAREA'} line")
    units = int(units.group(1))
    die = [int(v) for v in die.groups()]
    rows = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]

    def section(name):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            raise FloorplanError(f"{path}: no {name} section")
        items = [item.split() for item in re.split(r"(?:^|\s)- ", match.group(2)) if item.strip()]
        if len(items) != int(match.group(1)):
            raise FloorplanError(f"{path}: {name} declares {match.group(1)} items and holds {len(items)}")
        return items

    def read(name, parse):
        result = {}
        for words in section(name):
            try:
                result[words[0]] = parse(words)
            except (IndexError, ValueError, KeyError) as error:
                raise FloorplanError(f"{path}: cannot read {name} item {' '.join(words[:10])} ({error})")
        return result

    def wire_layers(words):
        return {words[i + 1] for i, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED", "COVER")
                and words[i + 1] in LAYER_ORDER}

    components = read("COMPONENTS", lambda words: (words[1], placement(words, {"PLACED", "FIXED", "FIRM", "COVER"})))
    pins = read("PINS", pin_shapes)
    nets = read("NETS", lambda words: (re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", " ".join(words[1:])),
                                       wire_layers(words)))
    special = read("SPECIALNETS", wire_layers)
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special": special}


def layer_index(layer):
    if layer not in LAYER_ORDER:
        raise FloorplanError(f"layer {layer} is not one of {' '.join(LAYER_ORDER)}")
    return LAYER_ORDER.index(layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "precoder"], default="partition")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="the top's netlist of the same stage, then the partition's, for the chains")
    parser.add_argument("--floorplan", action="store_true",
                        help="the DEF is the floorplan, so utilization is held to the target")
    parser.add_argument("--unlegalized", action="store_true",
                        help="cells are globally placed only, so keep-outs are not judged")
    args = parser.parse_args()
    if args.level == "precoder" and not args.netlist:
        parser.error("the top's chains are traced in its netlists, give --netlist")

    misses = []
    try:
        settings = read_settings(args.level)
        layout = read_def(args.def_file)
        if args.level == "partition":
            check_partition(args, settings, layout, misses)
        else:
            check_top(args, settings, layout, misses)
    except (FloorplanError, OSError, tomllib.TOMLDecodeError, ChainError) as error:
        return fail(f"cannot be judged: {error}")
    except KeyError as error:
        return fail(f"setting {error} is missing")
    except subprocess.CalledProcessError as error:
        return fail(f"settings unreadable: {error.stderr.strip()}")
    return report(misses)


def check_partition(args, settings, layout, misses):
    floorplan = args.floorplan or "floorplan" in os.path.basename(args.def_file)
    unlegalized = args.unlegalized or any(stage in os.path.basename(args.def_file) for stage in ("global_place", "scan_stitch"))
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    sizes, classes = read_lef_sizes(lefs)
    units, die, components, pins, nets = (layout[key] for key in ("units", "die", "components", "pins", "nets"))
    wire_layers = set().union(*(layers for _, layers in nets.values()))
    special_layers = set().union(*layout["special"].values())

    # core and utilization
    margin = round(float(settings["core_margin"]) * units)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for name, (master, _) in components.items():
        kind = classes.get(master, "")
        if kind.startswith("CORE SPACER") or master.startswith("DECAP") or master.startswith("FILLER"):
            continue
        if master not in sizes:
            raise FloorplanError(f"{name} is of {master}, which no LEF holds")
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    target = float(settings["utilization"])
    print(f"core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um, "
          f"die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, utilization {100 * utilization:.1f}%")
    if floorplan and abs(utilization - target) > 0.02:
        misses.append(f"utilization {100 * utilization:.1f}% is not within 2 points of {100 * target:.0f}%")

    # macros: south side, against the west and east edges, pins facing inward, keep-outs clear
    halo = float(settings["macro_halo"]) * units
    centre_x = (core[0] + core[2]) / 2
    macros = {name: (master, place) for name, (master, place) in components.items()
              if classes.get(master, "").startswith("BLOCK")}
    boxes = {}
    columns = {}
    for name, (master, place) in sorted(macros.items()):
        if place is None:
            misses.append(f"macro {name} is not placed")
            continue
        x, y, orient = place
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        box = (x, y, x + round(width * units), y + round(height * units))
        boxes[name] = box
        side = "west" if (box[0] + box[2]) / 2 < centre_x else "east"
        gap = box[0] - core[0] if side == "west" else core[2] - box[2]
        if gap > halo + 0.06 * units:
            misses.append(f"macro {name} stands {gap / units:.2f} um off the {side} edge")
        facing = FACING.get(orient)
        wanted = "east" if side == "west" else "west"
        if facing != wanted:
            misses.append(f"macro {name} ({orient}) has its pins facing {facing}, not {wanted} towards the logic")
        columns.setdefault(side, []).append(box)
    for side, column in columns.items():
        south = min(box[1] for box in column) - core[1]
        north = core[3] - max(box[3] for box in column)
        if south > halo + float(settings["macro_grid"]) * units or south > north:
            misses.append(f"the {side} SRAMs do not stand on the south side, away from the pins")
    if sorted(len(column) for column in columns.values()) != [2, 2]:
        misses.append(f"SRAMs are not two by two: {[len(c) for c in columns.values()]}")
    for name, (master, place) in components.items():
        if unlegalized or name in macros or place is None:
            continue
        kind = classes.get(master, "")
        if "WELLTAP" in kind or master == settings["tap_master"]:
            continue
        width, height = sizes[master]
        x, y = place[0], place[1]
        cell = (x, y, x + round(width * units), y + round(height * units))
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo and box[0] - halo < cell[2] and cell[1] < box[3] + halo and box[1] - halo < cell[3]:
                misses.append(f"cell {name} lies inside the keep-out of {macro}")
                break

    # pins: pin edge, groups, layers
    top_layer = settings["signal_layers"].split("-")[-1]
    limit = layer_index(top_layer)
    groups = tcl_list(settings["pin_groups"])
    patterns = {groups[i]: tcl_list(groups[i + 1]) for i in range(0, len(groups), 2)}
    edge = settings["pin_edge"]
    width = die[2] - die[0]
    for name, (place, shapes) in pins.items():
        if place is None:
            if name not in (settings["power_net"], settings["ground_net"]):
                misses.append(f"pin {name} is not placed")
            continue
        layers = [layer for layer, _ in shapes]
        if any(layer_index(layer) > limit for layer in layers):
            misses.append(f"pin {name} is on {layers}, above {top_layer}")
        if name in (settings["power_net"], settings["ground_net"]):
            continue
        x, y, _ = place
        on_edge = {"top": y >= die[3] - 1 * units, "bottom": y <= die[1] + 1 * units,
                   "left": x <= die[0] + 1 * units, "right": x >= die[2] - 1 * units}[edge]
        if not on_edge:
            misses.append(f"pin {name} is not on the {edge} edge")
        share = (x - die[0]) / width
        bare = re.sub(r"\\?\[.*", "", name)
        group = next((g for g, pats in patterns.items() if any(re.fullmatch(p.replace("*", ".*"), bare) or re.fullmatch(p.replace("*", ".*"), name) for p in pats)), None)
        if group == "deal" and share > 0.5:
            misses.append(f"deal pin {name} lies in the east half")
        if group == "merge" and share < 0.5:
            misses.append(f"merge pin {name} lies in the west half")
        if group == "clock" and abs(share - 0.5) > 0.05:
            misses.append(f"clock pin {name} is not at the middle of the edge")
        if group in ("cfg", "status") and abs(share - 0.5) > 0.15:
            misses.append(f"pin {name} of group {group} is not near the middle")
    high = sorted(layer for layer in wire_layers | special_layers if layer_index(layer) > limit)
    if high:
        misses.append(f"wires on {high}, above {top_layer}")

    # scan chains, followed from each scan input through buffers and inverters to its scan output
    if floorplan:
        return
    driven_by = {}
    for net, (connections, _) in nets.items():
        for inst, pin in connections:
            driven_by[(inst, pin)] = net
    scan_masters = {m for m, c in sizes.items() if m.startswith("SDF")}
    scan_flops = {name for name, (master, _) in components.items() if master in scan_masters}
    chains = int(settings["scan_chains"])
    lengths = []
    stitched = set()
    no_end = tcl_list(settings["scan_no_chain_end"])
    for chain in range(chains):
        port = f"{settings['scan_in_port']}[{chain}]"
        end_port = f"{settings['scan_out_port']}[{chain}]"
        net = driven_by.get(("PIN", port)) or driven_by.get(("PIN", port.replace("[", "\\[").replace("]", "\\]")))
        flops, last, seen = [], None, set()
        while net is not None and net not in seen:
            # the next scan input or the scan output, behind buffers and inverters
            found, frontier = None, [net]
            for _ in range(8):
                ahead = []
                for here in frontier:
                    if here in seen and here != net:
                        continue
                    seen.add(here)
                    connections = nets[here][0]
                    if any(inst == "PIN" and pin.replace("\\", "") == end_port for inst, pin in connections):
                        found = ("PIN", end_port)
                        break
                    for inst, pin in connections:
                        master = components.get(inst, ("",))[0] or ""
                        if master in scan_masters and pin == "SI":
                            found = (inst, "QN")
                            break
                        if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                            out = driven_by.get((inst, "Y"))
                            if out is not None:
                                ahead.append(out)
                    if found:
                        break
                if found or not ahead:
                    break
                frontier = ahead
            if found is None:
                net = None
                break
            if found[0] == "PIN":
                break
            flops.append(found[0])
            last = found[0]
            net = driven_by.get(found)
        if net is None:
            misses.append(f"scan chain {chain} does not reach {end_port}")
        lengths.append(len(flops))
        stitched.update(flops)
        if last and any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), last.replace("\\", "")) for p in no_end):
            misses.append(f"scan chain {chain} ends on synchronizer stage {last}")
    print(f"scan chains {lengths}, {len(scan_flops)} scan flops")
    if len(lengths) != chains or min(lengths, default=0) == 0:
        misses.append(f"expected {chains} scan chains, found {sum(1 for n in lengths if n)}")
    elif max(lengths) - min(lengths) > 1:
        misses.append(f"scan chains are unbalanced: {lengths}")
    if scan_flops - stitched:
        misses.append(f"{len(scan_flops - stitched)} scan flops are on no chain")
    # a flop with an asynchronous clear has no scan twin in the kit, so the settings name each that may stay off
    plain = [name for name, (master, _) in components.items() if master.startswith("DFF") and not master.startswith("DFFASR")]
    if plain:
        misses.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    cleared = [name for name, (master, _) in components.items() if master.startswith("DFFASR")]
    allowed = tcl_list(settings.get("scan_cleared", ""))
    for name in cleared:
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed):
            misses.append(f"flop {name} has an asynchronous clear, which the settings do not allow")
    for pattern in allowed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in cleared):
            misses.append(f"no flop with an asynchronous clear matches {pattern}")


def check_top(args, settings, layout, misses):
    units, die, components, pins = (layout[key] for key in ("units", "die", "components", "pins"))
    print(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")

    # partitions: two rows of four facing the spine, partition p in column p/2, south for even p
    master = settings["partition_master"]
    sizes, _ = read_lef_sizes(tcl_list(settings["macro_lefs"]))
    if master not in sizes:
        raise FloorplanError(f"{master} is in none of {settings['macro_lefs']}")
    width, height = (round(value * units) for value in sizes[master])
    boxes = {}
    for name, (cell, place) in components.items():
        if cell != master:
            continue
        if place is None:
            misses.append(f"partition {name} is not placed")
            continue
        x, y, orient = place
        w, h = (height, width) if orient in SWAPPED else (width, height)
        boxes[name] = (x, y, x + w, y + h, orient)
    levels = sorted({box[1] for box in boxes.values()})
    columns = sorted({box[0] for box in boxes.values()})
    rows = {row: sorted((name for name, box in boxes.items() if box[1] == y), key=lambda name: boxes[name][0])
            for row, y in zip(("south", "north"), levels)}
    if len(boxes) != 8 or len(levels) != 2 or len(columns) != 4 or any(len(names) != 4 for names in rows.values()):
        misses.append(f"partitions are not two rows of four: {list(rows.values())}")
    if not layout["rows"]:
        raise FloorplanError(f"{args.def_file}: no ROW statements, so the spine is unknown")
    spine = (min(layout["rows"]), max(layout["rows"]))
    pin_edge = read_settings("partition")["pin_edge"]
    if pin_edge not in OUTWARD:
        raise FloorplanError(f"the partition's pin edge {pin_edge} is none of {' '.join(OUTWARD)}")
    pin_edge = OUTWARD[pin_edge]
    for row, names in rows.items():
        towards_spine = "north" if row == "south" else "south"
        for name in names:
            x, y, _, top, orient = boxes[name]
            number = re.search(r"(\d+)$", name)
            if number is None:
                misses.append(f"partition {name} has no number")
                continue
            number = int(number.group(1))
            column = columns.index(x)
            wanted_row = "south" if number % 2 == 0 else "north"
            if (row, column) != (wanted_row, number // 2):
                misses.append(f"{name} stands in the {row} row, column {column}, not the {wanted_row} row, column {number // 2}")
            if ORIENTS[orient] != TOP_ORIENTS[row]:
                misses.append(f"{name} in the {row} row is {ORIENTS[orient]}, not {TOP_ORIENTS[row]}")
            facing = direction(turn(*pin_edge, orient))
            if facing != towards_spine:
                misses.append(f"{name} in the {row} row has its pin edge facing {facing}, away from the spine")
            if (row == "south" and top > spine[0]) or (row == "north" and y <= spine[1]):
                misses.append(f"{name} reaches into the spine's rows")
        print(f"{row} row at y {levels[0 if row == 'south' else 1] / units:.3f} um: "
              + ", ".join(f"{name} {ORIENTS[boxes[name][4]]} at x {boxes[name][0] / units:.3f}" for name in names))

    # channels
    channel_max = min(float(settings["channel_max"]), TOP_CHANNEL_MAX)
    if float(settings["channel_max"]) > TOP_CHANNEL_MAX:
        misses.append(f"the settings allow channels of {settings['channel_max']} um, over {TOP_CHANNEL_MAX} um")
    gaps = []
    for names in rows.values():
        for west, east in zip(names, names[1:]):
            gap = (boxes[east][0] - boxes[west][2]) / units
            gaps.append(gap)
            if gap > channel_max + 1e-6:
                misses.append(f"channel {west} to {east} is {gap:.3f} um, over {channel_max} um")
            if gap < 0:
                misses.append(f"{west} and {east} overlap by {-gap:.3f} um")
    if gaps:
        print(f"channels {min(gaps):.3f} to {max(gaps):.3f} um, at most {channel_max} um")

    # pin sides, in the settings and in the DEF
    supplies = (settings["power_net"], settings["ground_net"])
    by_setting = {edge: tcl_list(settings.get(f"pins_{edge}", "")) for edge in EDGES}
    outside, unplaced, named_wrong, placed_wrong, sides = [], [], {}, {}, {}
    for name, (place, shapes) in sorted(pins.items()):
        if name in supplies:
            continue
        group = re.split(r"[_\[]", name)[0]
        side = TOP_SIDES.get(group)
        if side is None:
            outside.append(name)
            continue
        named = tuple(edge for edge, patterns in by_setting.items()
                      if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns))
        if named != (side,):
            named_wrong.setdefault((group, named), []).append(name)
        if place is None or not shapes:
            unplaced.append(name)
            continue
        edges = set()
        for _, box in shapes:
            edges |= {edge for edge, touching in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                                  ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touching}
        edges = tuple(sorted(edges))
        if edges != (side,):
            placed_wrong.setdefault((group, edges), []).append(name)
        for edge in edges:
            sides[edge] = sides.get(edge, 0) + 1
    if outside:
        misses.append(f"{len(outside)} pins ({outside[0]} ...) belong to no group of the pin plan")
    if unplaced:
        misses.append(f"{len(unplaced)} pins ({unplaced[0]} ...) are not placed")
    for source, wrong in (("settings", named_wrong), ("DEF", placed_wrong)):
        for (group, edges), names in wrong.items():
            misses.append(f"the {source} put {len(names)} {group} pins ({names[0]} ...) on {edge_names(edges)}, "
                          f"not on the {TOP_SIDES[group]} edge")
    print("pins " + ", ".join(f"{sides.get(edge, 0)} on the {edge} edge" for edge in EDGES))

    # routing layers: signals up to the sign-off limits' top layer, and only the supplies above it
    top_layer = read_limits(settings["design"])["routing"]["top_layer"]
    limit = layer_index(top_layer)
    for key in ("signal_layers", "clock_layers", "pin_layers_horizontal", "pin_layers_vertical"):
        layers = [layer for value in tcl_list(settings[key]) for layer in value.split("-")]
        if any(layer_index(layer) > limit for layer in layers):
            misses.append(f"setting {key} is {settings[key]}, above {top_layer}")
    high = sorted(name for name, (_, shapes) in pins.items()
                  if name not in supplies and any(layer_index(layer) > limit for layer, _ in shapes))
    if high:
        misses.append(f"{len(high)} signal pins ({high[0]} ...) are above {top_layer}")
    high = sorted(name for name, (_, layers) in layout["nets"].items() if any(layer_index(layer) > limit for layer in layers))
    if high:
        misses.append(f"{len(high)} nets ({high[0]} ...) are routed above {top_layer}")
    for name, layers in layout["special"].items():
        if name not in supplies and any(layer_index(layer) > limit for layer in layers):
            misses.append(f"special net {name} is on {' '.join(sorted(layers, key=layer_index))}, above {top_layer}")
    print(f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, up to {top_layer}; "
          f"supplies on {' '.join(sorted(set().union(*layout['special'].values()), key=layer_index))}")

    # scan chains, in the settings and through the stitched netlists
    clk_chains, apb_chain = int(settings["scan_clk_chains"]), int(settings["scan_apb_chain"])
    clocks = dict.fromkeys(range(clk_chains), "clk")
    clocks[apb_chain] = "apb_pclk"
    counts = {clock: list(clocks.values()).count(clock) for clock in TOP_CHAINS}
    if counts != TOP_CHAINS or sorted(clocks) != list(range(len(clocks))):
        misses.append(f"the settings give {clk_chains} clk chains and the apb_pclk chain as chain {apb_chain}, "
                      f"not {TOP_CHAINS['clk']} and chain {TOP_CHAINS['clk']}")
    if sorted(tcl_list(settings["scan_clocks"])) != sorted(TOP_CHAINS):
        misses.append(f"the settings scan the clocks {settings['scan_clocks']}, not {' '.join(TOP_CHAINS)}")
    balance = float(settings["scan_balance"])
    if balance > TOP_SCAN_BALANCE:
        misses.append(f"the settings balance the clk chains within {100 * balance:.0f}%, not {100 * TOP_SCAN_BALANCE:.0f}%")
    balance = min(balance, TOP_SCAN_BALANCE)

    design = settings["design"]
    modules = read_modules(args.netlist)
    if design not in modules:
        raise FloorplanError(f"no module {design} in {' '.join(args.netlist)}")
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]
    bits = {port: len(modules[design].port_bits(port)) if port in modules[design].ports else 0 for port in (scan_in, scan_out)}
    if set(bits.values()) != {len(clocks)}:
        misses.append(f"the netlist has {bits[scan_in]} {scan_in} and {bits[scan_out]} {scan_out} bits, not {len(clocks)}")
    tracer = Tracer(modules, scan_in, scan_out)
    no_end = tcl_list(settings["scan_no_chain_end"])
    lengths = {}
    for chain, clock in sorted(clocks.items()):
        try:
            found = tracer.trace(modules[design], f"{scan_in}[{chain}]", f"scan chain {chain}")
        except ChainError as error:
            misses.append(str(error))
            continue
        if found["end"] != f"{scan_out}[{chain}]":
            misses.append(f"scan chain {chain} ends at {found['end']}, not {scan_out}[{chain}]")
        if found["clocks"] != {clock}:
            misses.append(f"scan chain {chain} is on {' '.join(sorted(map(str, found['clocks'])))}, not {clock}")
        if found["last"] and any(fnmatch.fnmatchcase(found["last"], pattern) for pattern in no_end):
            misses.append(f"scan chain {chain} ends on synchronizer stage {found['last']}")
        lengths[chain] = found["length"]
    for clock in TOP_CHAINS:
        found = [lengths[chain] for chain in sorted(lengths) if clocks[chain] == clock]
        if found:
            spread = f"{min(found)} to {max(found)}" if min(found) != max(found) else f"{min(found)}"
            print(f"scan chains on {clock}: {len(found)} of {spread} flops")
    balanced = [lengths[chain] for chain in lengths if clocks[chain] == "clk"]
    if balanced and max(balanced) > (1 + balance) * min(balanced):
        misses.append(f"the clk chains of {min(balanced)} to {max(balanced)} flops differ by more than {100 * balance:.0f}%")


def direction(vector):
    return {(0, 1): "north", (0, -1): "south", (-1, 0): "west", (1, 0): "east"}[vector]


def edge_names(edges):
    if not edges:
        return "no edge"
    return f"the {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}"


def read_limits(design):
    path = f"signoff/{design}.limits.toml"
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    if "top_layer" not in limits.get("routing", {}):
        raise FloorplanError(f"{path}: no top_layer under [routing]")
    return limits


def fail(message):
    print(f"check_floorplan: {message}")
    return 1


def report(misses):
    for miss in misses[:40]:
        print(f"MISS: {miss}")
    if misses:
        print(f"check_floorplan: {len(misses)} misses")
        return 1
    print("check_floorplan: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
