#!/usr/bin/env bash
# Checks of every landing. Release 1.0's run in the foreground: function,
# four-state reset, global placement with the floorplan check, and early
# sign-off. Beside them run release 1.1's lock, design and bench, and release
# 2.1's function checks, global placement with the floorplan check, and early
# sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  beside_seconds=
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS (${beside_seconds:-$((SECONDS - start))} s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL (${beside_seconds:-$((SECONDS - start))} s)"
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

# A step beside the rest leaves its log, status and seconds in build/ci/, and
# its summary line gives those seconds.
background() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  echo "$? $((SECONDS - start))" >"build/ci/$name.status"
}

background_result() {
  local name=$1
  local status seconds
  cat "build/ci/$name.log"
  read -r status seconds 2>/dev/null <"build/ci/$name.status" || status=missing
  beside_seconds=${seconds:-?}
  [ "$status" = 0 ]
}

mkdir -p build/ci
rm -f build/ci/*.status

# Cores in three fixed groups, 15 in all: 6 for release 1.0's checks and flow,
# 4 for the function checks of the patched copies (release 1.1's, then release
# 2.0's) and 5 for release 2.1's flow and early sign-off.
jobs=${CI_JOBS:-6}
copy_jobs=${CI_COPY_JOBS:-4}
grade_cores=${CI_GRADE_CORES:-5}

# Both of release 2.1's groups read its patched copy, so it is written first.
step grade-source make --no-print-directory grade-source

eco_function() {
  make --no-print-directory eco-source &&
    signoff_step build/ci/eco_signoff.log signoff/omolon_l1i_eco.toml \
      --only lock,design,bench -j "$copy_jobs" --out build/signoff/ci-eco
}

grade_function() {
  signoff_step build/ci/grade_function_signoff.log signoff/omolon_l1i_1ghz.toml \
    --only lock,design,bench,coverage,mutants -j "$copy_jobs" --out build/signoff/ci-grade-function
}

grade_place() {
  make --no-print-directory grade-ci-place GRADE_CORES="$grade_cores"
}

grade_floorplan() {
  make --no-print-directory grade-check-floorplan GRADE_CORES="$grade_cores" \
    CHECK_ODB=build/flow/results/asap7/omolon_l1i/grade/3_3_place_gp.odb
}

# A failed placement may leave an older database behind, which is not judged.
grade_early() {
  local placed=missing
  read -r placed _ 2>/dev/null <build/ci/grade-global-place.status
  if [ "$placed" != 0 ]; then
    echo "not run: release 2.1's global placement did not pass"
    return 1
  fi
  signoff_step build/ci/grade_early_signoff.log signoff/omolon_l1i_1ghz.toml \
    --early build/flow/results/asap7/omolon_l1i/grade/3_3_place_gp.odb -j "$grade_cores" \
    --out build/signoff/ci-grade-early
}

(
  background eco-function eco_function
  background grade-function grade_function
) &
copy_pid=$!

(
  background grade-global-place grade_place
  background grade-floorplan grade_floorplan
  background grade-early grade_early
) &
grade_pid=$!

step function signoff_step build/ci/function.log signoff/omolon_l1i.toml \
  --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-function
step reset-x python3 scripts/x_after_reset.py
step global-place make --no-print-directory ci-place FLOW_CORES="$jobs"
step floorplan make --no-print-directory check-floorplan \
  CHECK_ODB=build/flow/results/asap7/omolon_l1i/base/3_3_place_gp.odb
step early signoff_step build/ci/early.log signoff/omolon_l1i.toml \
  --early build/flow/results/asap7/omolon_l1i/base/3_3_place_gp.odb -j "$jobs" --out build/signoff/ci-early

wait "$copy_pid" "$grade_pid"
for name in eco-function grade-function grade-global-place grade-floorplan grade-early; do
  step "$name" background_result "$name"
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
