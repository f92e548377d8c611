#!/usr/bin/env bash
set -uo pipefail

library="${INSTALLED_LIB:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib}"

fail() { echo "installed kit: FAIL, $*"; exit 1; }

[ -d "$library" ] || fail "no Liberty folder at $library"

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

find "$library" -type f \( -name '*.lib' -o -name '*.lib.gz' \) | sort > "$scratch/files"
[ -s "$scratch/files" ] || fail "no Liberty files under $library"

# UPDATE MARKS
# scripts/kit_update.sh writes its mark as a line of its own, indented by four
# spaces, right below the header of each banned cell. Only that form is
# searched for, so a dont_use that the kit ships itself is not taken for one.
: > "$scratch/marks"
while read -r file; do
  zcat -f "$file" | awk -v file="${file#"$library"/}" '
    /^[ \t]*cell[ \t]*\(/ { name = $0; sub(/^[^(]*\(/, "", name); sub(/\).*/, "", name); gsub(/[" \t]/, "", name); header = NR }
    /^    dont_use : true;$/ && NR == header + 1 { print file, name }
  ' >> "$scratch/marks" || fail "cannot read $file"
done < "$scratch/files"

files=$(wc -l < "$scratch/files")
marks=$(wc -l < "$scratch/marks")
if [ "$marks" -ne 0 ]; then
  head -n 10 "$scratch/marks" | sed 's/^/installed kit: marked /'
  fail "$marks kit-update marks in $(cut -d' ' -f1 "$scratch/marks" | sort -u | wc -l) of $files Liberty files under $library"
fi
echo "installed kit: PASS, no kit-update marks in $files Liberty files under $library"
