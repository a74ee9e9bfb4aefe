#!/usr/bin/env bash
# Four-state reset simulation of lde_engine in Icarus; arguments are passed to the run as plusargs
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=$root/build/xsim
image=$build/lde_reset_xsim.vvp
build_log=$build/build.log
run_log=$build/run.log

fail() {
  echo "FAIL reset_xsim: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
mkdir -p "$build" || fail "cannot create $build"

# Icarus cannot parse the edge-sensitive path in the kit SRAM model's specify block and would
# ignore its delays anyway, so the run reads a copy of the model without that block.
sram_model=$flow_home/platforms/asap7/verilog/fakeram_256x128.v
sram_copy=$build/fakeram_256x128.v
[ -f "$sram_model" ] || fail "missing $sram_model"
sed '/^[[:space:]]*specify[[:space:]]*$/,/^[[:space:]]*endspecify/d' "$sram_model" >"$sram_copy" ||
  fail "cannot copy $sram_model"
grep -q 'endspecify' "$sram_copy" && fail "specify block left in $sram_copy"

# The package first, then the bench for its timescale
sources=("$root/rtl/lde_pkg.sv" "$root/tests/xsim/lde_reset_xsim_tb.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/lde_pkg.sv" ] || sources+=("$file")
done
sources+=("$sram_copy")

# Kit cell models, read as libraries so that only the instantiated cells are elaborated
cells=$flow_home/platforms/asap7/verilog/stdcell
libraries=()
for file in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v; do
  libraries+=(-l "$cells/$file")
done

for file in "${sources[@]}" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -f "$image" "$run_log"
if ! iverilog -g2012 -s lde_reset_xsim_tb -o "$image" "${sources[@]}" "${libraries[@]}" >"$build_log" 2>&1; then
  grep -v "sorry: ifnone" "$build_log" | head -20
  fail "build failed, see $build_log"
fi

# Plusargs: +reset_ps=N (reset length), +reset_start_ps=N, +gates_closed, +no_gates_open, +gate_held_open
plusargs=()
for option in "$@"; do
  plusargs+=("+${option#+}")
done

vvp -n "$image" "${plusargs[@]}" >"$run_log" 2>&1
status=$?

grep '^XSIM' "$run_log" | grep -v -e 'RESULT' -e '^XSIM released'

# The engine's own assertions print ERROR lines. Those ahead of the reset see the X start and are
# only counted; every one after the release is a failure.
grep -q '^XSIM released' "$run_log" || fail "the run did not reach the reset release, see $run_log"
early=$(sed '/^XSIM released/,$d' "$run_log" | grep -c -E '^(ERROR|FATAL)')
late=$(sed '1,/^XSIM released/d' "$run_log" | grep -c -E '^(ERROR|FATAL)')
echo "XSIM assertion messages: $early before the reset release, $late after it"
[ "$late" -eq 0 ] || fail "$late assertion messages after the reset release in $run_log"
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $run_log"
grep -q '^XSIM RESULT PASS' "$run_log" || fail "$(grep '^XSIM RESULT' "$run_log" || echo 'no result line') in $run_log"

echo "PASS reset_xsim: every control output known after minimum-length resets"
