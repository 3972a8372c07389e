#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh ftk_tile TILE.odb TILE_STITCH.txt
#        scripts/scan_shift.sh ftk_top TOP.odb TOP_STITCH.txt TILE.odb TILE_STITCH.txt
set -euo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$script_dir/.." && pwd)
level=${1:-}
cells=$FLOW_HOME/platforms/asap7/verilog
fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

# INPUTS
case "$level" in
  ftk_tile) [ $# -eq 3 ] || fail "ftk_tile takes a database and its stitch record" ;;
  ftk_top) [ $# -eq 5 ] || fail "ftk_top takes its database and stitch record, then the tile's" ;;
  *) fail "the level must be ftk_tile or ftk_top, not '$level'" ;;
esac
for file in "${@:2}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
[ -d "$cells/stdcell" ] || fail "no cell models under $cells/stdcell"
build=${BUILD_DIR:-$root/build/checks/scan_$level}
rm -rf "$build"
mkdir -p "$build"

# CHAIN LENGTHS
# The stitch record has one line per chain, as the flow's stitch stage writes it.
read_record() {
  awk -v file="$1" '
    /^chain +[0-9]+ +[a-z_]+ +[0-9]+ flops / { print $2, $4; next }
    /^[[:space:]]*$/ { next }
    { printf "unparsed line %d of %s: %s\n", NR, file, $0 > "/dev/stderr"; bad = 1 }
    END { exit bad }
  ' "$1"
}
tile_record=$([ "$level" = ftk_tile ] && echo "$3" || echo "$5")
read_record "$tile_record" > "$build/tile_chains.txt" || fail "the tile's stitch record cannot be read"
[ "$(wc -l < "$build/tile_chains.txt")" -eq 2 ] || fail "the tile's record does not list chains 0 and 1"
if [ "$level" = ftk_tile ]; then
  cp "$build/tile_chains.txt" "$build/chains.txt"
else
  # Top chains 0 to 15 are the tiles' own, two per tile.
  read_record "$3" > "$build/top_chains.txt" || fail "the top's stitch record cannot be read"
  for tile in 0 1 2 3 4 5 6 7; do
    awk -v tile=$tile '{ print 2 * tile + $1, $2 }' "$build/tile_chains.txt"
  done > "$build/chains.txt"
  cat "$build/top_chains.txt" >> "$build/chains.txt"
fi
sort -n -o "$build/chains.txt" "$build/chains.txt"
chains=$(wc -l < "$build/chains.txt")
awk '$1 != NR - 1 { exit 1 }' "$build/chains.txt" || fail "the records do not number the chains 0 to $((chains - 1))"
awk '{ printf "%08x\n", $2 }' "$build/chains.txt" > "$build/lengths.hex"
longest=$(awk '$2 > m { m = $2 } END { print m }' "$build/chains.txt")

# NETLISTS
# Every Vt flavour is simulated by the RVT model, which has the same function.
netlist() {
  FTK_CHECK_DB=$(realpath "$1") FTK_CHECK_NETLIST="$build/$2.v" \
    openroad -no_splash -threads 2 -exit "$script_dir/scan_netlist.tcl" > "$build/$2_netlist.log" 2>&1 \
    || fail "openroad cannot write the netlist of $1 (log: $build/$2_netlist.log)"
  sed -E -e 's/\b(\w+)_ASAP7_75t_(L|SL|R)\b/\1_ASAP7_75t_R/g' \
    -e 's/\bSDFHx([1-4])_ASAP7_75t_R\b/scan_flop_x\1/g' "$build/$2.v" > "$build/$2_sim.v"
  sources+=("$build/$2_sim.v")
}
sources=()
netlist "$2" "$level"
defines=(-DSCAN_DUT="$level" -DSCAN_CHAINS="$chains" -DSCAN_CYCLES="$((longest + 160))"
  -DSCAN_LENGTHS="\"$build/lengths.hex\"")
if [ "$level" = ftk_top ]; then
  netlist "$4" ftk_tile
  # The platform SRAM models do not parse in Icarus; the project's own stand in.
  sources+=("$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_256x64.v")
  defines+=(-DSCAN_CFG_CLK)
fi
flops=$(grep -c '^\s*scan_flop_x' "${sources[@]}" | awk -F: '{ s += $NF } END { print s }')

# BUILD AND RUN
if ! iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" "${defines[@]}" \
    "$script_dir/scan_shift_tb.sv" "$script_dir/scan_shift_cells.v" "${sources[@]}" "$cells"/stdcell/asap7sc7p5t_*.v "$cells/stdcell/empty.v" \
    > "$build/build.log" 2>&1; then
  grep -v 'sorry: ifnone\|Timing checks' "$build/build.log" | tail -n 20
  fail "the netlist does not build in Icarus (log: $build/build.log)"
fi
echo "$level: $chains chains, $flops scan flop instances in the netlists, up to $longest flops a chain"
vvp -n "$build/scan_shift.vvp" > "$build/run.log" 2>&1 || true
grep '^chain\|^SCAN-SHIFT' "$build/run.log" || true
tail -n 3 "$build/run.log" | grep -q '^SCAN-SHIFT PASS' && exit 0
grep -q '^SCAN-SHIFT' "$build/run.log" || echo "SCAN-SHIFT FAIL: the simulation ended without a verdict (log: $build/run.log)"
exit 1
