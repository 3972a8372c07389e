#!/usr/bin/env bash
# Builds the top-level smoke testbench with the real tiles and runs one small model case.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/top/unit}
mkdir -p "$build"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/ftk_top.json'))['files']))")
(cd "$root" && verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --assert \
  --top-module ftk_top_smoke_tb -Mdir "$build/obj" -o ftk_top_smoke_tb \
  $files tb/models/*.v tests/unit/top/ftk_top_smoke_tb.sv) > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; exit 1; }

# CASE names a project case under tests/cases instead of the small one written here.
if [ -n "${CASE:-}" ]; then
  case_dir="$root/tests/cases/$CASE"
else
  case_dir="$build/case"
  python3 "$root/tests/unit/top/make_top_case.py" --out "$case_dir" --seed "${SEED:-31}"
fi
log="$build/run.log"
"$build/obj/ftk_top_smoke_tb" +case="$case_dir" > "$log" 2>&1 || true
grep -h '^frame\|^readies\|cycles per track\|words seen\|^ERROR\|Assertion\|%Error' "$log" | head -n 20 || true
grep -q '^TEST PASS' "$log"
