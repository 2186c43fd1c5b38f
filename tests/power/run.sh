#!/usr/bin/env bash
# Workload run with a trace of the block
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build=${BUILD_DIR:-build/power/sim}
threads=${THREADS:-4}
plusargs=${PLUSARGS:-+test=workload +seed=1 +period_ns=8}
vcd=$build/workload.vcd
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Collect the same files as the testbench runs, with this top last
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
files=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.sv
  tb/models/sg13g2_mux2_1.sv
  tb/secoc_ref_pkg.sv
  "${rtl_files[@]}"
  tb/secoc_cmac_tb.sv
  tests/power/power_top.sv
)

# Build with tracing
mkdir -p "$build"
echo "power sim: building in $build (${#rtl_files[@]} design files, $threads threads)"
start=$SECONDS
if ! verilator --binary --timing --trace -Wno-fatal -j "$threads" +define+FUNCTIONAL --top-module power_top \
     -Mdir "$build/obj" -o power_top "${files[@]}" > "$build/build.log" 2>&1; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "power sim: build failed, see $build/build.log"
  exit 1
fi
echo "power sim: build took $((SECONDS - start)) s"

# Run, and accept the trace only from a passing run
start=$SECONDS
rm -f "$vcd"
status=0
# shellcheck disable=SC2086
"$build/obj/power_top" $plusargs "+vcd=$vcd" > "$build/run.log" 2>&1 || status=$?
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|^%Error' "$build/run.log"; then
  grep -m 5 -E 'BENCH FAIL|^%Error' "$build/run.log" || true
  echo "power sim: run $plusargs failed (exit $status), see $build/run.log"
  exit 1
fi
grep '^FIGURE' "$build/run.log" | sed 's/^/power sim: /' || true
[ -s "$vcd" ] || { echo "power sim: no trace in $vcd"; exit 1; }
echo "power sim: $plusargs passed in $((SECONDS - start)) s, trace $(du -h "$vcd" | cut -f1) in $vcd"
