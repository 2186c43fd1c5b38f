#!/usr/bin/env bash
# Continuous-integration steps, each reported, then one summary line
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Sign-off verdicts: PARTIAL or OPEN pass, FAIL and ERROR do not
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

mkdir -p build/ci

step reference-model python3 -m pytest model -q
step unit-benches make unit
step function signoff_step build/ci/function.log run signoff/secoc_cmac.toml -j "$threads" \
  --only "${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-function
step keylock-source make keylock-source
step keylock-function signoff_step build/ci/keylock.log run signoff/secoc_cmac.toml -j "$threads" \
  -D variant=base_keylock --only design,bench --out build/signoff/ci-keylock-function
step flow make ci-flow THREADS="$threads"
step equivalence make equivalence THREADS="$threads"
step early signoff_step build/ci/early.log run signoff/secoc_cmac.toml -j "$threads" \
  --early build/secoc_cmac/place/secoc_cmac.def --out build/signoff/ci-early
step compact-flow make compact-place compact-check-floorplan compact-outline-fault THREADS="$threads"
step compact-equivalence make compact-equivalence THREADS="$threads"
step compact-early signoff_step build/ci/compact-early.log run signoff/secoc_cmac_compact.toml -j "$threads" \
  --early build/secoc_cmac_compact/place/secoc_cmac.def --out build/signoff/ci-compact-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
