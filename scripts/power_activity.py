#!/usr/bin/env python3
"""Activity of the nets of one scope of a VCD, for scripts/power_activity.tcl.

Writes one line per bit of each net declared directly in SCOPE: name, transitions per second and
the share of time at 1, over the dump from its first to its last time stamp.
Usage: power_activity.py VCD SCOPE OUT (SCOPE as lde_scan_tb/dut/u_shard0)
"""

import sys


def main():
    vcd_name, scope_name, out_name = sys.argv[1:4]
    scope = scope_name.split("/")
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}

    # Header: the vectors of each identifier declared in the scope
    path = []
    signals = {}
    timescale = None
    with open(vcd_name) as vcd:
        tokens = []
        for line in vcd:
            tokens += line.split()
            if "$end" not in tokens:
                continue
            keyword = tokens[0]
            if keyword == "$scope":
                path.append(tokens[2])
            elif keyword == "$upscope":
                path.pop()
            elif keyword == "$timescale":
                text = "".join(tokens[1:-1])
                number = text.rstrip("afmnpsu")
                timescale = float(number or 1) * units[text[len(number):]]
            elif keyword == "$var" and path == scope and tokens[1] != "real":
                width, code, name = int(tokens[2]), tokens[3], tokens[4]
                if width == 1:
                    bits = [name]
                else:
                    msb, lsb = (int(x) for x in tokens[5].strip("[]").split(":"))
                    step = -1 if msb >= lsb else 1
                    bits = ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
                signals.setdefault(code, []).append(bits)
            elif keyword == "$enddefinitions":
                break
            tokens = []
        if timescale is None:
            sys.exit("power_activity: no $timescale in %s" % vcd_name)
        if not signals:
            sys.exit("power_activity: no nets under %s in %s" % (scope_name, vcd_name))

        # Changes: per identifier, the value of each bit, its transitions and its time at 1
        width = {code: len(vectors[0]) for code, vectors in signals.items()}
        value = {code: ["x"] * width[code] for code in signals}
        toggles = {code: [0] * width[code] for code in signals}
        high = {code: [0] * width[code] for code in signals}
        since = {code: 0 for code in signals}
        first = None
        now = 0
        for line in vcd:
            if not line or line[0] in "$\n":
                continue
            kind = line[0]
            if kind == "#":
                now = int(line[1:])
                if first is None:
                    first = now
                continue
            if kind in "01xzXZ":
                code, bits = line[1:].strip(), kind.lower()
            elif kind == "b":
                text, code = line[1:].split()
                bits = text.lower()
            else:
                continue
            if code not in value:
                continue
            old = value[code]
            size = width[code]
            if len(bits) < size:
                bits = (bits[0] if bits[0] in "xz" else "0") * (size - len(bits)) + bits
            span = now - since[code]
            counts = toggles[code]
            ones = high[code]
            for i in range(size):
                if old[i] == "1":
                    ones[i] += span
                if bits[i] != old[i] and old[i] in "01" and bits[i] in "01":
                    counts[i] += 1
            value[code] = list(bits)
            since[code] = now
    last = now
    if first is None or last <= first:
        sys.exit("power_activity: %s holds no time window" % vcd_name)
    window = (last - first) * timescale

    with open(out_name, "w") as out:
        out.write("# window %.1f ns from time %d\n" % (window * 1e9, first))
        for code, vectors in signals.items():
            for i in range(width[code]):
                ones = high[code][i] + (last - since[code] if value[code][i] == "1" else 0)
                density = toggles[code][i] / window
                duty = ones / (last - first)
                for bits in vectors:
                    out.write("%s %.6g %.4f\n" % (bits[i], density, duty))


main()
