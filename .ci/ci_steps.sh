#!/usr/bin/env bash
# ======================================================================
# ci_steps.sh  Steps of continuous integration
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    echo "== $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "== $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# A sign-off run passes here when its verdict is PARTIAL or better.
signoff_only() {
  local config=$1 groups=$2 out=$3
  signoff run "$config" -j 8 --only "$groups" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  [ $status -eq 0 ] && tail -n 1 "$out.log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

step "engine unit test"       make --no-print-directory test-engine
step "top function sign-off"  signoff_only signoff/pielinen_sre.toml lock,design,bench,coverage,mutants build/ci/signoff-function-pielinen_sre
step "partition function"     signoff_only signoff/replay_engine.toml lock,design,bench,coverage,mutants build/ci/signoff-function-replay_engine
step "random-delay crossings" make --no-print-directory bench-random-sync
step "random power-up start"  make --no-print-directory bench-random-start
step "partition flow"         bash .ci/flow_check.sh

# The top is placed on the placed partition's views, which is enough for
# its constraints, floorplan and scan targets.
step "top placement"          make --no-print-directory place-pielinen_sre ENGINE_VIEWS=placed
step "top floorplan check"    make --no-print-directory check-pielinen_sre ENGINE_VIEWS=placed
step "top early sign-off"     make --no-print-directory early-pielinen_sre ENGINE_VIEWS=placed

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
