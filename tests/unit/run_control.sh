#!/usr/bin/env bash
# Control unit testbench in Verilator and in the four-state simulator
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/control}
seed=${SEED:-1}
top=control_tb
sources=(
  "$repo/tb/models/sg13g2_mux2_1.sv"
  "$repo/tb/models/sg13g2_slgcp_1.sv"
  "$repo/rtl/clock_gate.sv"
  "$repo/rtl/reset_sync.sv"
  "$repo/rtl/control.sv"
  "$repo/rtl/pass_through.sv"
  "$repo/tests/unit/control_tb.sv"
)
mkdir -p "$build"
status=0

# Check that a log ends with the pass line
passed() {
  grep -qx 'BENCH PASS' "$1"
}

echo "== Verilator build"
if ! verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module "$top" --Mdir "$build/verilator" -o "$top" \
     "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
  tail -20 "$build/verilator_build.log"
  echo "FAIL: Verilator build"
  exit 1
fi

echo "== Verilator run, seed $seed"
"$build/verilator/$top" +verilator+seed+"$seed" +verilator+rand+reset+2 2>&1 \
  | tee "$build/verilator.log" || true
if passed "$build/verilator.log"; then
  echo "PASS: Verilator"
else
  echo "FAIL: Verilator"
  status=1
fi

echo "== four-state run, seed $seed"
printf '%s\n' "${sources[@]}" > "$build/files.f"
"$repo/tools/simulate" "$build/files.f" "$top" "$seed" 2>&1 \
  | tee "$build/four_state.log" || true
if passed "$build/four_state.log"; then
  echo "PASS: four-state"
else
  echo "FAIL: four-state"
  status=1
fi

exit $status
