#!/usr/bin/env bash
# ======================================================================
# flow_check.sh  Partition layout checks of continuous integration
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
case_dir=build/replay_engine/cases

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

# The placement check must be seen to fail on a pin off its edge.
check_fails_on_wrong_edge() {
  mkdir -p "$case_dir"
  CASE_FROM=$PWD/build/replay_engine/3_2_place.odb CASE_TO=$PWD/$case_dir/wrong_pin_edge.odb CASE_PIN=rd_req \
    make --no-print-directory script-replay_engine SCRIPT=tests/cases/wrong_pin_edge.tcl || return 1
  if make --no-print-directory check-replay_engine RE_CHECK_DB=$case_dir/wrong_pin_edge.odb > $case_dir/check.log 2>&1; then
    echo "check passed a pin on the wrong edge"
    return 1
  fi
  grep -E '^FAIL' $case_dir/check.log
}

step "place"            make --no-print-directory place-replay_engine
step "floorplan check"  make --no-print-directory check-replay_engine
step "check on bad pin" check_fails_on_wrong_edge
step "equivalence"      make --no-print-directory equiv-replay_engine
step "early sign-off"   make --no-print-directory early-replay_engine

echo "flow: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
