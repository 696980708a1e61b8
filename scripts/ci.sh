#!/usr/bin/env bash
# Checks of every landing: model, cases, log2_gap, the window reset proof and
# its bounded check, bench and mutants, the 1 GHz grade's lock, design and
# bench, the flow through placement with its floorplan check, equivalence,
# and the early sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

cases_current() {
  python3 model/make_cases.py > build/make_cases.log &&
    test -z "$(git status --porcelain -- tests/cases)"
}

step "model tests" python3 -m pytest -q model
step "cases match the generator" cases_current
step "log2_gap over every gap" make unit-log2
step "bench runs in four states" make bench-four-state
step "proof of the lost window reset" make proof-window-reset
step "window reset groups together, bounded" make proof-window-reset-joint
step "sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/mapper_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
step "1 GHz grade: sign-off lock, design, bench" \
  signoff run signoff/mapper_slice_1ghz.toml --only lock,design,bench --out build/signoff_ci_1ghz
step "flow through placement and floorplan check" make flow-place
step "equivalence of the placed netlist" make equiv
step "early sign-off on the placed layout" \
  signoff run signoff/mapper_slice.toml --early build/mapper_slice/3_place.def

if ((failed)); then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
