#!/usr/bin/env bash
# Builds the tile testbench and runs it on cases written by the reference model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tile/unit}
contexts=${CONTEXTS:-6}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --assert \
  --x-assign unique --x-initial unique -GCONTEXTS="$contexts" \
  --top-module ftk_tile_tb -Mdir "$build/obj" -o ftk_tile_tb \
  "$root/rtl/ftk_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/rtl/ftk_clock_gate.sv" \
  "$root"/rtl/ftk_tile_*.sv "$root/rtl/ftk_tile.sv" "$root/tests/unit/tile/ftk_tile_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

# name seed frames tracks settings early-row early-frame track-rows bench-arguments
cases=(
  "plain 1 2 24 0x08030610 0 -1 - +row_cycles=4"
  "settings 2 2 24 0x96010928 0 -1 - +row_cycles=2"
  "early 3 2 20 0x08030610 60 -1 - +row_cycles=4"
  "early_rows 5 3 16 0x08030610 40 1 33:41 +row_cycles=3"
  "edges 6 3 24 0x7f1f0000 0 -1 - +row_cycles=1"
  "loaded 4 1 64 0x40020710 0 -1 - +row_cycles=0 +grant_gap=0 +valid_gap=0 +ready_gap=0"
  "stalls 7 2 24 0x08030610 0 -1 - +row_cycles=6 +grant_gap=40 +valid_gap=60 +ready_gap=70"
)

status=0
for line in "${cases[@]}"; do
  read -r name seed frames tracks settings early early_frame rows args <<< "$line"
  dir="$build/case_$name"
  extra=()
  [ "$rows" != "-" ] && extra=(--rows "$rows" --drift 190)
  python3 "$root/tests/unit/tile/make_tile_case.py" --out "$dir" --seed "$seed" --frames "$frames" \
    --tracks "$tracks" --settings "$settings" --early-row "$early" --early-frame "$early_frame" \
    "${extra[@]}" > "$dir.gen.log"
  log="$build/run_$name.log"
  # shellcheck disable=SC2086
  "$build/obj/ftk_tile_tb" +case="$dir" +seed="$seed" $args > "$log" 2>&1 || true
  echo "$name: $(tail -n 1 "$dir.gen.log" | sed 's/^case [^:]*: //'); $(grep -h 'passed,' "$log" | tail -n 1)"
  grep -h '^FIGURE\|^ERROR\|Assertion\|%Error' "$log" | head -n 8 || true
  grep -q '^TEST PASS' "$log" || status=1
done

# Four-state run of the first case: no control output may be unknown after reset.
iverilog -g2012 -gno-assertions -s ftk_tile_tb -o "$build/tile_tb.vvp" \
  "$root/rtl/ftk_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/rtl/ftk_clock_gate.sv" \
  "$root"/rtl/ftk_tile_*.sv "$root/rtl/ftk_tile.sv" "$root/tests/unit/tile/ftk_tile_tb.sv" \
  > "$build/icarus_build.log" 2>&1 || { tail -n 30 "$build/icarus_build.log"; exit 1; }
log="$build/run_icarus.log"
vvp -n "$build/tile_tb.vvp" +case="$build/case_plain" +row_cycles=4 > "$log" 2>&1 || true
echo "plain, four-state: $(grep -h 'passed,' "$log" | tail -n 1)"
grep -h '^ERROR' "$log" | head -n 8 || true
grep -q '^TEST PASS' "$log" || status=1
exit $status
