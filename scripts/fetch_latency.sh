#!/usr/bin/env bash
# Usage: scripts/fetch_latency.sh [PROJECT_TREE]; FETCH_MAX sets the limit in cycles.
set -euo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$script_dir/..}" && pwd)
build=${BUILD_DIR:-$(cd "$script_dir/.." && pwd)/build/checks/fetch_latency}
limit=${FETCH_MAX:?FETCH_MAX is not set}
fail() {
  echo "FETCH-LATENCY FAIL: $*"
  exit 1
}
rm -rf "$build"
mkdir -p "$build"

# SOURCES
# The top's RTL, the cell and SRAM models and the self-checking bench, with the monitor
# bound into every tile.
design="$root/designs/ftk_top.json"
[ -f "$design" ] || fail "$design does not exist"
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
' "$design")
for file in "${files[@]}"; do
  [ -f "$root/$file" ] || fail "$file is listed in designs/ftk_top.json but missing"
done

# BUILD AND RUN
if ! verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --top-module ftk_tb \
    --Mdir "$build/obj" -o ftk_tb "${files[@]/#/$root/}" "$root"/tb/models/*.v "$script_dir/fetch_latency_monitor.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "the bench does not build (log: $build/build.log)"
fi
(cd "$root" && "$build/obj/ftk_tb" +test=workload) > "$build/run.log" 2>&1 || true
grep -q '^BENCH PASS' "$build/run.log" || fail "the workload run did not pass (log: $build/run.log)"

# VERDICT
# Every tile must have fetched, with each descriptor matched to a request.
grep '^FETCH-LATENCY ' "$build/run.log" | tee "$build/figures.txt"
awk -v limit="$limit" '
  /^FETCH-LATENCY .* fetches [0-9]+ shortest -?[0-9]+ longest -?[0-9]+ orphans [0-9]+$/ {
    tiles++
    if ($4 == 0) { print "FETCH-LATENCY FAIL: " $2 " made no fetch"; bad = 1 }
    if ($10 != 0) { print "FETCH-LATENCY FAIL: " $2 " saw " $10 " descriptors without a request"; bad = 1 }
    if ($8 > worst) worst = $8
    if (best == "" || $6 < best) best = $6
    next
  }
  { print "FETCH-LATENCY FAIL: unparsed line: " $0; bad = 1 }
  END {
    if (tiles != 8) { print "FETCH-LATENCY FAIL: " tiles + 0 " tiles reported, not 8"; exit 1 }
    if (bad) exit 1
    if (worst > limit) { printf "FETCH-LATENCY FAIL: %d cycles from request to descriptor, over %d\n", worst, limit; exit 1 }
    printf "FETCH-LATENCY PASS: %d to %d cycles from request to descriptor, at most %d\n", best, worst, limit
  }
' "$build/figures.txt"
