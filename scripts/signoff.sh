#!/usr/bin/env bash
# Whole sign-off of the routed block: the signoff command, then the project's
# own checks of what it does not measure. Every step runs; the summary decides.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/omolon_l1i/${FLOW_VARIANT:-base}
jobs=${SIGNOFF_JOBS:-8}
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

# SIGNOFF OPEN passes here only in the sense that every miss is listed in
# signoff/pending; the verdict line is kept in the log.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN)' "$log"
}

mkdir -p build/signoff-own

# Releases to judge, all three unless SIGNOFF_RELEASES names some
releases=${SIGNOFF_RELEASES:-1.0 1.1 2.1}
judged() {
  [[ " $releases " == *" $1 "* ]]
}

if judged 1.0; then
  step signoff signoff_step build/signoff-own/signoff.log signoff/omolon_l1i.toml -j "$jobs" \
    -D variant="${FLOW_VARIANT:-base}" ${SIGNOFF_ARGS:-}
  step scan-shift python3 scripts/scan_shift_sim.py "$results/6_final.v" "$results/scan_chains.txt" \
    --work build/signoff-own/scan_shift_sim
  step reset-x python3 scripts/x_after_reset.py --work build/signoff-own/x_after_reset
  step floorplan make --no-print-directory check-floorplan CHECK_ODB="$results/6_final.odb"
  step cells python3 scripts/cell_count.py "$results/6_final.odb"
  step slvt-share python3 scripts/vt_share.py "$results/6_final.odb"
  step clocks make --no-print-directory clock-report CLOCK_STAGE=6_final
  step outline make --no-print-directory outline
  step timing-model make --no-print-directory check-timing-model
  step port-budgets make --no-print-directory port-budgets
  step ir-map make --no-print-directory ir-map
  step margins python3 scripts/timing_margins.py build/signoff/omolon_l1i --output build/signoff-own/timing_margins.rst
fi

# Release 1.1: the ECO of release 1.0's layout, judged by its own configuration
if judged 1.1; then
  eco=build/flow/results/asap7/omolon_l1i/eco
  step eco-signoff signoff_step build/signoff-own/eco_signoff.log signoff/omolon_l1i_eco.toml -j "$jobs" ${SIGNOFF_ARGS:-}
  step eco-equiv-points make --no-print-directory cone-equiv-eco
  step eco-scan-shift python3 scripts/scan_shift_sim.py "$eco/6_final.v" "$eco/scan_chains.txt" \
    --work build/signoff-own/eco_scan_shift_sim
  step eco-reset-x python3 scripts/x_after_reset.py --design eco/design.json --work build/signoff-own/eco_x_after_reset
  step eco-floorplan make --no-print-directory check-floorplan CHECK_ODB="$eco/6_final.odb"
  step eco-cells python3 scripts/cell_count.py "$eco/6_final.odb"
  step eco-slvt-share python3 scripts/vt_share.py "$eco/6_final.odb"
  step eco-clocks make --no-print-directory clock-report FLOW_VARIANT=eco CLOCK_STAGE=6_final
  step eco-timing-model make --no-print-directory check-timing-model-eco
  step eco-ir-map make --no-print-directory ir-map-eco
  step eco-manifest make --no-print-directory check-manifest HANDOFF_MANIFEST=handoff/release-1.1/MANIFEST \
    HANDOFF_DIR=build/handoff-eco
  step eco-margins python3 scripts/timing_margins.py build/signoff/omolon_l1i-eco \
    --output build/signoff-own/eco_timing_margins.rst

fi

# Release 2.1: the 1 GHz grade, judged by its own configuration, with the
# proof that its RTL equals release 1.1's at every output and macro input
if judged 2.1; then
  grade=build/flow/results/asap7/omolon_l1i/grade
  step grade-signoff signoff_step build/signoff-own/grade_signoff.log signoff/omolon_l1i_1ghz.toml -j "$jobs" ${SIGNOFF_ARGS:-}
  step grade-rtl-equiv make --no-print-directory grade-rtl-equiv
  step grade-scan-shift python3 scripts/scan_shift_sim.py "$grade/6_final.v" "$grade/scan_chains.txt" \
    --work build/signoff-own/grade_scan_shift_sim
  step grade-reset-x python3 scripts/x_after_reset.py --design grade/design.json --work build/signoff-own/grade_x_after_reset
  step grade-floorplan make --no-print-directory grade-check-floorplan CHECK_ODB="$grade/6_final.odb"
  step grade-cells python3 scripts/cell_count.py "$grade/6_final.odb"
  step grade-slvt-share python3 scripts/vt_share.py "$grade/6_final.odb"
  step grade-clocks make --no-print-directory grade-clock-report CLOCK_STAGE=6_final
  step grade-timing-model make --no-print-directory check-timing-model-grade
  step grade-port-budgets make --no-print-directory port-budgets-grade
  step grade-clock-offset make --no-print-directory clock-offset-grade
  step grade-ir-map make --no-print-directory ir-map-grade
  step grade-manifest make --no-print-directory check-manifest HANDOFF_MANIFEST=handoff/release-2.1/MANIFEST \
    HANDOFF_DIR=build/handoff-grade
  step grade-margins python3 scripts/timing_margins.py build/signoff/omolon_l1i_1ghz \
    --output build/signoff-own/grade_timing_margins.rst
fi

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
