#!/usr/bin/env bash
# Freshness counter model checks
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$model_dir")
build=${MODEL_BUILD:-$root/build/model}
limit=300
threads=4
failures=0

mkdir -p "$build" || exit 1

# Stop early when the checker is missing
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (Debian package rumur provides rumur)"
    exit 1
  fi
done

# Generate, compile and run one verifier; sets run_rc and run_log
run_verifier() {
  local name=$1 source=$2
  shift 2
  run_log=$build/$name.log
  if ! rumur "$@" "$source" --output "$build/$name.c" >"$build/$name.rumur.log" 2>&1; then
    echo "  rumur failed on $source, see $build/$name.rumur.log"
    run_rc=255
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >"$build/$name.cc.log" 2>&1; then
    echo "  cc failed, see $build/$name.cc.log"
    run_rc=255
    return
  fi
  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$run_log" 2>&1
  run_rc=$?
  run_seconds=$((SECONDS - start))
}

summary() {
  grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$1" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//'
}

# Full run of a model: must finish with no error
check_model() {
  local name=$1 source=$2
  echo "== $name: $source"
  run_verifier "$name" "$source" --threads "$threads"
  local states
  states=$(summary "$run_log")
  if [ "$run_rc" -eq 124 ]; then
    echo "FAIL $name: did not finish in $limit s"
    failures=$((failures + 1))
  elif [ "$run_rc" -ne 0 ] || ! grep -q 'No error found' "$run_log" || [ -z "$states" ]; then
    echo "FAIL $name: exit $run_rc, see $run_log"
    grep -m 3 -E 'failed|violated|deadlock|error:' "$run_log" | sed 's/^/  /'
    failures=$((failures + 1))
  else
    echo "PASS $name: $states (wall $run_seconds s, $threads threads)"
  fi
}

# Seeded fault or planned rule: the named check must fire
expect_failure() {
  local name=$1 source=$2 edit=$3 expected=$4
  shift 4
  sed -e "$edit" "$source" >"$build/$name.m"
  if cmp -s "$source" "$build/$name.m"; then
    echo "FAIL $name: the edit '$edit' changed nothing"
    failures=$((failures + 1))
    return
  fi
  run_verifier "$name" "$build/$name.m" --threads 1 "$@"
  if [ "$run_rc" -eq 124 ]; then
    echo "FAIL $name: did not finish in $limit s"
    failures=$((failures + 1))
  elif [ "$run_rc" -ne 0 ] && grep -qF -- "$expected" "$run_log"; then
    echo "PASS $name: caught by '$expected'"
  else
    echo "FAIL $name: exit $run_rc without '$expected', see $run_log"
    failures=$((failures + 1))
  fi
}

messages=$model_dir/murphi/freshness_messages.m
pipeline=$model_dir/murphi/freshness_pipeline.m
many=(--max-errors 100 --counterexample-trace off)
no_exclusion='/^invariant "control access holds/,/;$/d'

check_model freshness_messages "$messages"
check_model freshness_pipeline "$pipeline"

echo "== seeded faults, messages model"
mutant() { echo "s/^  MUTANT : 0;/  MUTANT : $1;/"; }
expect_failure messages_m1 "$messages" "$(mutant 1)" "generate freshness is not the counter plus one" "${many[@]}"
expect_failure messages_m2 "$messages" "$(mutant 2)" "PDU write does not raise the counter" "${many[@]}"
expect_failure messages_m3 "$messages" "$(mutant 3)" "control read returned a value the counter never held"
expect_failure messages_m4 "$messages" "$(mutant 4)" "freshness accepted twice"
expect_failure messages_m5 "$messages" "$(mutant 5)" "accepted verify freshness is not above the counter" "${many[@]}"
expect_failure messages_m6 "$messages" "$(mutant 6)" "authentic PDU within the freshness window rejected"
expect_failure messages_m7 "$messages" "$(mutant 7)" "deadlock"
expect_failure messages_m7_live "$messages" "$(mutant 7)" 'liveness property "every PDU retires" violated' --deadlock-detection off
expect_failure messages_m8 "$messages" "$(mutant 8)" "message arrived in a state that does not expect it"
expect_failure messages_m9 "$messages" "$(mutant 9)" "message sent on a full channel"

echo "== planned rules, pipeline model"
expect_failure pipeline_plan_hold "$pipeline" 's/^  HOLD_AT_REQUEST : 1;/  HOLD_AT_REQUEST : 0;/' \
  'invariant "control access holds a context that has a PDU in flight" failed'
expect_failure pipeline_plan_hold_data "$pipeline" "s/^  HOLD_AT_REQUEST : 1;/  HOLD_AT_REQUEST : 0;/;$no_exclusion" \
  "counter changed while its PDU was in flight"
expect_failure pipeline_plan_port_b "$pipeline" 's/^  TAG_FIRST_ON_PORT_B : 1;/  TAG_FIRST_ON_PORT_B : 0;/' \
  "port B driven by the tag unit and a control write in one cycle"

echo "== seeded faults, pipeline model"
expect_failure pipeline_m1 "$pipeline" "$(mutant 1)" "lookup read a counter other than the last one written"
expect_failure pipeline_m2 "$pipeline" "$(mutant 2)" "engine full" "${many[@]}"
expect_failure pipeline_m3 "$pipeline" "$(mutant 3);$no_exclusion" "port A read and port B write of one address in one cycle" "${many[@]}"
expect_failure pipeline_m4 "$pipeline" "$(mutant 4)" "port A driven by a lookup and a control read in one cycle"
expect_failure pipeline_m5 "$pipeline" "$(mutant 5)" 'liveness property "every PDU retires" violated' --deadlock-detection off
expect_failure pipeline_m6 "$pipeline" "$(mutant 6);$no_exclusion" "control read returned a value other than the counter's"

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all model checks passed"
