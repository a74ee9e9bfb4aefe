#!/usr/bin/env python3
"""Congestion map of a global route, drawn from its route guides into a PNG.

Each net whose guides cover a gcell on a routing layer takes one track there. A square is a tile
of gcells, coloured by the highest ratio of guides to tracks over the layers from M2 up, from
white (empty) through yellow (half) to red (full, after the router's 25% capacity adjustment).
Guides also cover the gcells next to pins, and supply straps and macro blockages are not
subtracted, so the map shows where signals crowd rather than the router's exact overflow.

Usage: congestion_image.py GUIDES PNG [--dbu 1000] [--top M6] [--tile 8] [--zoom 12]
"""
import argparse
import struct
import zlib

# Track pitches of the ASAP7 routing layers, in um
PITCHES = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
ADJUSTMENT = 0.25


def read_guides(path):
    guides = []
    net = 0
    for line in open(path):
        fields = line.split()
        if len(fields) == 5:
            guides.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4], net))
        elif fields == [")"]:
            net += 1
    return guides


def colour(ratio):
    ratio = min(max(ratio, 0.0), 1.0)
    if ratio < 0.5:
        step = ratio / 0.5
        return (255, 255, int(255 * (1.0 - step)))
    step = (ratio - 0.5) / 0.5
    return (255, int(255 * (1.0 - step)), 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
                    for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("png")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--top", default="M6")
    parser.add_argument("--tile", type=int, default=8, help="gcells per tile side")
    parser.add_argument("--zoom", type=int, default=12, help="pixels per tile side")
    arguments = parser.parse_args()

    layers = [name for name in PITCHES if int(name[1:]) <= int(arguments.top[1:])]
    guides = [guide for guide in read_guides(arguments.guides) if guide[4] in layers]
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _, _ in guides)
    columns = max(guide[2] for guide in guides) // gcell + 1
    rows = max(guide[3] for guide in guides) // gcell + 1
    covered = set()
    for x1, y1, x2, y2, layer, net in guides:
        for row in range(y1 // gcell, y2 // gcell):
            for column in range(x1 // gcell, x2 // gcell):
                covered.add((layer, row, column, net))
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in layers}
    for layer, row, column, _ in covered:
        demand[layer][row][column] += 1

    tile = arguments.tile
    width = columns // tile
    height = rows // tile
    tracks = {layer: tile * tile * gcell / (PITCHES[layer] * arguments.dbu) * (1.0 - ADJUSTMENT)
              for layer in layers}
    ratios = [[0.0] * width for _ in range(height)]
    for layer in layers:
        use = [[0.0] * width for _ in range(height)]
        for row in range(height * tile):
            for column in range(width * tile):
                use[row // tile][column // tile] += demand[layer][row][column] / tracks[layer]
        for row in range(height):
            for column in range(width):
                ratios[row][column] = max(ratios[row][column], use[row][column])
    flat = sorted(value for line in ratios for value in line)
    worst = flat[-1]
    zoom = arguments.zoom
    pixels = []
    for row in reversed(range(height)):
        line = [colour(ratios[row][column]) for column in range(width) for _ in range(zoom)]
        pixels.extend([line] * zoom)
    columns, rows = width * zoom, height * zoom
    write_png(arguments.png, pixels, columns, rows)
    print(f"congestion: {width} x {height} tiles of {tile * gcell / arguments.dbu:.2f} um, "
          f"highest use {100.0 * worst:.0f}%, 99th percentile {100.0 * flat[int(0.99 * len(flat))]:.0f}%")


if __name__ == "__main__":
    main()
