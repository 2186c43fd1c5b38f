#!/usr/bin/env bash
# Single-length rate sweep, or one stream with a probe
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/rate_sweep}
engines=${ENGINES:-2}
threads=${THREADS:-4}
chunk=8
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
probe=${PROBE:-}
out=$build/engines_$engines
mkdir -p "$out/rtl" "$out/logs"

# Build the bench on a copy of the top with the engine count set
top=$out/rtl/secoc_cmac.sv
if [ "$(grep -c 'parameter int NUM_ENGINES = 2' rtl/secoc_cmac.sv)" != 1 ]; then
  echo "rate sweep: rtl/secoc_cmac.sv has no single default of two engines to change"
  exit 1
fi
sed "s/parameter int NUM_ENGINES = 2/parameter int NUM_ENGINES = $engines/" rtl/secoc_cmac.sv > "$top"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
files=${files/rtl\/secoc_cmac.sv/$top}
echo "== rate sweep: building the bench with $engines engine(s) in $out"
verilator --binary --timing -Wno-fatal -j "$threads" +define+FUNCTIONAL --top-module secoc_cmac_tb \
  -GNUM_ENGINES="$engines" -Mdir "$out/obj" -o secoc_cmac_tb \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_mux2_1.sv \
  tb/secoc_ref_pkg.sv $files tb/secoc_cmac_tb.sv $probe > "$out/build.log" 2>&1 || {
  grep -E '^%Error' "$out/build.log" | head -20
  echo "rate sweep: build failed, see $out/build.log"
  exit 1
}

# With a probe, run the one stream that KIND, SET and LENGTH give
if [ -n "$probe" ]; then
  log=$out/stream.log
  echo "== rate sweep: stream kind ${KIND:?} on the ${SET:?} contexts, ${LENGTH:?} bytes, with $probe"
  "$out/obj/secoc_cmac_tb" +test=rates +seed=12 +period_ns=8 +rate_kind="$KIND" +rate_set="$SET" \
    +rate_first="$LENGTH" ${WINDOW:-} > "$log" 2>&1 || true
  grep -E '^- gaps:|rates: .* cycles per block$' "$log" | tail -n 2
  grep -q -E '^- gaps:' "$log" || { echo "rate sweep: the probe printed nothing, see $log"; exit 1; }
  exit 0
fi

# List the runs: every stream kind on both context sets, lengths in chunks
rm -f "$out"/logs/*.log
jobs=$out/jobs.txt
: > "$jobs"
for kind in ${KINDS:-0 1 2 3 4 5}; do
  for set in narrow wide; do
    first=0
    [ "$kind" = 1 ] || [ "$kind" = 5 ] && first=24
    for ((length = first; length <= 768; length += chunk)); do
      last=$((length + chunk - 1))
      [ "$last" -gt 768 ] && last=768
      echo "$kind $set $length $last" >> "$jobs"
    done
  done
done
echo "== rate sweep: $(wc -l < "$jobs") runs on $threads threads"

# Run them side by side; each log ends in BENCH PASS or BENCH FAIL
run_one() {
  local binary=$1 logs=$2 kind=$3 set=$4 first=$5 last=$6
  "$binary" +test=rates +seed=12 +period_ns=8 +max_cycles=20000000 +rate_kind="$kind" +rate_set="$set" \
    +rate_first="$first" +rate_last="$last" $WINDOW > "$logs/${kind}_${set}_${first}.log" 2>&1 || true
}
export -f run_one
export WINDOW=${WINDOW:-}
xargs -P "$threads" -L 1 bash -c 'run_one "$0" "$1" "$2" "$3" "$4" "$5"' "$out/obj/secoc_cmac_tb" "$out/logs" < "$jobs"

python3 tests/rates/summarize.py --jobs "$jobs" --logs "$out/logs" --engines "$engines" --table "$out/rates.tsv"
