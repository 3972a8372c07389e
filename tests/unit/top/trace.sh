#!/usr/bin/env bash
# Builds the project bench with the frame trace bound into the top and runs one bench run.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)

# An optional argument names another checkout to run, such as a patched copy.
root=$(cd "${1:-$(dirname "$0")/../../..}" && pwd)
build=${BUILD_DIR:-$root/build/top/trace}
mkdir -p "$build"

files=$(python3 -c "import json; d = json.load(open('$root/designs/ftk_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
(cd "$root" && verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --assert \
  --top-module ftk_tb -Mdir "$build/obj" -o ftk_tb_trace \
  $files tb/models/*.v "$here/ftk_top_frame_trace.sv") > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; exit 1; }

log="$build/${TEST:-early_sof}.log"
(cd "$root" && "$build/obj/ftk_tb_trace" +test="${TEST:-early_sof}" +seed="${SEED:-1}" +period_ns=1.0) > "$log" 2>&1 || true
grep -h '^early_sof:\|^ERROR\|%Error\|^BENCH' "$log" | head -n 20 || true
grep -q '^BENCH PASS' "$log"
