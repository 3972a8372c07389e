#!/usr/bin/env bash
# Usage: scripts/rate_contexts.sh [PROJECT_TREE]; RATE_CONTEXTS lists the counts, RATE_MAX sets the limit.
set -euo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$script_dir/..}" && pwd)
build=${BUILD_DIR:-$(cd "$script_dir/.." && pwd)/build/checks}
counts=${RATE_CONTEXTS:?RATE_CONTEXTS is not set}
limit=${RATE_MAX:?RATE_MAX is not set}
seconds=${RATE_SECONDS:-600}
# Full load is 512 tracks a frame.
frame_limit=$(awk -v limit="$limit" 'BEGIN { printf "%g", 512 * limit }')
fail() {
  echo "RATE-CONTEXTS FAIL: $*"
  exit 1
}

# SOURCES
design="$root/designs/ftk_top.json"
[ -f "$design" ] || fail "$design does not exist"
mapfile -t rtl < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))
' "$design")
mapfile -t bench < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))
' "$design")
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$root/$file" ] || fail "$file is listed in designs/ftk_top.json but missing"
done

# The count is set as the default of the tile's parameter, so it holds only while the
# top instantiates the tile without an override.
if grep -q '^\s*ftk_tile\s*#' "$root/rtl/ftk_top.sv"; then
  fail "ftk_top sets the tile's parameters, so a new default would not reach the tiles"
fi

# BUILD AND RUN AT EACH COUNT
# The flags and run arguments are those of the sign-off bench, so that the figure at
# the default count matches the bench's own.
over=()
slow=()
for count in $counts; do
  work="$build/rate_contexts_$count"
  rm -rf "$work"
  mkdir -p "$work"

  sources=()
  for file in "${rtl[@]}"; do
    mkdir -p "$work/$(dirname "$file")"
    cp "$root/$file" "$work/$file"
    sources+=("$work/$file")
  done
  tile="$work/rtl/ftk_tile.sv"
  [ -f "$tile" ] || fail "rtl/ftk_tile.sv is not in designs/ftk_top.json"
  sed -i -E "s/^(\s*parameter int CONTEXTS = )[0-9]+\s*$/\1$count/" "$tile"
  if [ "$(grep -cE "^\s*parameter int CONTEXTS = $count\s*$" "$tile")" != 1 ]; then
    fail "no single default of CONTEXTS in rtl/ftk_tile.sv to set to $count"
  fi

  if ! verilator --binary --timing --timescale 1ns/1ps --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --top-module ftk_tb \
      --Mdir "$work/obj" -o ftk_tb "${sources[@]}" "${bench[@]/#/$root/}" "$root"/tb/models/*.v \
      > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "the bench does not build at CONTEXTS $count (log: $work/build.log)"
  fi

  started=$(date +%s)
  status=0
  (cd "$root" && timeout "$seconds" "$work/obj/ftk_tb" +verilator+seed+1 +test=workload +period_ns=1.0) \
    > "$work/run.log" 2>&1 || status=$?
  took=$(( $(date +%s) - started ))
  if [ "$status" = 124 ]; then
    fail "the workload run at CONTEXTS $count passed $seconds s (log: $work/run.log)"
  fi

  # Figures and verdict
  # A run over a limit ends in BENCH FAIL with its rate errors alone. Any other error,
  # or a run without a verdict, stops the check.
  figure=$(sed -n 's/^FIGURE cycles_per_track \([0-9][0-9.]*\)$/\1/p' "$work/run.log")
  [ -n "$figure" ] || fail "no figure in the workload run at CONTEXTS $count (log: $work/run.log)"
  period=$(sed -n 's/^workload: steady frame period \([0-9][0-9.]*\) cycles, \([0-9][0-9.]*\) cycles per track, .*$/\1 \2/p' \
    "$work/run.log")
  [ "$(wc -w <<< "$period")" = 2 ] || fail "no steady frame period in the workload run at CONTEXTS $count (log: $work/run.log)"
  read -r period period_per_track <<< "$period"
  if ! grep -q '^BENCH PASS$' "$work/run.log"; then
    rate_errors='cycles per track at full load\|cycles per frame in the steady state at full load'
    others=$(grep '^ERROR: ' "$work/run.log" | grep -vc "$rate_errors" || true)
    misses=$(grep '^ERROR: ' "$work/run.log" | grep -c "$rate_errors" || true)
    if [ "$others" != 0 ] || ! grep -q "^BENCH FAIL: $misses errors\$" "$work/run.log"; then
      grep '^ERROR: \|^%Error\|^BENCH' "$work/run.log" | head -n 10
      fail "the workload run at CONTEXTS $count failed apart from its rate (log: $work/run.log)"
    fi
  fi

  if awk -v figure="$figure" -v limit="$limit" 'BEGIN { exit !(figure > limit) }'; then
    echo "RATE-CONTEXTS $count: $figure cycles per track, over $limit ($took s)"
    over+=("$count")
  else
    echo "RATE-CONTEXTS $count: $figure cycles per track, at most $limit ($took s)"
  fi
  if awk -v period="$period" -v limit="$frame_limit" 'BEGIN { exit !(period > limit) }'; then
    echo "RATE-CONTEXTS $count: steady frame period $period cycles ($period_per_track per track), over $frame_limit"
    slow+=("$count")
  else
    echo "RATE-CONTEXTS $count: steady frame period $period cycles ($period_per_track per track), at most $frame_limit"
  fi
done

# VERDICT
if [ ${#over[@]} -gt 0 ] && [ ${#slow[@]} -gt 0 ]; then
  fail "more than $limit cycles per track at CONTEXTS ${over[*]}, and a steady frame period over $frame_limit cycles at CONTEXTS ${slow[*]}"
elif [ ${#over[@]} -gt 0 ]; then
  fail "more than $limit cycles per track at CONTEXTS ${over[*]}"
elif [ ${#slow[@]} -gt 0 ]; then
  fail "a steady frame period over $frame_limit cycles at CONTEXTS ${slow[*]}"
fi
echo "RATE-CONTEXTS PASS: at most $limit cycles per track at CONTEXTS $(echo $counts), steady frame period at most $frame_limit cycles"
