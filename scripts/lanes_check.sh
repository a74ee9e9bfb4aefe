#!/bin/sh
# Elaborates lde_shard with LANES set to $1 and expects the elaboration to fail (review finding R4).
# Usage: scripts/lanes_check.sh 12   -> passes only if LANES=12 is refused
set -u
lanes="${1:?lanes value}"
work="build/lanes_check/$lanes"
rm -rf "$work"
mkdir -p "$work"
sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/lde_pkg.sv > "$work/lde_pkg.sv"
grep -q "LANES = $lanes;" "$work/lde_pkg.sv" || { echo "lanes-check: could not set LANES in the package"; exit 1; }

units=$(ls rtl/*.sv | grep -v -e lde_pkg.sv -e lde_engine.sv)
verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module lde_shard \
    "$work/lde_pkg.sv" $units "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/lint.log" 2>&1
status=$?
if grep -q "LANES must be 8 or 16" "$work/lint.log"; then
    echo "lanes-check: PASS, LANES = $lanes is refused at elaboration"
    exit 0
fi
if [ "$status" -eq 0 ]; then
    echo "lanes-check: FAIL, LANES = $lanes elaborated without error"
    exit 1
fi
echo "lanes-check: FAIL, elaboration failed for another reason (see $work/lint.log)"
exit 1
