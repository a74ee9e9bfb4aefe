#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist against its chain description."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


def read_description(path):
    """Length and output inversion of each chain, from a description that passed its trace."""
    chains = {}
    result = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) scan_in\[\d+\] scan_out\[\d+\] length (\d+) inverted ([01]) .* (\w+)$",
                             line.strip())
            if match:
                chain, length, inverted, status = match.groups()
                if status != "complete":
                    fail(f"{path}: chain {chain} is {status}")
                chains[int(chain)] = (int(length), int(inverted))
            if line.startswith("result "):
                result = line.split()[1]
    if result != "PASS":
        fail(f"{path}: the chain trace did not pass (result {result})")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def kit_modules(stdcell_dir):
    """Module texts of the platform's RVT models, by name."""
    modules = {}
    files = sorted(stdcell_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell_dir / "empty.v"]
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    if not modules:
        fail(f"no cell models in {stdcell_dir}")
    return modules


def simulation_model(text, name):
    """A kit model with its timing checks removed and its UDPs written as always blocks.

    The kit's sequential models sample delayed_* copies of their inputs, which only a timing
    simulator connects, so those become the pins themselves. Only the pins are traced, since
    power analysis reads activity by instance and pin.
    """
    lines = ["/* verilator tracing_on */"]
    pins = set()
    for line in text.splitlines()[:-1]:
        stripped = line.strip()
        if stripped.startswith("// Timing") or stripped == "specify":
            break
        if stripped.startswith(("// Function", "reg notifier;", "wire ")) and "/* verilator tracing_off */" not in lines:
            lines.append("/* verilator tracing_off */")
        declared = re.fullmatch(r"(input|output)\s+(.*);", stripped)
        if declared:
            pins.update(name.strip() for name in declared.group(2).split(","))
        if stripped == "reg notifier;":
            continue
        listed = re.fullmatch(r"wire\s+(.*);", stripped)
        if listed and {re.sub(r"^delayed_", "", name.strip()) for name in listed.group(1).split(",")} <= pins:
            continue
        line = re.sub(r"\bdelayed_(\w+)", r"\1", line)
        udp = re.match(r"\s*(altos_\w+)\s*\((.*)\)\s*;", line)
        if udp:
            primitive = udp.group(1)
            terminals = [terminal.strip() for terminal in udp.group(2).split(",")]
            if primitive == "altos_dff_err":
                continue
            if primitive == "altos_dff":
                q, _, clock, data, _ = terminals
                lines.append(f"\treg {q}_state;")
                lines.append(f"\talways @(posedge {clock}) {q}_state <= {data};")
                lines.append(f"\tassign {q} = {q}_state;")
                continue
            if primitive == "altos_latch":
                q, _, enable, data = terminals
                lines.append(f"\treg {q}_state;")
                lines.append(f"\talways @({enable} or {data}) if ({enable}) {q}_state = {data};")
                lines.append(f"\tassign {q} = {q}_state;")
                continue
            fail(f"{name}: no simulation form for {primitive}")
        lines.append(line)
    lines.append("endmodule")
    if "/* verilator tracing_off */" not in lines:
        lines.insert(-1, "/* verilator tracing_off */")
    return re.sub(r"^module\s+\w+", f"module {name}", "\n".join(lines), count=1, flags=re.M) + "\n"


def write_models(netlists, stdcell_dir, output):
    """Models of every ASAP7 cell that the netlists use, each flavor renamed from its RVT model."""
    used = set()
    for netlist in netlists:
        for match in re.finditer(r"^\s+(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), re.M):
            used.add(match.group(1))
    modules = kit_modules(stdcell_dir)
    texts = []
    for name in sorted(used):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", name)
        if base not in modules:
            fail(f"no RVT model for {name} in {stdcell_dir}")
        texts.append(simulation_model(modules[base], name))
    # Icarus reads no edge-sensitive path in a specify block, and the SRAM's paths are zero anyway
    sram = (stdcell_dir.parent / "fakeram_256x128.v").read_text()
    sram = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", sram, flags=re.S | re.M)
    texts.append("/* verilator tracing_on */\n" + re.sub(r"^(\s*reg\s+\[BITS-1:0\]\s+mem\b)", r"/* verilator tracing_off */\n\1", sram,
                        count=1, flags=re.M))
    output.write_text(
        f"// Generated by scripts/scan_shift_sim.py from the RVT models in {stdcell_dir}, for the\n"
        "// flavors in use, and from fakeram_256x128.v, without timing checks\n"
        "/* verilator tracing_off */\n"
        + "\n".join(texts) + "/* verilator tracing_on */\n")
    return len(used)


def traced_from(path):
    """The database that a description or netlist came from, as its first line names it."""
    first = Path(path).read_text().splitlines()[0]
    match = re.search(r"traced from (\S+)", first)
    return match.group(1) if match else "unknown"


def write_activity_note(args, log, netlists):
    """Scope and window of the activity file, beside it."""
    match = re.search(r"^window (\d+) shifts from ([\d.]+) ns to ([\d.]+) ns", log, re.M)
    if not args.vcd.is_file() or match is None:
        fail(f"no activity window in {args.vcd}")
    shifts, start, end = match.groups()
    size = args.vcd.stat().st_size / 1e6
    shard_chains = args.chains.parent / "lde_shard.chains"
    note = args.vcd.with_suffix(".txt")
    note.write_text(
        f"Shift activity of the flat {args.level} netlist, from scripts/scan_shift_sim.py\n"
        f"file: {args.vcd} ({size:.0f} MB, times in ps)\n"
        f"scope: lde_scan_tb.dut is {args.level}, its shards are lde_scan_tb.dut.u_shard0 to u_shard7\n"
        f"window: {shifts} shift cycles of 10 ns, from {start} ns to {end} ns\n"
        f"netlists: {', '.join(map(str, netlists))}\n"
        f"databases: {traced_from(args.chains)}, shard {traced_from(shard_chains) if shard_chains.is_file() else 'unknown'}\n"
        "mode: shift, scan_mode = 1 and scan_en = 1, scan_clk0 to scan_clk3 rising at 0, 2.5, 5 and\n"
        "  7.5 ns of each period (constraints/lde_engine.shift.sdc); clk and hclk low, resets\n"
        "  released, every other input low\n"
        f"contents: every chain full of its pseudo-random pattern (seed {args.seed}) when the window opens\n"
        "simulation: zero delay in Verilator, so glitches are not counted; nets only, no cell internals\n")
    print(f"scan_shift_sim: activity of {shifts} shifts in {args.vcd} ({size:.0f} MB), described in {note}")


def run(command, log, label):
    start = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    print(f"scan_shift_sim: {label} took {seconds:.1f} s (log {log})")
    if process.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{label} exited with {process.returncode}")
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lde_shard", "lde_engine"), required=True)
    parser.add_argument("--chains", type=Path, required=True, help="the level's chain description")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's netlist")
    parser.add_argument("--shard-netlist", type=Path, help="the shard's netlist, at the engine")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--window", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vcd", type=Path)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    platform = flow_home / "platforms" / "asap7" / "verilog"
    netlists = [args.netlist]
    if args.level == "lde_engine":
        if args.shard_netlist is None:
            fail("the engine needs --shard-netlist")
        netlists.append(args.shard_netlist)
    for path in netlists + [args.chains, platform / "fakeram_256x128.v"]:
        if not path.is_file():
            fail(f"cannot read {path}")

    chains = read_description(args.chains)
    args.work.mkdir(parents=True, exist_ok=True)
    expect = args.work / "expect.txt"
    expect.write_text("".join(f"{chain} {length} {inverted}\n"
                              for chain, (length, inverted) in sorted(chains.items())))
    models = args.work / "cells.v"
    count = write_models(netlists, platform / "stdcell", models)
    print(f"scan_shift_sim: {args.level} from {', '.join(map(str, netlists))}; {count} cell models "
          f"in {models}; chains from {args.chains}")

    testbench = root / "tb" / "scan" / "lde_scan_tb.sv"
    sources = [testbench, models] + netlists
    defines = ["LDE_SCAN_ENGINE"] if args.level == "lde_engine" else []
    plusargs = [f"+expect={expect}", f"+margin={args.margin}", f"+window={args.window}",
                f"+seed={args.seed}"]
    if args.vcd:
        args.vcd.parent.mkdir(parents=True, exist_ok=True)
        plusargs.append(f"+vcd={args.vcd.resolve()}")

    if args.simulator == "verilator":
        build = args.work / "obj"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "lde_scan_tb", "-Mdir", str(build), "-j", str(args.threads),
                   "--build-jobs", str(args.threads), "--x-assign", "unique", "--x-initial", "unique"]
        # With a trace, the gate optimization of version 5.046 stops on the netlist's input
        # buffers (internal error in V3Localize), so it is left out
        if args.vcd:
            command += ["--trace", "--trace-underscore", "-fno-gate"]
        command += [f"+define+{define}" for define in defines] + [str(path) for path in sources]
        build_seconds = run(command, args.work / "build.log", "verilator build")
        simulate = [str(build / "Vlde_scan_tb"), "+verilator+rand+reset+2",
                    f"+verilator+seed+{args.seed}"] + plusargs
    else:
        image = args.work / "lde_scan_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "lde_scan_tb", "-o", str(image)]
        command += [f"-D{define}" for define in defines] + [str(path) for path in sources]
        build_seconds = run(command, args.work / "build.log", "iverilog build")
        simulate = ["vvp", "-n", str(image)] + plusargs
    simulate_seconds = run(simulate, args.work / "simulate.log", f"{args.simulator} simulation")

    # Results: one line per chain and the verdict
    log = (args.work / "simulate.log").read_text()
    results = re.findall(r"^chain (\d+) .* (PASS|FAIL)$", log, re.M)
    for line in log.splitlines():
        if line.startswith(("chain ", "window ", "scan_tb:", "result ")):
            print(f"scan_shift_sim: {line}")
    if sorted(int(chain) for chain, _ in results) != list(range(CHAINS)):
        fail(f"the simulation reported chains {[chain for chain, _ in results]}")
    if "result PASS" not in log or any(verdict != "PASS" for _, verdict in results):
        fail(f"{args.level} shift simulation")
    if args.vcd:
        write_activity_note(args, log, netlists)
    print(f"scan_shift_sim: {args.level} PASS with {args.simulator}, build {build_seconds:.0f} s, "
          f"simulation {simulate_seconds:.0f} s")


if __name__ == "__main__":
    main()
