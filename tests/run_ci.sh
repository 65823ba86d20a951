#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : the landing checks, two lanes side by side
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step: its name, then its command; a line per step goes to the lane's list
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))s" >> "$LOGS/$LANE.steps"
  else
    echo "FAIL $name $((SECONDS - start))s" >> "$LOGS/$LANE.steps"
    tail -40 "$LOGS/$name.log" | sed "s/^/  $name: /"
  fi
}

# Signoff verdicts other than FAIL and ERROR are accepted here
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out"
}

# ============================================================================
# Lane 1: model, bench, coverage, mutants, reset values and the checks' self-test
# ============================================================================

function_lane() {
  LANE=function
  step model_tests python3 -m pytest -q -p no:cacheprovider model/test_model.py
  step matrix_regenerated python3 model/gen_code.py --check
  step cases_regenerated python3 model/make_cases.py --check
  step enable_cases_regenerated python3 model/make_enable_cases.py --check
  step signoff_top_function signoff_step build/ci/signoff_top_function \
    signoff/bfd_top.toml --only lock,design,bench,coverage,mutants
  step signoff_core_function signoff_step build/ci/signoff_core_function \
    signoff/bfd_core.toml --only lock,design,bench,mutants
  step extra_bench make check-extra-bench
  step reset_values make check-reset-values
  step mbist_race make check-mbist-race
  step codewords make check-codewords
  step framing_wait make check-framing-wait
  step mutant_bench make check-mutant-bench
  step port_enables make check-port-enables
  step ahb_reset make check-ahb-reset
  step reset_crossing make check-reset-crossing
  step core_reset_answer make check-core-reset-answer
  step checks_selftest make checks-selftest
}

# ============================================================================
# Lane 2: layout of both levels to GDS, early sign-off, equivalence, gates
# and the routed layout's targets
# ============================================================================

layout_lane() {
  LANE=layout
  step core_flow make bfd_core
  step core_early signoff_step build/ci/signoff_core_early \
    signoff/bfd_core.toml --early build/bfd_core/3_place.def
  step top_flow make bfd_top top-layout
  step top_early signoff_step build/ci/signoff_top_early \
    signoff/bfd_top.toml --early build/bfd_top/3_place.def
  step floorplan_check python3 tests/check_floorplan.py
  step flow_gate python3 tests/flow_gate.py
  step routed_layout make check-utilization check-chains check-channels check-spares
}

function_lane &
layout_lane &
wait

# ============================================================================
# Summary
# ============================================================================

cat "$LOGS"/*.steps
passed=$(cat "$LOGS"/*.steps | grep -c '^pass' || true)
failed=$(cat "$LOGS"/*.steps | grep -c '^FAIL' || true)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
