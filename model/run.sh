#!/bin/bash
# Model-check the protocol and pipeline models; with --bad, check that every bad variant fails as listed.
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"
threads=2
limit=300

# The pipeline model at its full size runs past the limit, so it is checked in two parts; one bad
# variant needs a third fetch-queue entry.
sizes() {
  case $1 in
    full) ;;
    three_lines) echo DISABLE_COUNT=0 ;;
    with_disable) echo LINE_COUNT=2 ;;
    three_entries) echo FQ_DEPTH=3 LINE_COUNT=2 DISABLE_COUNT=0 ;;
    *) echo "unknown size $1" >&2; return 1 ;;
  esac
}

# name, model, switch set to true (none for the model as written), size, expected result; the two
# checker threads race, so a variant that breaks two properties at one depth lists both messages
check() {
  local name=$1
  local model=$2
  local switch=$3
  local size=$4
  local expect=$5
  local base=$out/$name
  local settings
  local setting

  if [ "$switch" = none ]; then
    cp "model/$model.m" "$base.m"
  else
    sed "s/^\(  $switch: \)false;/\1true;/" "model/$model.m" > "$base.m"
    if ! grep -q "^  $switch: true;" "$base.m"; then
      echo "$name: model/$model.m has no switch $switch"
      return 1
    fi
  fi

  settings=$(sizes "$size") || return 1
  for setting in $settings; do
    sed -i "s/^\(  ${setting%=*}: \)[0-9]*;/\1${setting#*=};/" "$base.m"
    if ! grep -q "^  ${setting%=*}: ${setting#*=};" "$base.m"; then
      echo "$name: model/$model.m has no constant ${setting%=*}"
      return 1
    fi
  done

  if ! rumur --threads "$threads" --pack-state off --output "$base.c" "$base.m"; then
    echo "$name: FAIL, rumur did not translate the model"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$base" "$base.c" -lpthread; then
    echo "$name: FAIL, the checker did not compile"
    return 1
  fi

  local start=$SECONDS
  local status=0
  timeout "$limit" "./$base" > "$base.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$base.log" | tail -1)

  if [ "$status" = 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    return 1
  fi
  if [ -z "$states" ]; then
    echo "$name: FAIL, checker gave no state count (exit $status)"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" != 0 ] || ! grep -q "No error found" "$base.log"; then
      echo "$name: FAIL, $(awk '/error trace for the error/ { getline; getline; print; exit } /violated/ { print; exit }' "$base.log")"
      return 1
    fi
  else
    if [ "$status" = 0 ] || ! grep -qE "$expect" "$base.log"; then
      echo "$name: FAIL, expected \"$expect\" (exit $status)"
      return 1
    fi
  fi
  printf '%-50s %-6s %10s states %5s s\n' "$name" ok "$states" "$seconds" | tee -a "$summary"
}

summary=$out/summary${1:+_bad}.txt
: > "$summary"
failed=0

if [ "${1:-}" != --bad ]; then
  check protocol protocol none full pass || failed=1
  check pipeline_three_lines pipeline none three_lines pass || failed=1
  check pipeline_with_disable pipeline none with_disable pass || failed=1
else
  while read -r model switch size expect; do
    [ -z "$model" ] && continue
    check "${model}_${switch,,}" "$model" "$switch" "$size" "$expect" || failed=1
  done <<'EOF'
protocol BUG_JOIN_SQUASHED_MISS full invariant "no join to a squashed miss entry" failed
protocol BUG_L2_STALE_DATA full stale block after the snoop acknowledge|invariant "no stale line held after the acknowledge" failed
protocol BUG_SNOOP_MISSES_MISS_ENTRY full invariant "no stale line held after the acknowledge" failed
protocol BUG_FREE_SQUASHED_MISS full refill beat for an idle miss entry
protocol BUG_CREDIT_BURST_AFTER_RESET full invariant "snoop credits conserved" failed
protocol BUG_RESET_KEEPS_PENDING_SNOOPS full liveness property "all work drains" violated
protocol BUG_RESPONSE_ANY_ORDER full response out of request order
pipeline BUG_NO_R1_BYPASS three_lines invariant "no waiter for a half already in the buffer" failed
pipeline BUG_NO_BUFFER_JOIN three_lines invariant "no waiter for a half already in the buffer" failed
pipeline BUG_NO_VICTIM_CLEAR three_lines invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_JOIN_SQUASHED_MISS three_lines invariant "no join to a squashed miss entry" failed
pipeline BUG_FILL_NO_WAIT three_lines invariant "no fill while a first lookup is due" failed
pipeline BUG_FILL_IGNORES_LOOKUP three_entries invariant "no fill while a first lookup is due" failed
pipeline BUG_FILL_WAITS_PARKED three_lines deadlock
pipeline BUG_FILL_IGNORES_S2 three_lines invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_SNOOP_READS_DURING_FILL_WRITE three_lines invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_ENABLE_UNSAMPLED with_disable invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_L2_STALE_DATA three_lines stale block after the snoop acknowledge|invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_CREDIT_AT_ARRIVAL three_lines invariant "snoop credits conserved" failed
pipeline BUG_WAKE_BEFORE_PARK three_lines deadlock
pipeline BUG_YOUNGER_PASSES_WAITING three_lines invariant "lookups keep request order" failed
pipeline BUG_SNOOP_CLEARS_FIRST_WAY with_disable invariant "valid way holds its own line, not stale after the acknowledge" failed
EOF
fi

exit "$failed"
