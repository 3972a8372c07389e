#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/unit}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
verilator_flags=(--binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
  --no-sched-zero-delay --x-assign unique --x-initial unique)
status=0

# Prints the verdict and figures of one log and records a failure.
report() {
  echo "$1: $(grep -h '^TEST' "$2" | tail -n 1)"
  grep -h '^FIGURE\|^ERROR' "$2" | head -n 20 || true
  grep -q '^TEST PASS' "$2" || status=1
}

# WRAPPERS, VERILATOR AND ICARUS
wrappers=("$root/rtl/ftk_sram_256x128.sv" "$root/rtl/ftk_sram_256x64.sv" "$root/rtl/ftk_clock_gate.sv"
  "$root/rtl/ftk_sync.sv" "$root/rtl/ftk_reset_sync.sv" "$root"/tb/models/*.v "$root/tests/unit/infra/ftk_wrappers_tb.sv")
verilator "${verilator_flags[@]}" --top-module ftk_wrappers_tb -Mdir "$build/wrappers" -o ftk_wrappers_tb \
  "${wrappers[@]}" > "$build/wrappers_build.log" 2>&1 || { tail -n 20 "$build/wrappers_build.log"; exit 1; }
"$build/wrappers/ftk_wrappers_tb" +seed=1 > "$build/wrappers_verilator.log" 2>&1 || true
report "wrappers, Verilator" "$build/wrappers_verilator.log"
iverilog -g2012 -s ftk_wrappers_tb -o "$build/wrappers.vvp" "${wrappers[@]}" > "$build/wrappers_icarus_build.log" 2>&1 || { tail -n 20 "$build/wrappers_icarus_build.log"; exit 1; }
vvp -n "$build/wrappers.vvp" +seed=1 > "$build/wrappers_icarus.log" 2>&1 || true
report "wrappers, Icarus" "$build/wrappers_icarus.log"

# REGISTER FILE AND CROSSINGS
verilator "${verilator_flags[@]}" --top-module ftk_cfg_tb -Mdir "$build/cfg" -o ftk_cfg_tb \
  "$root/rtl/ftk_pkg.sv" "$root/rtl/ftk_sync.sv" "$root/rtl/ftk_cfg_crossing.sv" "$root/rtl/ftk_cfg.sv" \
  "$root/tests/unit/infra/ftk_cfg_tb.sv" > "$build/cfg_build.log" 2>&1 || { tail -n 20 "$build/cfg_build.log"; exit 1; }
for seed in $seeds; do
  log="$build/cfg_seed$seed.log"
  "$build/cfg/ftk_cfg_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  report "ftk_cfg, 5 ns and 1 ns, seed $seed" "$log"
done

# The core clock slower than cfg_clk exercises the wait for a low acknowledge,
# which the nominal ratio never needs. The held-word timing check is off here
# because the restart wait after a core reset is sized for the nominal clocks.
log="$build/cfg_slow_core.log"
"$build/cfg/ftk_cfg_tb" +seed=7 +core_half_ps=3500 +rounds=1 +check_hold=0 +verilator+seed+7 +verilator+rand+reset+2 > "$log" 2>&1 || true
report "ftk_cfg, 5 ns and 7 ns, seed 7" "$log"

exit $status
