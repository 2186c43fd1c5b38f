#!/usr/bin/env bash
# Lockstep runs against the frozen RTL
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
here=tests/lockstep
build=${BUILD_DIR:-build/lockstep}
fault=""
# A planted fault must make a run fail, on a difference or on the start state,
# and the script then passes.
if [[ ${1:-} == --fault ]]; then
  fault=${2:-}
  build=${build}_fault_$fault
fi
case $fault in
  "" | entry_open | capture_port | no_start_copy) ;;
  *) echo "lockstep: unknown fault '$fault' (entry_open, capture_port, no_start_copy)"; exit 2 ;;
esac

design_list='import json, sys; [print(f) for f in json.load(sys.stdin)["files"]]'
start=$(date +%s.%N)
rm -rf "$build/frozen" "$build/current" "$build/bench" "$build/json"
mkdir -p "$build/frozen" "$build/current" "$build/bench/tb/models" "$build/json"

# Take the compared RTL and its testbench from one commit
# The repaired RTL of later commits moves block starts and egress gaps by
# design, so it cannot match the frozen RTL cycle by cycle. The lockstep
# holds for release 1.3, whose RTL is the gated RTL of 141b877, and runs
# that release's own testbench, which its RTL passes.
compared_commit=${LOCKSTEP_COMMIT:-d7bbf8f}
if ! git rev-parse --verify --quiet "$compared_commit^{commit}" > /dev/null; then
  echo "lockstep: commit $compared_commit is not in this clone's history"
  exit 1
fi
bench_files=(tb/secoc_ref_pkg.sv tb/secoc_cmac_tb.sv tb/bench_runs.txt tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_mux2_1.sv)
for file in "${bench_files[@]}"; do
  git show "$compared_commit:$file" > "$build/bench/$file" || { echo "lockstep: cannot read $file at $compared_commit"; exit 1; }
done
# The testbench opens its known-answer file from the project's root
if ! git diff --quiet "$compared_commit" -- tests/cases/pdu_vectors.txt; then
  echo "lockstep: tests/cases/pdu_vectors.txt differs from $compared_commit's"
  exit 1
fi
echo "lockstep: RTL and testbench from $compared_commit"

sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$build/bench/tb/models/sg13g2_slgcp_1.sv"
  "$build/bench/tb/models/sg13g2_mux2_1.sv"
)

# Extract the frozen RTL from its commit
frozen_commit=${FROZEN_COMMIT:-e4f6d8f}
if ! git rev-parse --verify --quiet "$frozen_commit^{commit}" > /dev/null; then
  echo "lockstep: commit $frozen_commit is not in this clone's history"
  exit 1
fi
mapfile -t frozen_files < <(git show "$frozen_commit:design.json" | python3 -c "$design_list")
[[ ${#frozen_files[@]} -gt 0 ]] || { echo "lockstep: no design files in design.json at $frozen_commit"; exit 1; }
frozen_copy=()
for file in "${frozen_files[@]}"; do
  mkdir -p "$build/frozen/$(dirname "$file")"
  git show "$frozen_commit:$file" > "$build/frozen/$file" || { echo "lockstep: cannot read $file at $frozen_commit"; exit 1; }
  frozen_copy+=("$build/frozen/$file")
done
echo "lockstep: frozen RTL from $frozen_commit, ${#frozen_copy[@]} files"
python3 "$here/rename_modules.py" --prefix frozen_ "${frozen_copy[@]}" || exit 1

# Extract the compared RTL and rename its top alone
mapfile -t current_files < <(git show "$compared_commit:design.json" | python3 -c "$design_list")
[[ ${#current_files[@]} -gt 0 ]] || { echo "lockstep: no design files in design.json at $compared_commit"; exit 1; }
current_copy=()
for file in "${current_files[@]}"; do
  mkdir -p "$build/current/$(dirname "$file")"
  git show "$compared_commit:$file" > "$build/current/$file" || { echo "lockstep: cannot read $file at $compared_commit"; exit 1; }
  current_copy+=("$build/current/$file")
done
python3 "$here/rename_modules.py" --prefix current_ --only secoc_cmac "${current_copy[@]}" || exit 1

# Plant the fault in the compared copy only
plant() {
  local file=$build/current/$1 pattern=$2 replacement=$3
  if [[ $(grep -c -F -- "$pattern" "$file") -ne 1 ]]; then
    echo "lockstep: the $fault fault does not find its line in $1"
    exit 1
  fi
  python3 - "$file" "$pattern" "$replacement" <<'EDIT'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new))
EDIT
  echo "lockstep: planted fault $fault in $1: '$pattern' became '$replacement'"
}
case $fault in
  entry_open) plant rtl/egress.sv ".enable    (read_pipe[2] & (fifo_write_pointer == 2'(e)))," \
                ".enable    (e == 0 ? 1'b1 : read_pipe[2] & (fifo_write_pointer == 2'(e)))," ;;
  capture_port) plant rtl/secoc_cmac.sv "key_accessed   <= key_enable;" "key_accessed   <= sub_enable;" ;;
esac

# Pair the two designs' state for a common start
elaborate() {
  local top=$1 out=$2
  shift 2
  if ! verilator --json-only -Wno-fatal +define+FUNCTIONAL --top-module "$top" -Mdir "$build/json" \
       --prefix "$out" "${models[@]}" "$@" > "$build/json/$out.log" 2>&1; then
    grep -E '^%Error' "$build/json/$out.log" | head -20
    echo "lockstep: elaboration of $top failed, see $build/json/$out.log"
    exit 1
  fi
}
elaborate frozen_secoc_cmac frozen "${frozen_copy[@]}"
elaborate current_secoc_cmac current "${current_copy[@]}"
copies=2
if [[ $fault == no_start_copy ]]; then
  copies=0
  echo "lockstep: planted fault $fault: the frozen design keeps its own start state"
fi
python3 "$here/start_state.py" --copies $copies \
  --current "$build/json/current.tree.json" --current-top current_secoc_cmac \
  --frozen "$build/json/frozen.tree.json" --frozen-top frozen_secoc_cmac --scope secoc_cmac \
  --current-instance u_current --frozen-instance u_frozen --module lockstep_start \
  --out "$build/lockstep_start.sv" --report "$build/start_state.txt" || exit 1

# Build the testbench around both designs, as the testbench runs build
files=(
  "${models[@]}"
  "$build/bench/tb/secoc_ref_pkg.sv"
  "${frozen_copy[@]}"
  "${current_copy[@]}"
  "$here/secoc_cmac_lockstep.sv"
  "$build/lockstep_start.sv"
  "$build/bench/tb/secoc_cmac_tb.sv"
)
echo "lockstep: building in $build"
if ! verilator --binary --timing -Wno-fatal -j 4 +define+FUNCTIONAL --top-module secoc_cmac_tb \
     -Mdir "$build/obj" -o secoc_cmac_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -E '^%Error' "$build/build.log" | head -20
  echo "lockstep: build failed, see $build/build.log"
  exit 1
fi
printf 'lockstep: preparation and build took %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each entry of the testbench runs with the clock period appended last
runs_file=$build/bench/tb/bench_runs.txt
period_ns=8
failed=0
caught=0
total=0
runs=0
while IFS= read -r plusargs; do
  [[ -z $plusargs ]] && continue
  runs=$((runs + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/secoc_cmac_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Judge the run by the start state, the lockstep summary and the testbench verdict
  start_state=$(grep -m 1 -E '^LOCKSTEP START: [0-9]+ of [0-9]+ ' "$log")
  summary=$(grep '^LOCKSTEP: ' "$log" | tail -n 1)
  difference=$(grep -m 1 '^LOCKSTEP DIFF: ' "$log")
  if [[ -n $difference ]]; then
    result="FAIL (difference)"
    failed=$((failed + 1))
    caught=$((caught + 1))
  elif [[ ! $start_state =~ ^"LOCKSTEP START: 0 of " ]]; then
    result="FAIL (start state)"
    failed=$((failed + 1))
    [[ -n $start_state ]] && caught=$((caught + 1))
  elif [[ $status -ne 0 || -z $summary ]] || ! grep -q '^BENCH PASS$' "$log" ||
       grep -q -E 'BENCH FAIL|^%Error' "$log" || [[ ! $summary =~ ", no difference"$ ]] ||
       [[ $summary =~ " 0 port comparisons" ]]; then
    result="FAIL (testbench)"
    failed=$((failed + 1))
  else
    result=PASS
  fi
  printf '%-18s %6.2f s  %s\n' "$result" "$seconds" "$plusargs"
  [[ -n $summary ]] && echo "                   ${summary#LOCKSTEP: }"
  [[ -n $difference ]] && echo "                   ${difference#LOCKSTEP }"
  if [[ $result == "FAIL (start state)" ]]; then
    if [[ -n $start_state ]]; then
      echo "                   ${start_state#LOCKSTEP START: }"
      grep -m 3 ' differs after the copy$' "$log" | sed 's/^LOCKSTEP START: /                   /'
    else
      echo "                   no start state check in $log"
    fi
  fi
  if [[ $result == "FAIL (testbench)" ]]; then
    grep -m 5 -E 'BENCH FAIL|^%Error' "$log" | sed 's/^/                   /'
    [[ -z $summary ]] && echo "                   no lockstep summary in $log"
  fi
done < "$runs_file"

printf 'lockstep: runs took %.1f s in total, build and runs %.1f s\n' "$total" \
  "$(echo "$(date +%s.%N) - $start" | bc)"
if [[ $runs -eq 0 ]]; then
  echo "lockstep: no runs in $runs_file"
  exit 1
fi

if [[ -n $fault ]]; then
  if [[ $caught -gt 0 ]]; then
    echo "lockstep: the planted $fault fault was caught in $caught of $runs runs"
    exit 0
  fi
  echo "lockstep: the planted $fault fault was not caught"
  exit 1
fi
if [[ $failed -gt 0 ]]; then
  echo "lockstep: $failed of $runs runs failed, RTL of $compared_commit against $frozen_commit"
  exit 1
fi
echo "lockstep: all $runs runs passed, RTL of $compared_commit against $frozen_commit"
