#!/usr/bin/env bash
set -euo pipefail

# An optional argument names another project tree, for example a copy with a fault.
script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$script_dir/..}" && pwd)
build=${BUILD_DIR:-$(cd "$script_dir/.." && pwd)/build/x_after_reset}
# Minimum reset lengths from the specification, section Resets.
core_reset_cycles=${CORE_RESET_CYCLES:-5}
cfg_reset_cycles=${CFG_RESET_CYCLES:-4}
mkdir -p "$build"

# DESIGN FILES
design="$root/designs/ftk_top.json"
if [ ! -f "$design" ]; then
  echo "X-AFTER-RESET MISSING: $design does not exist, so there is no ftk_top to simulate"
  exit 2
fi
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
' "$design")
missing=()
for file in "${files[@]}"; do
  [ -f "$root/$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "X-AFTER-RESET MISSING: ${missing[*]} listed in designs/ftk_top.json but not present"
  exit 2
fi
if ! grep -qs '^\s*module\s\+ftk_top\b' "${files[@]/#/$root/}"; then
  echo "X-AFTER-RESET MISSING: no module ftk_top in the files of designs/ftk_top.json"
  exit 2
fi

# BUILD
# Icarus cannot parse property implication (|->), so the RTL is copied with every
# concurrent assertion blanked out, keeping line numbers. Assertions are checked
# by the Verilator runs, not here.
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
sources=()
for file in "${files[@]}"; do
  copy="$build/rtl/$(basename "$file")"
  python3 - "$root/$file" "$copy" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
out = []
position = 0
for match in re.finditer(r"\bassert\s+property\b", text):
    if match.start() < position:
        continue
    depth = 0
    index = match.end()
    in_string = False
    while index < len(text):
        char = text[index]
        if in_string:
            if char == "\\":
                index += 1
            elif char == '"':
                in_string = False
        elif char == '"':
            in_string = True
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            break
        index += 1
    out.append(text[position:match.start()])
    out.append(re.sub(r"[^\n]", " ", text[match.start():index + 1]))
    position = index + 1
out.append(text[position:])
open(sys.argv[2], "w").write("".join(out))
PY
  sources+=("$copy")
done
if ! iverilog -g2012 -gno-assertions -s sim_x_after_reset_tb -o "$build/x_after_reset.vvp" \
    "${sources[@]}" "$root"/tb/models/*.v "$script_dir/sim_x_after_reset_tb.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "X-AFTER-RESET FAIL: ftk_top does not build in Icarus (log: $build/build.log)"
  exit 1
fi

# RUN
vvp -n "$build/x_after_reset.vvp" +core_reset_cycles="$core_reset_cycles" +cfg_reset_cycles="$cfg_reset_cycles" \
  > "$build/run.log" 2>&1 || true
grep -v '^VCD\|finish called' "$build/run.log" | tail -n 15
if tail -n 3 "$build/run.log" | grep -q '^X-AFTER-RESET PASS'; then
  exit 0
fi
grep -q '^X-AFTER-RESET' "$build/run.log" || echo "X-AFTER-RESET FAIL: the simulation ended without a verdict"
exit 1
