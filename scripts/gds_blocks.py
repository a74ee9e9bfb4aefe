#!/usr/bin/env python3
"""Top cell of a GDS and the blocks merged into it."""

import argparse
import sys

import klayout.db as kdb


def fail(message):
    print(f"gds_blocks: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="name of the one top cell")
parser.add_argument("--block", action="append", default=[], metavar="NAME=COUNT",
                    help="a block placed COUNT times in the top cell, with its layout merged")
args = parser.parse_args()

layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.gds} has top cells {tops}, not {args.top}")
top = layout.cell(args.top)
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
print(f"gds_blocks: {args.gds} top {args.top}, {shapes} shapes of its own, bbox {top.dbbox()} um")

# A block merged as an abstract or left out keeps its name but no geometry
for entry in args.block:
    name, _, count = entry.partition("=")
    cell = layout.cell(name)
    if cell is None:
        fail(f"{args.gds} has no cell {name}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
    if placed != int(count):
        fail(f"{args.top} places {name} {placed} times, not {count}")
    block_shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if block_shapes == 0 or cell.bbox().empty():
        fail(f"{name} in {args.gds} has no layout of its own")
    print(f"gds_blocks: {name} placed {placed} times, {block_shapes} shapes, bbox {cell.dbbox()} um")
