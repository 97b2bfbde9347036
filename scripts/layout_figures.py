#!/usr/bin/env python3
"""Utilization, channel and Vt figures of a level's layout, held to their targets."""

import argparse
import os
import subprocess
import sys

from check_floorplan import read_lef_sizes, read_settings, tcl_list

SLVT_LIMIT = 0.28
UTILIZATION_TOLERANCE = 0.02
VTS = ("L", "R", "SL")
SWAPPED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
# sections passed over unread
SKIPPED = {"VIAS", "PINS", "PINPROPERTIES", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
           "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PROPERTYDEFINITIONS"}


class LayoutError(Exception):
    pass


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "SITE" and words[-1] != ";":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sites[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"]:
                    name = None
    return sites


def statements(stream, path):
    # a statement runs over any number of lines to its closing semicolon, and only END lines have none
    words = []
    for number, line in enumerate(stream, 1):
        if line.lstrip().startswith("#"):
            continue
        words.extend(line.split())
        if words and words[-1] == ";":
            yield number, words
            words = []
        elif len(words) == 2 and words[0] == "END":
            yield number, words
            words = []
    if words:
        raise LayoutError(f"{path}: statement not closed at the end of the file: {' '.join(words[:8])}")


def read_def(path):
    layout = {"path": path, "units": None, "die": None, "rows": [], "components": None}
    with open(path) as stream:
        lines = statements(stream, path)
        for number, words in lines:
            key = words[0]
            where = f"{path}:{number}"
            try:
                if key == "UNITS":
                    layout["units"] = int(words[3])
                elif key == "DIEAREA":
                    points = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    layout["rows"].append(read_row(words))
                elif key == "COMPONENTS":
                    layout["components"] = read_components(lines, int(words[1]), where)
                elif key in SKIPPED:
                    skip_section(lines, key, where)
            except (IndexError, ValueError) as error:
                raise LayoutError(f"{where}: cannot read {key}: {' '.join(words[:12])} ({error})")
            if key == "END" and words[1:] == ["DESIGN"]:
                break
        else:
            raise LayoutError(f"{path}: no END DESIGN, so the file is cut short")
    for field in ("units", "die", "components"):
        if layout[field] is None:
            raise LayoutError(f"{path}: no {field.upper() if field != 'die' else 'DIEAREA'} section")
    return layout


def read_row(words):
    # ROW name site x y orient DO columns BY rows STEP dx dy ;
    if words[6] != "DO" or words[8] != "BY":
        raise ValueError("expected DO and BY")
    step = (int(words[11]), int(words[12])) if words[10] == "STEP" else (0, 0)
    return {"site": words[2], "x": int(words[3]), "y": int(words[4]),
            "columns": int(words[7]), "rows": int(words[9]), "step": step}


def read_components(lines, count, where):
    components = {}
    for number, words in lines:
        if words[0] == "END":
            if words[1:] != ["COMPONENTS"]:
                raise LayoutError(f"{where}: COMPONENTS closed by {' '.join(words)}")
            break
        if words[0] != "-" or len(words) < 4:
            raise LayoutError(f"{where}: line {number} of COMPONENTS is not a component: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        place = None
        for at, word in enumerate(words):
            if word in PLACEMENTS and words[at - 1] == "+":
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise LayoutError(f"{where}: component {name} has a malformed placement")
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        components[name] = (master, place)
    else:
        raise LayoutError(f"{where}: COMPONENTS has no END")
    if len(components) != count:
        raise LayoutError(f"{where}: COMPONENTS declares {count} components and holds {len(components)}")
    return components


def skip_section(lines, key, where):
    for _, words in lines:
        if words[0] == "END" and words[1:2] == [key]:
            return
    raise LayoutError(f"{where}: {key} has no END")


def vt_of(master):
    for vt in VTS:
        if master.endswith(f"_ASAP7_75t_{vt}"):
            return vt
    return None


def census(layout, lef, tap_master):
    sizes, classes = lef
    figures = {"instances": 0, "cells": 0, "taps": 0, "fill": 0, "cell_area": 0.0, "block_area": 0.0,
               "blocks": {}, "vts": dict.fromkeys(VTS, 0), "other_vt": 0}
    for name, (master, place) in layout["components"].items():
        figures["instances"] += 1
        if master not in sizes:
            raise LayoutError(f"{layout['path']}: {name} is of {master}, which no LEF holds")
        width, height = sizes[master]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            figures["block_area"] += width * height
            figures["blocks"].setdefault(master, []).append((name, place))
            continue
        spacer = kind.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP"))
        tap = "WELLTAP" in kind or master == tap_master
        if not spacer:
            figures["cell_area"] += width * height
        if spacer or tap:
            figures["fill" if spacer else "taps"] += 1
            continue
        figures["cells"] += 1
        vt = vt_of(master)
        if vt:
            figures["vts"][vt] += 1
        else:
            figures["other_vt"] += 1
    return figures


def rows_box(layout, sites):
    box = None
    for row in layout["rows"]:
        width, height = row_size(row, sites, layout)
        llx, lly = row["x"], row["y"]
        urx, ury = llx + width, lly + height
        box = (llx, lly, urx, ury) if box is None else (min(box[0], llx), min(box[1], lly), max(box[2], urx), max(box[3], ury))
    if box is None:
        raise LayoutError(f"{layout['path']}: no ROW statements, so the core is unknown")
    return box


def row_size(row, sites, layout):
    if row["site"] not in sites:
        raise LayoutError(f"{layout['path']}: row site {row['site']} is in no LEF")
    units = layout["units"]
    site_width, site_height = (round(value * units) for value in sites[row["site"]])
    step_x, step_y = row["step"]
    width = (row["columns"] - 1) * step_x + site_width if row["columns"] > 1 else site_width
    height = (row["rows"] - 1) * step_y + site_height if row["rows"] > 1 else site_height
    return width, height


def share(count, total):
    return count / total if total else 0.0


def vt_columns(figures):
    return [f"{100 * share(figures['vts'][vt], figures['cells']):.1f}%" for vt in VTS]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width) for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def check_slvt(label, figures, misses):
    slvt = share(figures["vts"]["SL"], figures["cells"])
    if slvt > SLVT_LIMIT:
        misses.append(f"{label}: SLVT share {100 * slvt:.1f}% is over {100 * SLVT_LIMIT:.0f}% "
                      f"({figures['vts']['SL']} of {figures['cells']} cells)")
    if figures["other_vt"]:
        misses.append(f"{label}: {figures['other_vt']} cells have no Vt suffix")


def partition_figures(settings, defs, out, misses):
    lefs = tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
    lef = read_lef_sizes(lefs)
    sites = read_sites(tcl_list(settings["cell_lefs"]))
    target = float(settings["utilization"])
    rows = []
    floorplan_seen = False
    for path in defs:
        layout = read_def(path)
        units = layout["units"]
        figures = census(layout, lef, settings["tap_master"])
        core = rows_box(layout, sites)
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        utilization = (figures["cell_area"] + figures["block_area"]) / core_area
        stage = os.path.basename(path).removesuffix(".def")
        rows.append([stage, figures["instances"], figures["cells"], figures["taps"], figures["fill"],
                     sum(len(v) for v in figures["blocks"].values()),
                     f"{(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f}",
                     f"{100 * utilization:.1f}%", *vt_columns(figures)])
        if "1_floorplan" in stage:
            floorplan_seen = True
            if abs(utilization - target) > UTILIZATION_TOLERANCE:
                misses.append(f"{stage}: utilization {100 * utilization:.1f}% is not within "
                              f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")
        check_slvt(stage, figures, misses)
    if not floorplan_seen:
        misses.append("no 1_floorplan DEF was given, so the utilization target was not judged")

    out.append(f"level partition ({settings['design']}), utilization target {100 * target:.0f}% at the floorplan, "
               f"SLVT at most {100 * SLVT_LIMIT:.0f}% of cells")
    out.append("utilization is cells, taps and SRAMs over the rows' bounding box; fill counts decaps too")
    out.append("cells and the Vt shares count fill, decaps and taps out")
    out.append("")
    out.extend(table(["stage", "instances", "cells", "taps", "fill", "SRAMs", "core um", "util", "LVT", "RVT", "SLVT"], rows))


def precoder_figures(settings, partition_settings, top_def, partition_def, out, misses):
    lef = read_lef_sizes(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
    sites = read_sites(tcl_list(settings["cell_lefs"]))
    layout = read_def(top_def)
    units = layout["units"]
    figures = census(layout, lef, settings["tap_master"])
    die = layout["die"]
    channel_max = float(settings["channel_max"])
    master = settings["partition_master"]

    # partition boxes
    if master not in lef[0]:
        raise LayoutError(f"{master} is in none of {settings['macro_lefs']}")
    width, height = (round(value * units) for value in lef[0][master])
    boxes = {}
    for name, place in sorted(figures["blocks"].get(master, [])):
        if place is None:
            misses.append(f"{name} is not placed")
            continue
        x, y, orient = place
        w, h = (height, width) if orient in SWAPPED else (width, height)
        boxes[name] = (x, y, x + w, y + h, orient)
    out.append(f"level precoder ({settings['design']}), {top_def}, "
               f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")
    out.append("")
    out.extend(table(["partition", "orient", "llx", "lly", "urx", "ury"],
                     [[name, box[4], *(f"{value / units:.3f}" for value in box[:4])] for name, box in boxes.items()]))

    # rows of partitions, by their south edge
    by_y = {}
    for name, box in boxes.items():
        by_y.setdefault(box[1], []).append(name)
    levels = sorted(by_y)
    if len(boxes) != 8 or len(levels) != 2 or any(len(by_y[y]) != 4 for y in levels):
        misses.append(f"partitions are not two rows of four: {[sorted(by_y[y]) for y in levels]}")

    # channels
    channel_rows = []
    for label, y in zip(("south", "north"), levels):
        names = sorted(by_y[y], key=lambda name: boxes[name][0])
        for west, east in zip(names, names[1:]):
            gap = (boxes[east][0] - boxes[west][2]) / units
            channel_rows.append([label, f"{west} to {east}", f"{gap:.3f}"])
            if gap > channel_max + 1e-6:
                misses.append(f"channel {west} to {east} is {gap:.3f} um, over {channel_max:.2f} um")
            if gap < 0:
                misses.append(f"{west} and {east} overlap by {-gap:.3f} um")
    out.append("")
    out.append(f"channels, at most {channel_max:.2f} um")
    out.extend(table(["row", "between", "um"], channel_rows))

    # spine
    out.append("")
    if len(levels) >= 2:
        south_top = max(boxes[name][3] for name in by_y[levels[0]])
        north_bottom = min(boxes[name][1] for name in by_y[levels[-1]])
        out.append(f"spine height {(north_bottom - south_top) / units:.3f} um between the rows of partitions "
                   f"(south top {south_top / units:.3f}, north bottom {north_bottom / units:.3f})")
    row_area = 0.0
    for row in layout["rows"]:
        w, h = row_size(row, sites, layout)
        row_area += w * h / units ** 2
    core = rows_box(layout, sites)
    heights = len({row["y"] for row in layout["rows"]})
    out.append(f"spine {heights} rows, from y {core[1] / units:.3f} to {core[3] / units:.3f} um, "
               f"{row_area:.1f} um2; cells and taps {figures['cell_area']:.1f} um2, "
               f"utilization {100 * share(figures['cell_area'], row_area):.1f}% (for information)")

    # Vt shares, the top's own and with eight partitions
    partition_lef = read_lef_sizes(tcl_list(partition_settings["cell_lefs"]) + tcl_list(partition_settings["macro_lefs"]))
    part_figures = census(read_def(partition_def), partition_lef, partition_settings["tap_master"])
    copies = len(boxes)
    total = {"cells": figures["cells"] + copies * part_figures["cells"],
             "vts": {vt: figures["vts"][vt] + copies * part_figures["vts"][vt] for vt in VTS},
             "other_vt": figures["other_vt"] + copies * part_figures["other_vt"]}
    out.append("")
    out.append(f"Vt shares of cells (fill, decaps and taps counted out), SLVT at most {100 * SLVT_LIMIT:.0f}%, "
               f"partition from {partition_def}")
    out.extend(table(["level", "cells", "LVT", "RVT", "SLVT"], [
        ["top", figures["cells"], *vt_columns(figures)],
        ["partition", part_figures["cells"], *vt_columns(part_figures)],
        [f"all levels (top + {copies} partitions)", total["cells"], *vt_columns(total)],
    ]))
    check_slvt("top", figures, misses)
    check_slvt("partition", part_figures, misses)
    check_slvt("all levels", total, misses)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "precoder"], required=True)
    parser.add_argument("--partition-def", help="the partition's DEF, for the all-levels Vt share")
    parser.add_argument("--out", help="a copy of the report")
    parser.add_argument("defs", nargs="+", help="the partition's stage DEFs in order, or the top's DEF")
    args = parser.parse_args()

    out, misses = [], []
    try:
        for path in args.defs + [args.partition_def or ""]:
            if path and not os.access(path, os.R_OK):
                raise LayoutError(f"{path}: missing or unreadable")
        settings = read_settings(args.level)
        if args.level == "partition":
            partition_figures(settings, list(dict.fromkeys(args.defs)), out, misses)
        else:
            if len(args.defs) != 1 or not args.partition_def:
                parser.error("the top takes one DEF and --partition-def")
            precoder_figures(settings, read_settings("partition"), args.defs[0], args.partition_def, out, misses)
    except (LayoutError, OSError) as error:
        return finish(out + [f"layout_figures: {args.level}: cannot be judged: {error}"], args.out, 1)
    except KeyError as error:
        return finish(out + [f"layout_figures: {args.level}: setting {error} is missing"], args.out, 1)
    except subprocess.CalledProcessError as error:
        return finish(out + [f"layout_figures: {args.level}: settings unreadable: {error.stderr.strip()}"], args.out, 1)

    out.append("")
    for miss in misses:
        out.append(f"MISS: {miss}")
    verdict = f"{len(misses)} miss{'es' if len(misses) > 1 else ''}" if misses else "targets met"
    out.append(f"layout_figures: {args.level}: {verdict}")
    return finish(out, args.out, 1 if misses else 0)


def finish(out, path, status):
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if path:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as stream:
            stream.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
