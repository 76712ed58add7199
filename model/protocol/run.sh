#!/usr/bin/env bash
set -u

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="${PROTOCOL_BUILD:-$root/build/protocol}"
limit="${PROTOCOL_LIMIT:-300}"
threads=2

if ! command -v rumur >/dev/null 2>&1; then
  echo "rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$out"

# the message model runs to an end state, and the pipeline model runs on and
# reports a state that only repeats itself
models="messages:stuck bank_pipeline:stuttering"

passed=0
failed=0
for item in $models; do
  name="${item%%:*}"
  deadlock="${item##*:}"
  log="$out/$name.log"

  if ! rumur --threads "$threads" --pack-state off \
       --deadlock-detection "$deadlock" \
       --output "$out/$name.c" "$here/$name.m" >"$log" 2>&1; then
    echo "$name: FAIL (rumur, see $log)"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "$name: FAIL (compile, see $log)"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$limit" stdbuf -oL "$out/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 \
            | awk '{print $1 " states, " $3 " rules"}')

  if [ "$status" -eq 124 ]; then
    sofar=$(grep -oE '[0-9]+ states explored' "$log" | tail -1)
    echo "$name: TIMEOUT after ${limit} s, ${sofar:-no states explored}"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ]; then
    reason=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -z "$reason" ] && reason=$(grep 'not hit' "$log" | head -1 | sed 's/^[[:space:]]*//')
    echo "$name: FAIL, ${summary:-no summary}, ${seconds} s, ${reason:-see $log}"
    failed=$((failed + 1))
  else
    echo "$name: PASS, $summary, ${seconds} s"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
