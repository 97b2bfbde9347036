#!/usr/bin/env python3
"""IR-drop report of the precoder block, written from the sign-off runs of its two levels."""

import argparse
import csv
import json
import math
import pathlib
import re
import struct
import sys
import tomllib
import zlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VSS")
MARGIN = 1.25
BLOCK_LIMIT_PCT = 3.0
ACTIVE_SRAM_MW = 2.5
SPREAD_UM = 10.0
PLACES = 5


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def config(name):
    path = need(ROOT / "signoff" / f"{name}.toml")
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(need(ROOT / include), "rb") as stream:
            extra = tomllib.load(stream)
        for key, value in extra.items():
            if isinstance(value, dict):
                settings.setdefault(key, {}).update(value)
            else:
                settings.setdefault(key, value)
    return settings


def setting(settings, name, *keys):
    value = settings
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise InputError(f"signoff/{name}.toml: no {'.'.join(keys)}")
        value = value[key]
    return value


# sign-off run files

def read_voltages(path, rail, supply):
    """Every pin's drop in volts, as (drop, instance, layer, x, y)."""
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    pins = []
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != header:
            raise InputError(f"{path} line 1: expected the header {','.join(header)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read {','.join(row)!r}") from None
            drop = supply - volts if rail == "VDD" else volts
            pins.append((drop, row[0].replace("\\", ""), row[2], x, y))
    if not pins:
        raise InputError(f"{path}: no pins")
    return pins


def read_solver_log(path):
    text = need(path).read_text()
    found = {}
    for key, label in (("watts", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase voltage"),
                       ("drop", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*[WV]$", text, re.M)
        if not match:
            raise InputError(f"{path}: no line '{label}'")
        found[key] = float(match[1])
    return found


def read_instances(path):
    """{instance: (cell, internal W, total W)} of power/instances.tsv."""
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(need(path)) as stream:
        if stream.readline().rstrip("\n").split("\t") != header:
            raise InputError(f"{path} line 1: expected the header {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                instances[fields[0]] = (fields[1], float(fields[2]), float(fields[5]))
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}") from None
    return instances


def read_window(path, names):
    text = need(path).read_text()
    window = []
    for name in names:
        match = re.search(rf"^FIGURE {re.escape(name)} (\S+)$", text, re.M)
        if not match:
            raise InputError(f"{path}: the workload printed no FIGURE {name}")
        window.append(float(match[1]))
    if window[1] <= window[0]:
        raise InputError(f"{path}: the window ends at {window[1]:g} ns, before it starts at {window[0]:g} ns")
    return window


def read_report(folder):
    path = folder / "report.json"
    if not path.exists():
        return None
    try:
        report = json.loads(path.read_text())
        report["figures"], report["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: cannot read ({error})") from None
    return report


def read_def(path, macro=None):
    """(die box in um, {instance: box in um} of the given macro)."""
    units, die, boxes = None, None, {}
    with open(need(path)) as stream:
        for line in stream:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match[1])
            elif die is None and (match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = [int(value) / units for value in match.groups()]
                if macro is None:
                    break
            elif macro and (match := re.match(rf"\s*- (\S+) {re.escape(macro[0])} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)):
                x, y = int(match[2]) / units, int(match[3]) / units
                width, height = macro[1] if match[4] in ("N", "S", "FN", "FS") else macro[1][::-1]
                boxes[match[1]] = (x, y, x + width, y + height)
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return die, boxes


def design_name(path):
    with open(need(path)) as stream:
        for line in stream:
            if match := re.match(r"DESIGN (\S+) ;", line):
                return match[1]
    raise InputError(f"{path}: no DESIGN line")


# analysis of one level

def worst_places(pins):
    """The worst pins, no two within SPREAD_UM of each other."""
    chosen = []
    for pin in sorted(pins, key=lambda pin: -pin[0]):
        if all(math.hypot(pin[3] - other[3], pin[4] - other[4]) > SPREAD_UM for other in chosen):
            chosen.append(pin)
            if len(chosen) == PLACES:
                break
    return chosen


def level(folder, name):
    if not folder.is_dir():
        raise InputError(f"{folder}: no such sign-off folder")
    result = {"folder": folder, "name": name, "settings": config(name), "report": read_report(folder)}
    result["instances"] = read_instances(folder / "power" / "instances.tsv")
    power = setting(result["settings"], name, "power")
    result["window"] = read_window(folder / "activity" / "run.log", [setting(power, name, key) for key in ("from_ns", "to_ns")])
    result["rails"] = {}
    for rail in RAILS:
        log = read_solver_log(folder / "ir" / f"{rail}.log")
        supply = log["supply"] if rail == "VDD" else read_solver_log(folder / "ir" / "VDD.log")["supply"]
        pins = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail, supply)
        worst = max(pins, key=lambda pin: pin[0])
        # the solver's log rounds to three digits, so a larger gap means the files are from different runs
        logged = log["drop"]
        if abs(logged - worst[0]) > 0.006 * max(logged, worst[0]) + 1e-5:
            raise InputError(f"{folder}/ir/{rail}: the log's worst drop {logged * 1e3:.3g} mV differs from the voltage file's {worst[0] * 1e3:.3g} mV")
        result["rails"][rail] = {"supply": supply, "watts": log["watts"], "pins": pins, "worst": worst, "places": worst_places(pins)}
    result["supply"] = result["rails"]["VDD"]["supply"]
    # the tool judges only cells that draw current, and fill can sit a little lower
    worst = max(result["rails"][rail]["worst"][0] for rail in RAILS)
    check_figure(result, "ir_drop_mv", 1e3 * worst, 0.02, "ir/*.voltage.csv")
    return result


def sram_power(partition):
    shares = setting(partition["settings"], "partition", "power", "macro_mw")
    srams = []
    for cell, added in shares.items():
        for instance, (master, internal, total) in partition["instances"].items():
            if master == cell:
                srams.append({"instance": instance, "cell": cell, "active": internal > 0, "report_mw": total * 1e3, "added_mw": added})
    if not srams:
        raise InputError(f"{partition['folder']}/power/instances.tsv: no instance of {', '.join(shares)}")
    return sorted(srams, key=lambda sram: sram["instance"])


def check_figure(run, figure, ours, tolerance, what):
    report = run["report"]
    if report is None or figure not in report["figures"]:
        return
    theirs = report["figures"][figure]
    if abs(theirs - ours) > tolerance * abs(theirs) + 1e-9:
        raise InputError(f"{run['folder']}/report.json: {figure} is {theirs:.4g}, but {what} gives {ours:.4g}")


# picture

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110", "S": "011100010001110",
}
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


def colour(share):
    share = min(max(share, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(share), len(COLOURS) - 2)
    part = share - index
    return tuple(round(low + (high - low) * part) for low, high in zip(COLOURS[index], COLOURS[index + 1]))


class Canvas:
    def __init__(self, width, height, fill):
        self.width, self.height = width, height
        self.pixels = [list(fill) * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = rgb

    def box(self, left, top, right, bottom, rgb, filled=False, width=1):
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                edge = min(x - left, right - x, y - top, bottom - y) < width
                if filled or edge:
                    self.put(x, y, rgb)

    def text(self, x, y, words, rgb, scale=3):
        for character in words:
            glyph = FONT[character]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.box(x + column * scale, y + row * scale, x + column * scale + scale - 1, y + row * scale + scale - 1, rgb, True)
            x += 4 * scale

    def write(self, path):
        raw = b"".join(b"\0" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
                         + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def bumps():
    path = need(ROOT / "flow" / "precoder" / "bumps.csv")
    with open(path, newline="") as stream:
        rows = [row for row in csv.reader(stream) if row and not row[0].startswith("#")]
    try:
        header = rows[0]
        return [(row[header.index("net")], float(row[header.index("x_um")]), float(row[header.index("y_um")]),
                 float(row[header.index("width_um")])) for row in rows[1:] if row[0] == "bump"]
    except (ValueError, IndexError):
        raise InputError(f"{path}: cannot read the bump rows") from None


def picture(top, die, partitions, highest, path):
    scale = 1.5
    width, height = round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale)
    gap, bar, label = 30, 24, 110
    canvas = Canvas(width + 2 * gap + bar + label, 2 * height + 2 * gap + 50, (255, 255, 255))
    pads = bumps()

    for row, rail in enumerate(RAILS):
        left, low = gap, 30 + row * (height + gap + 20)

        def pixel(x, y):
            return left + int((x - die[0]) * scale), low + height - 1 - int((y - die[1]) * scale)

        canvas.box(left, low, left + width - 1, low + height - 1, (200, 200, 200), True)
        canvas.text(left, low - 20, rail, (0, 0, 0))

        # partitions in the colour of their supply node, cells as the worst pin under each pixel
        drops = {}
        for drop, instance, _, x, y in top["rails"][rail]["pins"]:
            if instance in partitions:
                drops[instance] = drop
            else:
                spot = pixel(x, y)
                drops[spot] = max(drop, drops.get(spot, 0.0))
        for instance, box in partitions.items():
            if instance in drops:
                x0, y1 = pixel(box[0], box[1])
                x1, y0 = pixel(box[2], box[3])
                canvas.box(x0, y0, x1, y1, colour(drops[instance] / highest), True)
        for spot, drop in drops.items():
            if isinstance(spot, tuple):
                canvas.put(*spot, colour(drop / highest))
        for box in partitions.values():
            x0, y1 = pixel(box[0], box[1])
            x1, y0 = pixel(box[2], box[3])
            canvas.box(x0, y0, x1, y1, (60, 60, 60))
        for net, x, y, size in pads:
            if net == rail:
                x0, y1 = pixel(x - size / 2, y - size / 2)
                x1, y0 = pixel(x + size / 2, y + size / 2)
                canvas.box(x0, y0, x1, y1, (255, 255, 255))
        canvas.box(left - 2, low - 2, left + width + 1, low + height + 1, (0, 0, 0), width=2)

        # colour bar, 0 at the foot
        across = left + width + gap
        for step in range(height):
            canvas.box(across, low + step, across + bar - 1, low + step, colour(1 - step / (height - 1)), True)
        canvas.box(across - 1, low - 1, across + bar, low + height, (0, 0, 0))
        for share in (0.0, 0.5, 1.0):
            canvas.text(across + bar + 6, low + round((1 - share) * (height - 1)) - 7, f"{share * highest * 1e3:.1f} mV", (0, 0, 0))

    path.parent.mkdir(parents=True, exist_ok=True)
    canvas.write(path)


# document

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def millivolts(volts, supply):
    return f"{volts * 1e3:.2f} mV ({100 * volts / supply:.2f}%)"


def place_rows(run):
    rows = []
    for rail in RAILS:
        for rank, (drop, instance, layer, x, y) in enumerate(run["rails"][rail]["places"], 1):
            rows.append([rail, str(rank), f"{drop * 1e3:.2f} mV", f"({x:.3f}, {y:.3f})", layer, f"``{instance}``"])
    return rows


def verdict(run, label):
    report = run["report"]
    # the build folder may lie anywhere, so the document names the run's folder inside it
    shown = "build/signoff/" + run["folder"].name
    if report is None:
        return f"The {label}'s run (``{shown}``) wrote no report.json, so its figures are read from its files alone."
    ran = [name for name in ("power", "ir") if name in report["checks"]]
    states = " and ".join(f"{name} {report['checks'][name]['status']}" for name in ran) or "neither power nor ir ran"
    return f"The {label}'s run (``{shown}``) has the verdict {report.get('verdict', 'unknown')}, with {states}."


def document(args, partition, top, srams, copies, die, macro, highest):
    supply = top["supply"]
    block_limit = BLOCK_LIMIT_PCT / 100 * supply
    shares = {run["name"]: setting(run["settings"], run["name"], "limits", "ir_drop_pct") for run in (partition, top)}

    partition_mw = sum(total for _, _, total in partition["instances"].values()) * 1e3 + sum(sram["added_mw"] for sram in srams)
    sram_mw = sum(sram["report_mw"] + sram["added_mw"] for sram in srams)
    active = [sram for sram in srams if sram["active"]]
    short = sum(max(0.0, ACTIVE_SRAM_MW - sram["report_mw"]) for sram in active)
    added = sum(sram["added_mw"] for sram in srams)
    own_mw = sum(total for _, _, total in top["instances"].values()) * 1e3
    top_mw = top["rails"]["VDD"]["watts"] * 1e3
    counted_mw = (top_mw - own_mw) / copies
    check_figure(partition, "power_mw", partition_mw, 0.002, "power/instances.tsv with power.macro_mw")
    check_figure(top, "power_mw", top_mw, 0.006, "the solver's log")

    lines = [f".. generated by scripts/ir_report.py from the sign-off runs {args.run} of precoder_partition and precoder "
             f"(commit {args.commit}); do not edit by hand, run make ir-report", ""]
    lines += ["IR drop", "=======", ""]
    lines += [f"The precoder block ({die[2] - die[0]:g} x {die[3] - die[1]:g} um) holds {copies} placed copies of the hardened "
              f"partition {macro[0]} ({macro[1][0]:g} x {macro[1][1]:g} um), each with {len(srams)} SRAMs, and is supplied at "
              f"{supply:g} V from the bump array. The figures below come from the sign-off run {args.run} at commit "
              f"``{args.commit}``. {verdict(partition, 'partition')} {verdict(top, 'top')}", ""]

    lines += ["Limit and method", "----------------", ""]
    lines += [f"Static drop must stay within {BLOCK_LIMIT_PCT:g}% of {supply:g} V ({block_limit * 1e3:.1f} mV) on each rail at "
              f"{MARGIN:g} times the peak power. The sign-off tool solves each level at the peak power of the workload. A static "
              f"drop scales linearly with current, so the drop at {MARGIN:g} times peak is taken as {MARGIN:g} times the drop "
              f"at peak. The top sees each partition as a load at its supply pins, so the two levels' drops add. On each rail "
              f"the block's drop is the partition's worst drop plus the top's worst drop. This sum is conservative, since the "
              f"two worst points need not lie on one current path.", ""]
    lines += [f"The shares at peak power are {shares['partition']:g}% for the partition and {shares['precoder']:g}% for the "
              f"top, {shares['partition'] + shares['precoder']:g}% together, which is "
              f"{MARGIN * (shares['partition'] + shares['precoder']):g}% at {MARGIN:g} times peak.", ""]

    lines += ["Drop", "----", ""]
    rows, sums = [], {}
    for run, label in ((partition, "partition"), (top, "top")):
        for rail in RAILS:
            drop = run["rails"][rail]["worst"][0]
            sums[rail] = sums.get(rail, 0.0) + drop
            limit = shares[run["name"]] / 100 * supply
            rows.append([label, rail, millivolts(drop, supply), millivolts(MARGIN * drop, supply),
                         f"{shares[run['name']]:g}% ({limit * 1e3:.1f} mV)", "pass" if drop <= limit else "fail"])
    lines += table(["level", "rail", "worst drop at peak", f"at {MARGIN:g} x peak", "share at peak", "result"], rows)
    rows = []
    for rail in RAILS:
        scaled = MARGIN * sums[rail]
        rows.append([rail, millivolts(sums[rail], supply), millivolts(scaled, supply), f"{block_limit * 1e3:.1f} mV",
                     f"{(block_limit - scaled) * 1e3:.2f} mV", "pass" if scaled <= block_limit else "fail"])
    lines += table(["rail", "block at peak", f"block at {MARGIN:g} x peak", "limit", "margin", "result"], rows)

    lines += ["Peak window", "-----------", ""]
    power = setting(partition["settings"], "partition", "power")
    lines += [f"Both levels take their activity from the sustained workload ({power['workload']}) between the bench's figures "
              f"{power['from_ns']} and {power['to_ns']}. The peak draw is every partition mapping while the DFT streams. The "
              f"run pauses the SRS source after RBG 7 until all eight partitions report mapping, and then streams, so all "
              f"eight map together while RBG 8 passes through the DFT. The bench finds the stretch in which both hold and "
              f"prints its bounds, and the run fails if there is none.", ""]
    rows = [[label, f"{run['window'][0]:,.0f} ns", f"{run['window'][1]:,.0f} ns", f"{run['window'][1] - run['window'][0]:,.0f} ns"]
            for run, label in ((partition, "partition"), (top, "top"))]
    lines += table(["level", "start", "end", "length"], rows)
    if partition["window"] != top["window"]:
        lines += ["Note that the two levels ran on different windows, so their drops do not describe the same moment.", ""]
    for run, label in ((partition, "partition"), (top, "top")):
        names = [setting(run["settings"], run["name"], "power", key) for key in ("from_ns", "to_ns")]
        figures = run["report"]["figures"] if run["report"] else {}
        bench = [figures.get(f"bench_{name}") for name in names]
        if None not in bench and bench != run["window"]:
            lines += [f"Note that the {label}'s RTL bench found the window at {bench[0]:,.0f} to {bench[1]:,.0f} ns, "
                      f"and its power was taken from the netlist's run as above.", ""]

    lines += ["Power in the window", "-------------------", ""]
    rows = [["partition", f"{partition_mw - sram_mw:.2f} mW", f"{sram_mw:.2f} mW (estimate)", f"{partition_mw:.2f} mW (estimate)"],
            ["top", f"{own_mw:.2f} mW", f"{copies} partitions at about {counted_mw:.1f} mW (estimate)", f"{top_mw:.0f} mW (estimate)"]]
    lines += table(["level", "cells", "SRAMs or partitions", "total"], rows)
    lines += [f"The top counts each partition with the power of the partition's own run, and its total is the solver's "
              f"figure to three digits."]
    if abs(counted_mw - partition_mw) > 0.01 * partition_mw + 0.5 * 10 ** (math.floor(math.log10(top_mw)) - 2) / copies:
        lines[-1] += (f" That gives about {counted_mw:.1f} mW for each partition, not the {partition_mw:.2f} mW of the "
                      f"partition's run above, so the top was solved with another partition run's power.")
    lines += [""]

    lines += [f"Each active SRAM counts {ACTIVE_SRAM_MW:g} mW. An SRAM is taken as active when its clock toggles in the "
              f"window (internal power above zero), and an idle SRAM has its clock gated by the chip enable and counts its "
              f"leakage alone. The power setting (``power.macro_mw``) is one figure for every instance of the SRAM, so the "
              f"active SRAMs' shortfall from {ACTIVE_SRAM_MW:g} mW is shared over all {len(srams)} instances of the "
              f"partition.", ""]
    rows = [[f"``{sram['instance']}``", "active" if sram["active"] else "idle", f"{sram['report_mw']:.3f} mW",
             f"{max(0.0, ACTIVE_SRAM_MW - sram['report_mw']):.2f} mW" if sram["active"] else "",
             f"{sram['added_mw']:g} mW", f"{sram['report_mw'] + sram['added_mw']:.2f} mW"] for sram in srams]
    lines += table(["SRAM", "state", "Liberty power", f"short of {ACTIVE_SRAM_MW:g} mW", "setting adds", "counted"], rows)
    lines += [f"In this run the {len(active)} active SRAMs fall {short:.2f} mW short, and the setting adds {added:.2f} mW "
              f"over the {len(srams)} instances. Across the block that is {copies * len(active)} active SRAMs, "
              f"{copies * len(active) * ACTIVE_SRAM_MW:g} mW."]
    if abs(short - added) > 0.05:
        lines[-1] += (f" The setting no longer matches the shortfall, so it must be set to {short / len(srams):.2f} mW "
                      f"before the next sign-off.")
    lines += ["", "The idle SRAM carries a share that belongs to the active ones, which moves a little current between "
              "the SRAMs at the partition's edge.", ""]

    lines += ["Worst locations", "---------------", ""]
    lines += [f"The worst pins of each level, at peak power, no two within {SPREAD_UM:g} um. Coordinates are in um "
              f"from the level's own origin. The top reports each partition at a single node of its supply.", ""]
    for run, label in ((partition, "Partition"), (top, "Top")):
        lines += [label, "~" * len(label), ""]
        lines += table(["rail", "rank", "drop", "location", "layer", "instance"], place_rows(run))

    picture_path = pathlib.Path(args.picture)
    out_path = pathlib.Path(args.out)
    try:
        relative = picture_path.resolve().relative_to(out_path.resolve().parent)
    except ValueError:
        relative = picture_path.resolve()
    lines += ["Drop map", "--------", ""]
    lines += [f".. figure:: {relative}", "   :width: 100%", ""]
    lines += [f"   Static drop of the top at peak power, VDD above and VSS below, on one scale from 0 to "
              f"{highest * 1e3:.2f} mV. Each pixel shows the worst pin under it, each partition is filled with the drop at "
              f"its supply node, and the white squares are the rail's bumps. Grey has no pin of the top.", ""]

    lines += ["Estimates", "---------", ""]
    lines += [f"The SRAM model ({', '.join(sorted({sram['cell'] for sram in srams}))}) is characterized at the typical "
              f"corner only, and the {ACTIVE_SRAM_MW:g} mW of an active SRAM is an assumed figure, not a measured one. "
              f"The SRAMs' power is therefore an estimate. They draw {sram_mw:.2f} mW of the partition's {partition_mw:.2f} "
              f"mW ({100 * sram_mw / partition_mw:.0f}%), and the top counts every partition with that total, so the "
              f"power of both levels and every drop above rest on it in part. Because the drop scales with current, an "
              f"error of the SRAMs' power moves the partition's drop by at most the same share.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, type=pathlib.Path, help="sign-off folder of precoder_partition")
    parser.add_argument("--precoder", required=True, type=pathlib.Path, help="sign-off folder of the top")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    try:
        partition = level(args.partition, "partition")
        top = level(args.precoder, "precoder")
        for run in (partition, top):
            if abs(run["supply"] - top["supply"]) > 1e-6:
                raise InputError(f"{run['folder']}/ir/VDD.log: supply {run['supply']:g} V, the top's {top['supply']:g} V")
        srams = sram_power(partition)
        partition_def = partition["folder"] / "layout" / "final.def"
        name = design_name(partition_def)
        partition_die, _ = read_def(partition_def)
        macro = (name, (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1]))
        die, partitions = read_def(top["folder"] / "layout" / "final.def", macro)
        copies = sum(1 for cell, _, _ in top["instances"].values() if cell == name)
        if not partitions or copies != len(partitions):
            raise InputError(f"{top['folder']}: {len(partitions)} placed copies of {name} in layout/final.def, {copies} in power/instances.tsv")
        highest = max(top["rails"][rail]["worst"][0] for rail in RAILS)
        text = document(args, partition, top, srams, copies, die, macro, highest)
        picture(top, die, partitions, highest, pathlib.Path(args.picture))
    except InputError as error:
        sys.exit(f"ir_report: {error}")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
