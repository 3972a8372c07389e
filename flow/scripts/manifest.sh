#!/usr/bin/env bash
# Usage: flow/scripts/manifest.sh LEVEL FOLDER DATABASE SIGNOFF_FOLDER RUN VIEW...
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
folder=$2
database=$3
signoff=$4
run=$5
shift 5
manifest=$folder/MANIFEST.txt
mkdir -p "$folder"

# PROVENANCE
commit=$(git -C "$root" rev-parse HEAD 2>/dev/null || echo "unknown")
if [ -z "$(git -C "$root" status --porcelain 2>/dev/null)" ]; then
  tree=clean
else
  tree="modified, not committed"
fi
if [ -s "$database" ]; then
  database_sha=$(sha256sum "$database" | cut -d' ' -f1)
else
  database_sha="missing"
fi
# The sign-off report names the database that it judged by its SHA-256.
verdict="no sign-off report in $signoff"
if [ -s "$signoff/report.json" ]; then
  verdict=$(python3 - "$signoff/report.json" "$database_sha" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
judged = [sha for name, sha in report.get("inputs", {}).items() if name.endswith("final.odb")]
same = "this database" if sys.argv[2] in judged else "another database"
print(f"{report.get('verdict', 'no verdict')} on {same} ({sys.argv[1]})")
EOF
  ) || verdict="unreadable report $signoff/report.json"
fi

{
  echo "level     $level"
  echo "run       $run"
  echo "database  $database"
  echo "          sha256 $database_sha"
  echo "sign-off  $verdict"
  echo "commit    $commit ($tree)"
  echo "built     $(date -u '+%Y-%m-%d %H:%M UTC') by make handoff"
  echo
  printf '%-12s  %-64s  %s\n' bytes sha256 file
} > "$manifest"

# VIEWS
# A missing or empty view is listed as such, never with a size or a hash.
bad=()
for view in "$@"; do
  path=$folder/$view
  if [ ! -e "$path" ]; then
    printf '%-12s  %-64s  %s\n' missing - "$view" >> "$manifest"
    bad+=("$view missing")
  elif [ ! -s "$path" ]; then
    printf '%-12s  %-64s  %s\n' empty - "$view" >> "$manifest"
    bad+=("$view empty")
  else
    printf '%-12s  %-64s  %s\n' "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)" "$view" >> "$manifest"
  fi
done

# Anything else in the folder is listed too, so that the manifest covers every file.
for path in "$folder"/*; do
  view=$(basename "$path")
  [ "$view" = MANIFEST.txt ] && continue
  [[ " $* " == *" $view "* ]] && continue
  [ -f "$path" ] || continue
  printf '%-12s  %-64s  %s\n' "$(stat -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)" "$view" >> "$manifest"
done

cat "$manifest"
if [ ${#bad[@]} -gt 0 ]; then
  echo "HANDOFF FAIL: $level: ${#bad[@]} of $# views missing or empty ($(IFS=,; echo "${bad[*]}" | sed 's/,/, /g'))"
  exit 1
fi
echo "HANDOFF PASS: $level: $# views in $folder"
