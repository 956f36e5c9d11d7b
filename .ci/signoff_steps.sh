#!/usr/bin/env bash
# ======================================================================
# signoff_steps.sh  Every level to GDS, sign-off and own checks
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()

run() {
  local name=$1
  shift
  echo "== $name"
  "$@" || failed+=("$name")
}

# The verdict is the last line of a sign-off run. SIGNOFF_RECORD=1
# writes the run's figures to runs/signoff.csv in place of comparing
# them, after a change that moves them.
signoff_level() {
  local level=$1
  signoff run signoff/$level.toml -j 8 ${SIGNOFF_RECORD:+--record} > build/signoff-$level.log 2>&1
  tail -n 40 build/signoff-$level.log
  tail -n 1 build/signoff-$level.log | grep -q '^SIGNOFF PASS'
}

# A level whose only failures stand in signoff/pending ends SIGNOFF OPEN:
# it is not signed off, and the step is named as such.
verdict_of() {
  tail -n 1 build/signoff-$1.log 2>/dev/null | grep -o '^SIGNOFF [A-Z]*' || echo "SIGNOFF NONE"
}

# Partition first, since the top reads its views. Its sign-off and
# checks run beside the top's layout, and the kit's fill rules beside
# the top's sign-off, which reads the partition's report.
run "partition layout"     make --no-print-directory gds-replay_engine fill-replay_engine abstract-replay_engine

partition_checks() {
  local status=0
  signoff_level replay_engine || status=$((status | 1))
  make --no-print-directory checks-replay_engine || status=$((status | 2))
  return $status
}
partition_checks > build/signoff-steps-partition.log 2>&1 &
partition_job=$!

run "top layout"           make --no-print-directory pielinen_sre

wait $partition_job
partition_status=$?
cat build/signoff-steps-partition.log
[ $((partition_status & 1)) -ne 0 ] && failed+=("partition sign-off")
[ $((partition_status & 2)) -ne 0 ] && failed+=("partition checks")

make --no-print-directory checks-fillrules-pielinen_sre > build/signoff-steps-fillrules.log 2>&1 &
fillrules_job=$!

run "top sign-off"         signoff_level pielinen_sre

wait $fillrules_job || failed+=("top fill rules")
cat build/signoff-steps-fillrules.log

run "top checks"           make --no-print-directory checks-pielinen_sre
run "hand-off views"       make --no-print-directory handoff

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: not signed off; failed steps: ${failed[*]}"
  echo "signoff: replay_engine $(verdict_of replay_engine), pielinen_sre $(verdict_of pielinen_sre)"
  exit 1
fi
echo "signoff: every configuration gave SIGNOFF PASS and every own check passed"
