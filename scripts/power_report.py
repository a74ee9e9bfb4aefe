#!/usr/bin/env python3
"""IR-drop and idle-power reports of the decode and shift workloads, from the figures that
scripts/workload_ir.tcl, scripts/idle_power.tcl and scripts/report_targets.tcl wrote.

Writes WORKLOAD.rpt under --reports, and an excerpt and the engine's drop map of each workload
into --runs. Exits 1 when a target is missed, 2 when a figure is missing or unreadable.
"""
import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_image import write_png  # noqa: E402

WORKLOADS = {
    "decode": "peak decode stream with page and weight fill running (the testbench's test=workload, "
              "its peak window)",
    "shift": "scan shift with the activity of the flat netlist's shift simulation",
}
LEVELS = ("lde_shard", "lde_engine")
RAILS = ("VDD", "VSS")
IR_KEYS = ("workload", "level", "database", "parasitics", "activity", "nets_pct", "nets_missing", "power_mw",
           "cells_mw", "sequential_mw", "combinational_mw", "srams", "sram_mw", "shards", "shard_mw", "scale",
           "supply_v", "limit_pct", "feed_VDD", "feed_VSS", "drop_VDD", "drop_VSS")
ENGINE_KEYS = IR_KEYS + ("shard_drop_VDD", "shard_drop_VSS")
IDLE_KEYS = ("database", "busy_cells_mw", "busy_sram_mw", "busy_nets_pct", "idle_cells_mw", "idle_sram_mw",
             "idle_nets_pct")
NUMBERS = ("nets_pct", "nets_missing", "power_mw", "cells_mw", "sequential_mw", "combinational_mw", "srams",
           "sram_mw", "shards", "shard_mw", "scale", "supply_v", "limit_pct") + IDLE_KEYS[1:]
# The specification's targets, which a run may tighten and never loosen
SPEC_SCALE = 1.25
SPEC_TOTAL_PCT = 3.0
SPEC_IDLE_MAX = 0.15
SPEC_GATED_MIN = 0.95
ESTIMATES = {
    "E1": "SRAM power is the specification's estimate (4 mW active, 0.5 mW idle per macro), and the "
          "SRAM's Liberty model is typical only",
    "E2": "the engine carries each shard as its abstract: pin loads from the shard's Liberty view and "
          "the power of the shard's own run (u_shard0's activity) in every copy",
}


class Unreadable(Exception):
    pass


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def read_figures(path, keys):
    if not os.path.isfile(path):
        raise Unreadable(f"no figures at {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            key, _, value = line.partition(" ")
            if key not in keys or not value:
                raise Unreadable(f"{path} line {number} unreadable: {line!r}")
            figures[key] = value
    absent = [key for key in keys if key not in figures]
    if absent:
        raise Unreadable(f"{path} lacks {', '.join(absent)}")
    for key in NUMBERS:
        if key in figures:
            try:
                figures[key] = float(figures[key])
            except ValueError:
                raise Unreadable(f"{path}: {key} is not a number: {figures[key]!r}")
    for key in [prefix + rail for prefix in ("drop_", "shard_drop_") for rail in RAILS]:
        if key in figures:
            match = re.fullmatch(r"(\S+) mV (\S+) % at (.+)", figures[key])
            if not match:
                raise Unreadable(f"{path}: {key} unreadable: {figures[key]!r}")
            figures[key] = (float(match.group(1)), float(match.group(2)), match.group(3))
    return figures


def read_targets(path, database):
    """Gated flops of one level's report-targets file, which must name the same database."""
    if not os.path.isfile(path):
        raise Unreadable(f"no report-targets file at {path}")
    lines = [line.split() for line in open(path) if line.strip()]
    sources = [line[2] for line in lines if line[:2] == ["SOURCE", "database"]]
    if not sources or not same_file(sources[0], database):
        raise Unreadable(f"{path} is of {sources[0] if sources else 'no database'}, not of {database}")
    if not any(line[0] == "RESULT" for line in lines):
        raise Unreadable(f"{path} has no RESULT line")
    found = {}
    for line in lines:
        if line[:2] == ["REPORT", "flops"] and len(line) >= 7:
            found["flops", line[2]] = (int(line[4]), int(line[6]))
        elif line[:2] == ["REPORT", "gated_share"]:
            found["share", line[2]] = float(line[3])
        elif line[:2] == ["TARGET", "gated_share"]:
            found["target", line[2]] = (float(line[3]), float(line[5]), line[6])
        elif line[:2] == ["REPORT", "ungated_flops"]:
            found.setdefault(("ungated", line[2]), []).append((line[3], int(line[4])))
    return found


def verdict(passed):
    return "PASS" if passed else "FAIL"


def drop_map(paths, png, supply, bin_um=3.0, zoom=2):
    """Worst drop in each bin of the engine, VDD above VSS, white to red at the worst of both."""
    panels = []
    for path in paths:
        points = []
        with open(path) as handle:
            header = handle.readline()
            if not header.startswith("Instance"):
                raise Unreadable(f"{path} has no header")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split(",")
                try:
                    points.append((float(fields[3]), float(fields[4]), float(fields[5])))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} line {number} unreadable: {line.strip()!r}")
        if not points:
            raise Unreadable(f"{path} holds no node")
        panels.append(points)
    width_um = max(x for points in panels for x, _, _ in points)
    height_um = max(y for points in panels for _, y, _ in points)
    columns = int(width_um // bin_um) + 1
    rows = int(height_um // bin_um) + 1
    grids = []
    for index, points in enumerate(panels):
        grid = [[None] * columns for _ in range(rows)]
        for x, y, voltage in points:
            drop = (supply - voltage) if index == 0 else voltage
            row, column = int(y // bin_um), int(x // bin_um)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        grids.append(grid)
    worst = max(value for grid in grids for line in grid for value in line if value is not None)
    worst = max(worst, 1e-9)

    def colour(value):
        if value is None:
            return (200, 200, 200)
        ratio = min(max(value / worst, 0.0), 1.0)
        if ratio < 0.5:
            return (255, 255, int(255 * (1.0 - ratio / 0.5)))
        return (255, int(255 * (1.0 - (ratio - 0.5) / 0.5)), 0)

    pixels = []
    for index, grid in enumerate(grids):
        if index:
            pixels.extend([[(90, 90, 90)] * (columns * zoom)] * (2 * zoom))
        for row in reversed(range(rows)):
            line = [colour(grid[row][column]) for column in range(columns) for _ in range(zoom)]
            pixels.extend([line] * zoom)
    write_png(png, pixels, columns * zoom, len(pixels))
    return worst, bin_um


def report(workload, arguments, idle, targets, notes):
    directory = os.path.join(arguments.reports, workload)
    ir = {level: read_figures(os.path.join(directory, level + ".figures"),
                              ENGINE_KEYS if level == "lde_engine" else IR_KEYS) for level in LEVELS}
    databases = {"lde_shard": arguments.shard_db, "lde_engine": arguments.engine_db}
    runs = {"lde_shard": arguments.shard_run, "lde_engine": arguments.engine_run}
    for level in LEVELS:
        if not same_file(ir[level]["database"], databases[level]):
            raise Unreadable(f"{directory}/{level}.figures is of {ir[level]['database']}, not {databases[level]}")
        if ir[level]["workload"] != workload or ir[level]["level"] != level:
            raise Unreadable(f"{directory}/{level}.figures is of {ir[level]['workload']} {ir[level]['level']}")
    shard, engine = ir["lde_shard"], ir["lde_engine"]
    if shard["scale"] != engine["scale"] or shard["scale"] < SPEC_SCALE:
        raise Unreadable(f"power scaled by {shard['scale']:g} and {engine['scale']:g}, not at least {SPEC_SCALE:g}")
    if (shard["limit_pct"] + engine["limit_pct"]) * SPEC_SCALE > SPEC_TOTAL_PCT + 1e-9:
        raise Unreadable(f"shares of {shard['limit_pct']:g}% and {engine['limit_pct']:g}% are looser than "
                      f"{SPEC_TOTAL_PCT:g}% at {SPEC_SCALE:g} times the power")
    if abs(engine["shard_mw"] - shard["power_mw"]) > 1e-3 * max(shard["power_mw"], 1.0):
        raise Unreadable(f"the engine's {workload} run carries shards of {engine['shard_mw']} mW, "
                      f"the shard's own run gives {shard['power_mw']} mW")
    scale = shard["scale"]
    shards = int(engine["shards"])
    failed = []

    # IR drop
    ir_lines = []
    sums = {rail: 0.0 for rail in RAILS}
    total_share = 0.0
    for level, label, marks in (("lde_shard", "lde_shard, own grid", "E1"),
                                ("lde_engine", "lde_engine, top grid", "E1 E2")):
        figures = ir[level]
        share = figures["limit_pct"] * figures["scale"]
        total_share += share
        for rail in RAILS:
            drop_mv, drop_pct, place = figures["drop_" + rail]
            sums[rail] += drop_pct
            passed = drop_pct <= share
            if not passed:
                failed.append(f"{workload} {level} {rail} {drop_pct:.3f}% above {share:.3f}%")
            ir_lines.append((label, rail, drop_mv, drop_pct, share, verdict(passed), marks, place))
    sum_lines = []
    for rail in RAILS:
        passed = sums[rail] <= total_share + 1e-9
        if not passed:
            failed.append(f"{workload} {rail} {sums[rail]:.3f}% of both levels above {total_share:.3f}%")
        sum_lines.append((rail, sums[rail], total_share, verdict(passed)))
    stack_lines = []
    for rail in RAILS:
        drop_mv, drop_pct, place = engine["shard_drop_" + rail]
        stack_lines.append((rail, drop_mv, drop_pct, drop_pct + shard["drop_" + rail][1], place))

    # Idle against this workload's full load
    if workload == "decode":
        full_shard, full_top = idle["lde_shard"]["busy_cells_mw"], idle["lde_engine"]["busy_cells_mw"]
        full_source = "the peak window of the same testbench run (busy dump)"
    else:
        full_shard, full_top = shard["cells_mw"], engine["cells_mw"]
        full_source = "the shift workload's cell power above"
    idle_shard, idle_top = idle["lde_shard"]["idle_cells_mw"], idle["lde_engine"]["idle_cells_mw"]
    idle_total = shards * idle_shard + idle_top
    full_total = shards * full_shard + full_top
    ratio = idle_total / full_total
    judged = workload == "decode"
    if judged and ratio > arguments.idle_max:
        failed.append(f"idle {ratio:.3f} of full load above {arguments.idle_max}")
    gated_share, gated_bound, _ = targets["lde_engine"]["target", "lde_engine_built"]
    gated_passed = gated_share >= arguments.gated_min
    if not gated_passed:
        failed.append(f"gated flops {gated_share:.4f} below {arguments.gated_min}")

    # Drop map
    png = os.path.join(arguments.runs, f"power_{workload}_ir.png")
    worst_mv, bin_um = drop_map([os.path.join(directory, f"lde_engine.{rail}.voltage.csv") for rail in RAILS], png,
                               shard["supply_v"])
    worst_mv *= 1e3

    source = (f"Generated by scripts/power_report.py (make power-reports) from {runs['lde_shard']} "
              f"({arguments.shard_db}) and {runs['lde_engine']} ({arguments.engine_db})")
    head = textwrap.wrap(source, 100) + textwrap.wrap(
        f"{workload.capitalize()} workload: {WORKLOADS[workload]}, at {scale:g} times its power, "
        f"typical corner, {shard['supply_v']:.2f} V", 100) + textwrap.wrap(
        f"Activity: {os.path.relpath(engine['activity'].split()[0])}, {engine['activity'].split(', ', 1)[1]}, "
        f"{shard['nets_pct']:.1f}% of the shard's nets under {shard['activity'].split()[2].rstrip(',')} and "
        f"{engine['nets_pct']:.1f}% of the engine's under {engine['activity'].split()[2].rstrip(',')}", 100) + [
        "",
        f"{'Level':<22} {'power mW':>9} {'scaled mW':>10}   SRAMs and shards",
    ]
    for level, figures in ir.items():
        parts = []
        if figures["srams"]:
            parts.append(f"{figures['srams']:.0f} SRAMs at {figures['sram_mw']:g} mW (E1)")
        if figures["shards"]:
            parts.append(f"{figures['shards']:.0f} shards at {figures['shard_mw']:.2f} mW (E2)")
        head.append(f"{level:<22} {figures['power_mw']:9.2f} {scale * figures['power_mw']:10.2f}   "
                    f"cells {figures['cells_mw']:.2f} mW, " + ", ".join(parts))
    ir_table = ["", f"Static IR drop at {scale:g} times the power",
                f"{'Grid':<22} {'rail':<4} {'drop mV':>8} {'drop %':>7} {'share %':>8}  verdict"]
    for label, rail, drop_mv, drop_pct, share, result, marks, _ in ir_lines:
        ir_table.append(f"{label:<22} {rail:<4} {drop_mv:8.2f} {drop_pct:7.3f} {share:8.3f}  {result} ({marks})")
    for rail, total, limit, result in sum_lines:
        ir_table.append(f"{'both levels added':<22} {rail:<4} {'':>8} {total:7.3f} {limit:8.3f}  {result}")
    for rail, drop_mv, drop_pct, _, place in stack_lines:
        ir_table.append(f"{'lde_engine, at shards':<22} {rail:<4} {drop_mv:8.2f} {drop_pct:7.3f} {'':>8}  "
                        f"at {place} (E1 E2)")
    for rail, _, _, stacked, _ in stack_lines:
        ir_table.append(f"{'a shard, both levels':<22} {rail:<4} {'':>8} {stacked:7.3f}")
    share_note = textwrap.wrap(
        f"The {total_share:.1f}% per rail is shared as {shard['limit_pct']:.1f}% inside a shard and "
        f"{engine['limit_pct']:.1f}% in the engine's grid at the workload's own power, the ir_drop_pct of "
        "each level's sign-off limits (Thrift-LDE design review, R8, and integration notes, Power), so "
        f"{scale * shard['limit_pct']:.2f}% and {scale * engine['limit_pct']:.2f}% at {scale:g} times. "
        "The two drops add at a shard's cells. The judged sum takes the worst node of each level, which "
        "can lie in the spine rather than at a shard, so it bounds the sum from above. The engine's nodes "
        "at the shards are those where the analysis draws each shard's current, and the last two lines add "
        "the shard's own drop to the worst of them.", 100)
    idle_lines = [
        "",
        f"Idle standard-cell power against {'full load' if judged else 'the shift load'}"
        f" ({'limit ' + format(arguments.idle_max, 'g') if judged else 'for comparison, not a target'})",
        f"{'':<28} {'idle mW':>8} {'load mW':>8} {'ratio':>6}",
        f"{'lde_shard, own cells':<28} {idle_shard:8.3f} {full_shard:8.3f} {idle_shard / full_shard:6.3f}",
        f"{'lde_engine, own cells':<28} {idle_top:8.3f} {full_top:8.3f} {idle_top / full_top:6.3f}  (E2)",
        f"{f'engine, {shards} shards and top':<28} {idle_total:8.3f} {full_total:8.3f} {ratio:6.3f}  (E2)"
        + (f"  {verdict(ratio <= arguments.idle_max)}" if judged else ""),
    ] + textwrap.wrap(
        f"Flops behind clock gates: {gated_share:.2%} of the engine as built (limit {gated_bound:.0%}, "
        f"{verdict(gated_passed)}), a shard {targets['lde_shard']['share', 'lde_shard']:.2%} of its own, "
        f"the top {targets['lde_engine']['share', 'lde_engine']:.2%} of its own", 100)
    map_lines = [""] + textwrap.wrap(
        f"Drop map: runs/{os.path.basename(png)}, the worst drop at the engine's M1 nodes in {bin_um:g} um "
        f"squares, VDD above VSS, white at 0 through yellow to red at {worst_mv:.2f} mV. The shards are "
        "grey, since the engine holds them as macros, with a dot at each one's centre where the analysis "
        "draws its current.", 100)
    estimate_lines = ["", "Estimates:"]
    for key, text in ESTIMATES.items():
        estimate_lines += textwrap.wrap(f"{key} {text}", 100, initial_indent="  ", subsequent_indent="     ")
    verdict_line = ["", f"Result: {verdict(not failed)}" + (f" ({'; '.join(failed)})" if failed else "")]

    # Full report
    detail = ["", "Inputs and worst nodes"]
    for level, figures in ir.items():
        detail += [
            f"  {level} database {figures['database']}",
            f"  {level} parasitics {figures['parasitics']}",
            f"  {level} activity {figures['activity']}, {figures['nets_pct']:.1f}% of the signal and clock "
            f"nets found, {figures['nets_missing']:.0f} dumped nets not in the database",
            f"  {level} cells by group: sequential {figures['sequential_mw']:.3f} mW, combinational "
            f"{figures['combinational_mw']:.3f} mW (clocks are set from the dump, so clock nets count in both)",
        ]
        for rail in RAILS:
            detail.append(f"  {level} {rail} fed at {figures['feed_' + rail]}")
            detail.append(f"  {level} {rail} worst node {figures['drop_' + rail][2]}")
    detail += [
        f"  idle figures from {arguments.reports}/idle (scripts/idle_power.tcl): busy dump "
        f"{idle['lde_shard']['busy_nets_pct']:.1f}% and {idle['lde_engine']['busy_nets_pct']:.1f}% of nets, "
        f"idle dump {idle['lde_shard']['idle_nets_pct']:.1f}% and {idle['lde_engine']['idle_nets_pct']:.1f}%",
        f"  SRAM estimate, not in the ratio: {shards * idle['lde_shard']['idle_sram_mw']:.1f} mW idle, "
        f"{shards * idle['lde_shard']['busy_sram_mw']:.1f} mW in the peak window "
        f"({shards * int(shard['srams'])} macros, E1)",
        f"  full load taken from {full_source}",
    ]
    flops = targets["lde_engine"].get(("flops", "lde_engine_built"))
    if flops:
        detail.append(f"  gated flops of the engine as built: {flops[1]} of {flops[0]} "
                      f"(build/targets, scripts/report_targets.tcl)")
    for level in LEVELS:
        ungated = targets[level].get(("ungated", level), [])
        if ungated:
            detail.append(f"  ungated flops of {level} by unit: "
                          + ", ".join(f"{unit} {count}" for unit, count in ungated))

    excerpt = head + ir_table + [""] + share_note + idle_lines + map_lines + estimate_lines + verdict_line
    full = excerpt[:-2] + detail + verdict_line
    with open(os.path.join(arguments.reports, workload + ".rpt"), "w") as out:
        out.write("\n".join(full) + "\n")
    with open(os.path.join(arguments.runs, f"power_{workload}.txt"), "w") as out:
        out.write("\n".join(excerpt) + "\n")
    notes.extend(failed)
    print("\n".join(ir_table[1:] + idle_lines[1:] + verdict_line[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--shard-db", required=True)
    parser.add_argument("--engine-db", required=True)
    parser.add_argument("--shard-run", required=True)
    parser.add_argument("--engine-run", required=True)
    parser.add_argument("--idle-max", type=float, default=SPEC_IDLE_MAX)
    parser.add_argument("--gated-min", type=float, default=SPEC_GATED_MIN)
    parser.add_argument("--runs", required=True)
    arguments = parser.parse_args()

    if arguments.idle_max > SPEC_IDLE_MAX or arguments.gated_min < SPEC_GATED_MIN:
        print(f"power_report: FAIL: limits {arguments.idle_max:g} and {arguments.gated_min:g} are looser than "
              f"the specification's {SPEC_IDLE_MAX:g} and {SPEC_GATED_MIN:g}", file=sys.stderr)
        return 2
    failed = []
    try:
        idle = {level: read_figures(os.path.join(arguments.reports, "idle", level + ".figures"), IDLE_KEYS)
                for level in LEVELS}
        databases = {"lde_shard": arguments.shard_db, "lde_engine": arguments.engine_db}
        for level in LEVELS:
            if not same_file(idle[level]["database"], databases[level]):
                raise Unreadable(f"idle figures of {level} are of {idle[level]['database']}")
        targets = {level: read_targets(os.path.join(arguments.targets, level + ".txt"), databases[level])
                   for level in LEVELS}
        if ("target", "lde_engine_built") not in targets["lde_engine"] or \
                ("share", "lde_shard") not in targets["lde_shard"] or \
                ("share", "lde_engine") not in targets["lde_engine"]:
            raise Unreadable(f"no gated share in {arguments.targets}")
        for workload in WORKLOADS:
            print(f"power_report: {workload}")
            report(workload, arguments, idle, targets, failed)
    except (Unreadable, OSError) as error:
        print(f"power_report: FAIL: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
