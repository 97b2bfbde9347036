#!/usr/bin/env python3
"""Read the block's stream back for cell names defined twice with different content."""

import argparse
import hashlib
import mmap
import struct
import sys

import klayout.db as db

ENDLIB, STRNAME, ENDSTR, SNAME = 0x04, 0x06, 0x07, 0x12


def structures(path):
    # klayout folds a second definition of a name into the first while reading, so the
    # stream's own records are walked to see each definition on its own
    found = {}
    references = set()
    with open(path, "rb") as source, mmap.mmap(source.fileno(), 0, access=mmap.ACCESS_READ) as stream:
        position = 0
        start = name = None
        while position + 4 <= len(stream):
            length, kind = struct.unpack_from(">HB", stream, position)
            if length < 4:
                sys.exit(f"handoff_gds: {path}: broken record at byte {position}")
            if kind == STRNAME:
                start = position
                name = stream[position + 4:position + length].rstrip(b"\0").decode()
            elif kind == ENDSTR:
                digest = hashlib.sha1(stream[start:position + length]).hexdigest()
                found.setdefault(name, []).append(digest)
            elif kind == SNAME:
                references.add(stream[position + 4:position + length].rstrip(b"\0").decode())
            elif kind == ENDLIB:
                break
            position += length
    return found, references


class Differences(db.LayoutDiff):
    def __init__(self):
        super().__init__()
        self.cells = set()
        self.current = None
        self.on_begin_cell = self.begin_cell
        for event in ("on_box_in_a_only", "on_box_in_b_only", "on_polygon_in_a_only", "on_polygon_in_b_only",
                      "on_path_in_a_only", "on_path_in_b_only", "on_text_in_a_only", "on_text_in_b_only",
                      "on_edge_in_a_only", "on_edge_in_b_only", "on_instance_in_a_only", "on_instance_in_b_only",
                      "on_cell_name_differs", "on_bbox_differs", "on_per_layer_bbox_differs"):
            setattr(self, event, self.differs)

    def begin_cell(self, cell_a, cell_b):
        self.current = cell_a.name if cell_a is not None else None

    def differs(self, *args):
        if self.current is not None:
            self.cells.add(self.current)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="the block's stream")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", default=[], metavar="STREAM",
                        help="a lower level's own stream, whose cells the block's must match")
    parser.add_argument("--no-layout", action="append", default=[], metavar="CELL",
                        help="a macro that the kit gives as an abstract only, left for the chip to fill")
    args = parser.parse_args()
    misses = []
    notes = []

    # definitions in each stream
    streams = [args.block] + args.level
    defined = {}
    placed = {}
    for path in streams:
        found, references = structures(path)
        defined[path] = found
        placed[path] = references
        for name, digests in sorted(found.items()):
            if len(set(digests)) > 1:
                misses.append(f"{path}: {name} is defined {len(digests)} times with different content")
            elif len(digests) > 1:
                notes.append(f"{path}: {name} is defined {len(digests)} times, each the same")
        for name in sorted(references - set(found)):
            if name in args.no_layout:
                notes.append(f"{path}: {name} is placed without a layout, as listed")
            else:
                misses.append(f"{path}: {name} is placed but never defined")

    tops = sorted(set(defined[args.block]) - placed[args.block])
    if tops != [args.top]:
        misses.append(f"{args.block}: top cells {' '.join(tops) or 'none'}, expected {args.top}")

    # cells shared with each lower level
    block = db.Layout()
    block.read(args.block)
    for path in args.level:
        shared = sorted(set(defined[args.block]) & set(defined[path]))
        if not shared:
            misses.append(f"{path}: no cell in common with {args.block}")
            continue
        level = db.Layout()
        try:
            level.read(path)
        except RuntimeError as error:
            misses.append(f"{path}: unreadable, so its shared cells went unchecked ({error})")
            continue
        differences = Differences()
        # shapes and instances are reported one by one only in the verbose mode, and nothing is printed
        differences.compare(block, level, db.LayoutDiff.Verbose)
        for name in sorted(differences.cells & set(shared)):
            misses.append(f"{name} differs between {args.block} and {path}")
        notes.append(f"{path}: {len(shared)} cells in common, {len(differences.cells & set(shared))} differ")

    for note in notes:
        print(note)
    if misses:
        for miss in misses:
            print(f"handoff_gds: {miss}", file=sys.stderr)
        sys.exit(f"handoff_gds: {len(misses)} misses")
    print(f"handoff_gds: {args.block} holds {len(defined[args.block])} cells under {args.top}, each defined once")


if __name__ == "__main__":
    main()
