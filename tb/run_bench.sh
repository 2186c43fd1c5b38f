#!/usr/bin/env bash
# Testbench runs
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build="${BUILD_DIR:-build/bench}"
period_ns="${PERIOD_NS:-8}"
runs_file="${RUNS_FILE:-tb/bench_runs.txt}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Collect the design's files: DESIGN_FILES, else design.json, else rtl/*.sv
if [ -n "${DESIGN_FILES:-}" ]; then
  read -r -a rtl_files <<< "$DESIGN_FILES"
elif [ -f design.json ]; then
  mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
  rtl_files=(rtl/*.sv)
fi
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
)

# Build, or write the file list for the four-state simulator
mkdir -p "$build"
start=$(date +%s.%N)
if [ "${SIMULATOR:-verilator}" = four-state ]; then
  { echo "+define+FUNCTIONAL"; printf '%s\n' "${files[@]}"; } > "$build/files.f"
  echo "four-state simulation of ${#rtl_files[@]} design files"
else
  echo "building in $build (${#rtl_files[@]} design files)"
  if ! verilator --binary --timing -Wno-fatal -j 4 +define+FUNCTIONAL --top-module secoc_cmac_tb \
       -Mdir "$build/obj" -o secoc_cmac_tb "${files[@]}" > "$build/build.log" 2>&1; then
    grep -E '^%Error' "$build/build.log" | head -20
    echo "build failed, see $build/build.log"
    exit 1
  fi
  printf 'build took %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
fi

# Run each entry with the clock period appended last
failed=0
total=0
while IFS= read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  run_start=$(date +%s.%N)
  if [ "${SIMULATOR:-verilator}" = four-state ]; then
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    tools/simulate "$build/files.f" secoc_cmac_tb "${seed:-1}" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    "$build/obj/secoc_cmac_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  fi
  status=$?
  run_end=$(date +%s.%N)
  seconds=$(echo "$run_end - $run_start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^%Error' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.2f s  %s\n' "$result" "$seconds" "$plusargs"
  grep '^FIGURE' "$log" | sed 's/^/       /'
  if [ "$result" = FAIL ]; then
    grep -m 5 -E 'BENCH FAIL|^%Error' "$log" | sed 's/^/       /'
  fi
done < "$runs_file"

printf 'runs took %.1f s in total, build and runs %.1f s\n' "$total" "$(echo "$(date +%s.%N) - $start" | bc)"
if [ $failed -gt 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
echo "all runs passed"
