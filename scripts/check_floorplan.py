#!/usr/bin/env python3
"""Hold a partition's DEF to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientation of a macro whose pins, on the west edge in R0, face east or west
FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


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


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [item.split() for item in re.split(r"(?:^|\s)- ", match.group(1)) if item.strip()]


    components = {}
    for words in section("COMPONENTS"):
        name, master = words[0], words[1]
        place = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        components[name] = (master, place)

    pins = {}
    for words in section("PINS"):
        name = words[0]
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        pins[name] = (layers, place)

    nets = {}
    wire_layers = set()
    for words in section("NETS"):
        name = words[0]
        connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", " ".join(words[1:]))
        nets[name] = connections
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words):
                wire_layers.add(words[i + 1])
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", special.group(0) if special else ""))
    return units, die, components, pins, nets, wire_layers, special_layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="partition")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", action="store_true",
                        help="the DEF is the floorplan, so utilization is held to the target")
    parser.add_argument("--unlegalized", action="store_true",
                        help="cells are globally placed only, so keep-outs are not judged")
    args = parser.parse_args()

    settings = read_settings(args.level)
    floorplan = args.floorplan or "floorplan" in os.path.basename(args.def_file)
    unlegalized = args.unlegalized or any(stage in os.path.basename(args.def_file) for stage in ("global_place", "scan_stitch"))
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    sizes, classes = read_lef_sizes(lefs)
    units, die, components, pins, nets, wire_layers, special_layers = read_def(args.def_file)
    misses = []

    # core and utilization
    margin = round(float(settings["core_margin"]) * units)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for name, (master, _) in components.items():
        kind = classes.get(master, "")
        if kind.startswith("CORE SPACER") or master.startswith("DECAP") or master.startswith("FILLER"):
            continue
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
        if orient in ("E", "W", "FE", "FW"):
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
    limit = LAYER_ORDER.index(top_layer)
    groups = tcl_list(settings["pin_groups"])
    patterns = {groups[i]: tcl_list(groups[i + 1]) for i in range(0, len(groups), 2)}
    edge = settings["pin_edge"]
    width = die[2] - die[0]
    for name, (layers, place) in pins.items():
        if place is None:
            if name not in (settings["power_net"], settings["ground_net"]):
                misses.append(f"pin {name} is not placed")
            continue
        if any(LAYER_ORDER.index(layer) > limit for layer in layers):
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
    high = sorted(layer for layer in wire_layers | special_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    if high:
        misses.append(f"wires on {high}, above {top_layer}")

    # scan chains, followed from each scan input through buffers and inverters to its scan output
    if floorplan:
        return report(misses)
    driven_by = {}
    for net, connections in nets.items():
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
                    connections = nets[here]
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

    return report(misses)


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
