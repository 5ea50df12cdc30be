#!/usr/bin/env bash
# Checks of every landing: lock, design, bench and mutants; the flow through
# global placement with its own checks; early sign-off of the placed database;
# the four-state reset simulation; lock, design and bench of release 1.1.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# A verdict line decides a signoff step; PARTIAL and OPEN are the passing ones here.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci
jobs=${CI_JOBS:-8}

# Release 1.1's lock, design and bench run on the patched copy beside the
# rest, on cores that the flow and the release 1.0 bench leave free.
eco_jobs=${CI_ECO_JOBS:-6}
(
  make --no-print-directory eco-source >build/ci/eco.log 2>&1 &&
    signoff_step build/ci/eco_signoff.log signoff/omolon_l1i_eco.toml \
      --only lock,design,bench -j "$eco_jobs" --out build/signoff/ci-eco >>build/ci/eco.log 2>&1
  echo $? >build/ci/eco.status
) &
eco_pid=$!

step function signoff_step build/ci/function.log signoff/omolon_l1i.toml \
  --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-function
step reset-x python3 scripts/x_after_reset.py
step global-place make --no-print-directory ci-place
step floorplan make --no-print-directory check-floorplan \
  CHECK_ODB=build/flow/results/asap7/omolon_l1i/base/3_3_place_gp.odb
step early signoff_step build/ci/early.log signoff/omolon_l1i.toml \
  --early build/flow/results/asap7/omolon_l1i/base/3_3_place_gp.odb -j "$jobs" --out build/signoff/ci-early

wait "$eco_pid"
eco_check() {
  cat build/ci/eco.log
  [ "$(cat build/ci/eco.status 2>/dev/null)" = 0 ]
}
step eco-function eco_check

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
