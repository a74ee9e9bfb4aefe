#!/usr/bin/env python3
"""DEF steps of the ECO's routing: the other nets held as fixed wiring, and the new wiring read back."""
import argparse
import re
import sys


def read_nets(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets, entry = [], []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            nets.append("\n".join(entry))
            entry = []
    return start, end, nets


def shapes(name, text):
    """Wiring elements of one net: path, via or rect, with the coordinates that DEF gives."""
    result = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        part = part.strip().rstrip(";").strip()
        layer, rest = part.split(None, 1)
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        points, previous_x, previous_y = [], None, None
        for x, y, ext in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", rest.split("RECT")[0]):
            x = previous_x if x == "*" else int(x)
            y = previous_y if y == "*" else int(y)
            points.append((x, y, None if ext == "" else int(ext)))
            previous_x, previous_y = x, y
        if rect:
            result.append(("rect", layer, points[0][0], points[0][1], *map(int, rect.groups())))
        elif len(points) == 1:
            result.append(("via", layer, points[0][0], points[0][1], rest.split(")")[-1].split()[0]))
        elif len(points) == 2:
            result.append(("path", layer, *points[0], *points[1]))
        else:
            sys.exit(f"eco_def: unread wiring of {name}: {part}")
    return result


def hold(args):
    width = dict(item.split("=") for item in args.width)
    width = {layer: int(value) for layer, value in width.items()}
    route = set(line.strip() for line in open(args.nets) if line.strip())
    lines = open(args.deffile).read().split("\n")
    start, end, nets = read_nets(lines)
    special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    ordinary, special, found = [], [], set()
    for text in nets:
        name = text.split()[1]
        if re.search(r"\+ (FIXED|COVER|SHIELD)", text):
            sys.exit(f"eco_def: {name} has wiring other than ROUTED")
        found.add(name)
        head = text.split("+ ROUTED")[0].rstrip()
        supply = "USE POWER" in text or "USE GROUND" in text
        if "+ ROUTED" not in text or name in route or supply:
            ordinary.append(head if head.endswith(";") else head + " ;")
            continue
        # Path ends extend by half the width unless DEF gives the extension
        vias, rects = [], []
        for shape in shapes(name, text):
            kind, layer = shape[0], shape[1]
            if kind == "via":
                vias.append(f"{layer} 0 ( {shape[2]} {shape[3]} ) {shape[4]}")
            elif kind == "rect":
                x, y, left, bottom, right, top = shape[2:]
                rects.append((layer, x + left, y + bottom, x + right, y + top))
            else:
                x1, y1, ext1, x2, y2, ext2 = shape[2:]
                if layer not in width:
                    sys.exit(f"eco_def: no width given for {layer}")
                half = width[layer] // 2
                ext1 = half if ext1 is None else ext1
                ext2 = half if ext2 is None else ext2
                if y1 == y2:
                    (low, low_ext), (high, high_ext) = sorted([(x1, ext1), (x2, ext2)])
                    rects.append((layer, low - low_ext, y1 - half, high + high_ext, y1 + half))
                else:
                    (low, low_ext), (high, high_ext) = sorted([(y1, ext1), (y2, ext2)])
                    rects.append((layer, x1 - half, low - low_ext, x1 + half, high + high_ext))
        # odb reads a via of a special net only inside a routing statement
        body = []
        if vias:
            body.append("      + ROUTED " + vias[0])
            body.extend("      NEW " + via for via in vias[1:])
        body.extend("      + RECT %s ( %d %d ) ( %d %d )" % rect for rect in rects)
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        special.append(head + "\n" + "\n".join(body) + " ;")
    missing = route - found
    if missing:
        sys.exit(f"eco_def: not in {args.deffile}: {' '.join(sorted(missing))}")
    count = int(lines[special_start].split()[1]) + len(special)
    keepouts = [line.split() for line in open(args.keepouts) if line.strip()] if args.keepouts else []
    if keepouts and any(line.startswith("BLOCKAGES ") for line in lines):
        sys.exit(f"eco_def: {args.deffile} has blockages of its own")
    blockages = []
    if keepouts:
        blockages = [f"BLOCKAGES {len(keepouts)} ;"]
        blockages += [f"    - LAYER {layer}\n      RECT ( {x0} {y0} ) ( {x1} {y1} ) ;"
                      for layer, x0, y0, x1, y1 in keepouts]
        blockages.append("END BLOCKAGES")
    out = lines[:special_start] + blockages + [f"SPECIALNETS {count} ;"] + lines[special_start + 1:special_end]
    out += special + lines[special_end:start] + [f"NETS {len(ordinary)} ;"] + ordinary + lines[end:]
    open(args.out, "w").write("\n".join(out))
    print(f"eco_def: {len(special)} nets held, {len(ordinary)} ordinary nets, {len(keepouts)} boxes kept out")


def wires(args):
    names = set(line.strip() for line in open(args.nets) if line.strip())
    lines = open(args.deffile).read().split("\n")
    _, _, nets = read_nets(lines)
    out, found = [], set()
    for text in nets:
        name = text.split()[1]
        if name not in names:
            continue
        if "+ ROUTED" not in text:
            sys.exit(f"eco_def: {name} has no wiring in {args.deffile}")
        found.add(name)
        out.append(f"net {name}")
        for shape in shapes(name, text):
            if shape[0] == "path":
                shape = tuple(-1 if value is None else value for value in shape)
            out.append(" ".join(str(value) for value in shape))
    missing = names - found
    if missing:
        sys.exit(f"eco_def: not in {args.deffile}: {' '.join(sorted(missing))}")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"eco_def: wiring of {len(found)} nets, {len(out) - len(found)} shapes")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("step", choices=["hold", "wires"],
                    help="hold: DEF for the routing session; wires: one shape a line for dbWireEncoder")
parser.add_argument("deffile", help="DEF of the edited design (hold) or of the routing session (wires)")
parser.add_argument("nets", help="file with the names of the nets to route, one a line")
parser.add_argument("out")
parser.add_argument("--width", nargs="*", default=[], help="default wire width of each layer, M2=18")
parser.add_argument("--keepouts", help="boxes that the routing session keeps out of (hold), one a line: "
                    "layer x0 y0 x1 y1 in database units")
args = parser.parse_args()
hold(args) if args.step == "hold" else wires(args)
