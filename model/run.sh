#!/bin/bash
# Model-check the protocol and pipeline models; with --bad, check that every bad variant fails as listed.
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"
threads=2
limit=300

# name, model, switch set to true (none for the model as written), expected result
check() {
  local name=$1
  local model=$2
  local switch=$3
  local expect=$4
  local base=$out/$name

  if [ "$switch" = none ]; then
    cp "model/$model.m" "$base.m"
  else
    sed "s/^\(  $switch: \)false;/\1true;/" "model/$model.m" > "$base.m"
    if ! grep -q "^  $switch: true;" "$base.m"; then
      echo "$name: model/$model.m has no switch $switch"
      return 1
    fi
  fi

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
    if [ "$status" = 0 ] || ! grep -qF "$expect" "$base.log"; then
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
  check protocol protocol none pass || failed=1
  check pipeline pipeline none pass || failed=1
else
  while read -r model switch expect; do
    [ -z "$model" ] && continue
    check "${model}_${switch,,}" "$model" "$switch" "$expect" || failed=1
  done <<'EOF'
protocol BUG_JOIN_SQUASHED_MISS invariant "no join to a squashed miss entry" failed
protocol BUG_L2_STALE_DATA stale block after the snoop acknowledge
protocol BUG_SNOOP_MISSES_MISS_ENTRY invariant "no stale line held after the acknowledge" failed
protocol BUG_FREE_SQUASHED_MISS refill beat for an idle miss entry
protocol BUG_CREDIT_BURST_AFTER_RESET invariant "snoop credits conserved" failed
protocol BUG_RESET_KEEPS_PENDING_SNOOPS liveness property "all work drains" violated
protocol BUG_RESPONSE_ANY_ORDER response out of request order
pipeline BUG_NO_R1_BYPASS invariant "no waiter for a half already in the buffer" failed
pipeline BUG_NO_BUFFER_JOIN invariant "no waiter for a half already in the buffer" failed
pipeline BUG_NO_VICTIM_CLEAR invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_JOIN_SQUASHED_MISS invariant "no join to a squashed miss entry" failed
pipeline BUG_FILL_NO_WAIT invariant "a fill never delays an accepted request" failed
pipeline BUG_FILL_WAITS_PARKED deadlock
pipeline BUG_FILL_IGNORES_S2 invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_SNOOP_READS_DURING_FILL_WRITE invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_ENABLE_UNSAMPLED invariant "valid way holds its own line, not stale after the acknowledge" failed
pipeline BUG_L2_STALE_DATA stale block after the snoop acknowledge
pipeline BUG_CREDIT_AT_ARRIVAL invariant "snoop credits conserved" failed
pipeline BUG_WAKE_BEFORE_PARK deadlock
EOF
fi

exit "$failed"
