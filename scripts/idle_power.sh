#!/usr/bin/env bash
# Idle standard-cell power against full load (the specification, Targets), from a zero-delay
# gate-level simulation of the engine testbench's decode workload (+test=workload).
#
# Method. Both levels' netlists are written from their databases, and Verilator runs the testbench
# on them (every shard and the top as gates, cell models from the typical Liberty files, the SRAMs
# behavioural). Two windows are dumped: full load from FIGURE peak_start_ns to peak_end_ns, and idle
# from FIGURE idle_start_ns to idle_end_ns (clocks running after the last step, root gates closed by
# the design). Each net's rate in each window is set on the pins of that net in the database, with
# the functional SDC for drivers and loads but with its clocks removed, so that every clock pin
# takes the simulated activity and a closed gate stops its branch (scripts/power_activity.tcl).
# OpenSTA gives the power at the typical corner, which signoff's power check uses, with the
# simulated clock of 943 ps.
#
# Limits. Only u_shard0 is dumped, and the whole engine counts eight copies of its power. Glitches
# are not simulated. SRAM power is the specification's estimate (4 mW for a macro whose ce_in is
# seen high or toggling in the window, 0.5 mW otherwise), reported apart and left out of the ratio.
# On a database without wires the parasitics are estimated from placement, and a placed database
# has no clock tree, so its figures are a first estimate only.
#
# Environment: LDE_SHARD_DB, LDE_ENGINE_DB, LDE_SHARD_LIB (the shard's Liberty view, for its pin
# loads at the engine), LDE_LIBS (typical Liberty files of the cells), LDE_SRAM_LIB, LDE_OUT;
# optional LDE_SHARD_SPEF, LDE_ENGINE_SPEF, LDE_RATIO_MAX (default 0.15), LDE_IDLE_FROM_NS and
# LDE_IDLE_TO_NS (a window of one's own in place of the testbench's idle figures), LDE_THREADS (default 2).
set -euo pipefail

out=$LDE_OUT
openroad=${OPENROAD:-openroad}
threads=${LDE_THREADS:-2}
mkdir -p "$out"

fail() {
  echo "idle_power: FAIL: $*" >&2
  exit 1
}

: "${FLOW_HOME:?}"
[ -n "${LDE_LIBS// /}" ] || fail "no Liberty files in LDE_LIBS"
for file in "$LDE_SHARD_DB" "$LDE_ENGINE_DB" "$LDE_SHARD_LIB" "$LDE_SRAM_LIB" $LDE_LIBS; do
  [ -f "$file" ] || fail "missing input $file"
done

# Netlists
for level in lde_shard lde_engine; do
  db=$LDE_SHARD_DB
  [ $level = lde_engine ] && db=$LDE_ENGINE_DB
  LDE_DB=$db LDE_NETLIST=$out/$level.v $openroad -exit -no_splash -threads $threads \
    scripts/idle_power_netlist.tcl > "$out/$level.netlist.log" 2>&1 || fail "netlist of $db, see $out/$level.netlist.log"
done

# Cell models
# Yosys reads every cell's function from Liberty but the clock gates'. Models are left out of the
# trace, so the dump holds only the netlists' own nets.
{
  echo "/* verilator tracing_off */"
  yosys -q -p "$(for lib in $LDE_LIBS; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) write_verilog -noattr -"
  for cell in $(for lib in $LDE_LIBS; do zcat -f "$lib"; done | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); do
    echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
    echo "  logic enable;"
    echo "  always_latch if (!CLK) enable = ENA | SE;"
    echo "  assign GCLK = CLK & enable;"
    echo "endmodule"
  done
} > "$out/cells.v" || fail "cell models from Liberty"
used=$(cat "$out/lde_shard.v" "$out/lde_engine.v" | sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) [^ ]* *(.*/\1/p' | sort -u)
for cell in $used; do
  case $cell in
    module|lde_shard|fakeram_256x128) ;;
    *) grep -q "^module $cell\b" "$out/cells.v" || fail "no model for $cell" ;;
  esac
done

# Simulation build
# Only u_shard0 and the top are traced. The shard is kept as one module, so that its eight copies
# are compiled once.
cat > "$out/trace.vlt" <<EOF
\`verilator_config
no_inline -module "lde_shard"
$(for shard in 1 2 3 4 5 6 7; do echo "tracing_off -scope \"lde_engine_tb.dut.u_shard$shard*\""; done)
EOF
sources="rtl/lde_pkg.sv $out/trace.vlt $out/cells.v scripts/idle_power_sim.sv $out/lde_shard.v $out/lde_engine.v tb/lde_engine_tb.sv"
scripts/stamp.sh "$out/sim.key" $sources
if [ ! -x "$out/obj/tb" ] || [ "$out/sim.key" -nt "$out/obj/tb" ]; then
  echo "idle_power: building the gate-level simulation (about 30 minutes)"
  rm -rf "$out/obj"
  verilator --binary --timing --trace --trace-underscore -j $threads --build-jobs $threads \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --timescale 1ns/1ps --top-module lde_engine_tb \
    -Mdir "$out/obj" -o tb $sources > "$out/build.log" 2>&1 || fail "Verilator build, see $out/build.log"
fi

# Workload on the netlists
"$out/obj/tb" +test=workload +period_ns=0.943 > "$out/workload.log" 2>&1 || fail "workload run crashed, see $out/workload.log"
[ "$(grep -E '^BENCH' "$out/workload.log" | tail -1)" = "BENCH PASS" ] || fail "workload fails on the netlists, see $out/workload.log"
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$out/workload.log" | tail -1)
  [ -n "$value" ] || fail "no FIGURE $1 in $out/workload.log"
  echo "$value"
}
busy_from=$(figure peak_start_ns)
busy_to=$(figure peak_end_ns)
idle_from=${LDE_IDLE_FROM_NS:-$(figure idle_start_ns)}
idle_to=${LDE_IDLE_TO_NS:-$(figure idle_end_ns)}
echo "idle_power: full load $busy_from to $busy_to ns, idle $idle_from to $idle_to ns, from $out/workload.log"

# Activity of each window
for window in busy idle; do
  from=$busy_from
  to=$busy_to
  if [ $window = idle ]; then
    from=$idle_from
    to=$idle_to
  fi
  rm -f "$out/$window.vcd"
  "$out/obj/tb" +test=workload +period_ns=0.943 +dump_file="$out/$window.vcd" +dump_from_ns="$from" \
    +dump_to_ns="$to" > "$out/$window.log" 2>&1 || fail "$window dump run crashed, see $out/$window.log"
  [ -s "$out/$window.vcd" ] || fail "no dump in $out/$window.vcd"
done

# Power of each level in each window
export FLOW_HOME LDE_LIBS LDE_PYTHON=${PYTHON_EXE:-python3}
export LDE_BUSY_NS="$busy_from $busy_to" LDE_IDLE_NS="$idle_from $idle_to"
LDE_LEVEL=lde_shard LDE_DB=$LDE_SHARD_DB LDE_SPEF=${LDE_SHARD_SPEF:-} LDE_SDC=constraints/lde_shard.func.sdc \
  LDE_EXTRA_LIBS=$LDE_SRAM_LIB LDE_SCOPE=lde_engine_tb/dut/u_shard0 LDE_OUT=$out \
  $openroad -exit -no_splash -threads $threads scripts/idle_power.tcl > "$out/lde_shard.log" 2>&1 \
  || fail "lde_shard power, see $out/lde_shard.log"
LDE_LEVEL=lde_engine LDE_DB=$LDE_ENGINE_DB LDE_SPEF=${LDE_ENGINE_SPEF:-} LDE_SDC=constraints/lde_engine.func.sdc \
  LDE_EXTRA_LIBS=$LDE_SHARD_LIB LDE_SCOPE=lde_engine_tb/dut LDE_OUT=$out \
  $openroad -exit -no_splash -threads $threads scripts/idle_power.tcl > "$out/lde_engine.log" 2>&1 \
  || fail "lde_engine power, see $out/lde_engine.log"
grep -h "^idle_power:" "$out/lde_shard.log" "$out/lde_engine.log"

# Whole engine: eight shards and the top
value() {
  local found
  found=$(awk -v key="$2" '$1 == key { print $2 }' "$out/$1.figures")
  [ -n "$found" ] || fail "no $2 in $out/$1.figures"
  echo "$found"
}
limit=${LDE_RATIO_MAX:-0.15}
shard_busy=$(value lde_shard busy_cells_mw)
shard_idle=$(value lde_shard idle_cells_mw)
top_busy=$(value lde_engine busy_cells_mw)
top_idle=$(value lde_engine idle_cells_mw)
sram_busy=$(value lde_shard busy_sram_mw)
sram_idle=$(value lde_shard idle_sram_mw)
awk -v shard_busy="$shard_busy" -v shard_idle="$shard_idle" -v top_busy="$top_busy" -v top_idle="$top_idle" \
  -v sram_busy="$sram_busy" -v sram_idle="$sram_idle" -v limit="$limit" 'BEGIN {
  busy = 8 * shard_busy + top_busy
  idle = 8 * shard_idle + top_idle
  printf "idle_power: lde_shard cells %.3f mW idle, %.3f mW full load, ratio %.3f\n", shard_idle, shard_busy, shard_idle / shard_busy
  printf "idle_power: lde_engine own cells %.3f mW idle, %.3f mW full load, ratio %.3f\n", top_idle, top_busy, top_idle / top_busy
  printf "idle_power: engine (8 shards and top) cells %.3f mW idle, %.3f mW full load\n", idle, busy
  printf "idle_power: SRAM estimate, not in the ratio: %.1f mW idle, %.1f mW full load (48 macros)\n", 8 * sram_idle, 8 * sram_busy
  ratio = idle / busy
  verdict = (ratio <= limit) ? "PASS" : "FAIL"
  printf "idle_power: engine idle/full %.3f, limit %.3f: %s\n", ratio, limit, verdict
  exit (verdict == "PASS") ? 0 : 1
}' || exit 1
