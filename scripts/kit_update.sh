#!/usr/bin/env bash
set -euo pipefail

source_kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
project=$(cd "$(dirname "$0")/.." && pwd)

fail() { echo "kit_update: $*" >&2; exit 1; }

[ -f "$source_kit/setRC.tcl" ] || fail "no ASAP7 platform at $source_kit"

# TARGET INSIDE THE BUILD FOLDER
# build/ may be a link to a cache elsewhere, so both sides are compared once
# every link is resolved. A target anywhere else, the installed kit among
# them, is refused before anything is written.
build=$(realpath -m "$project/build")
target=$(realpath -m "${1:-$project/build/kit_update/asap7}")
partial=$(realpath -m "$target.partial")
for path in "$target" "$partial"; do
  case "$path" in
    "$build"/?*) ;;
    *) fail "$path is not inside the build folder $build" ;;
  esac
done
banned="$partial/banned_cells.txt"

# Only a folder that this script made before is ever replaced.
if [ -e "$target" ] && [ ! -f "$target/banned_cells.txt" ]; then
  fail "$target exists and is not a kit copy made by this script"
fi

# FRESH COPY
rm -rf "$partial"
mkdir -p "$(dirname "$target")"
cp -R "$source_kit" "$partial"
library="$partial/lib/NLDM"

cell_names='/^[ \t]*cell[ \t]*\(/ { name = $0; sub(/^[^(]*\(/, "", name); sub(/\).*/, "", name); gsub(/[" \t]/, "", name) }'

# SLVT SEQUENTIAL CELLS
# Flops, latches and clock gates alike, whether the group is ff, ff_bank,
# latch or a statetable.
zcat -f "$library"/*_SLVT_SS_* | awk "$cell_names"'
  /^[ \t]*(ff|ff_bank|latch|latch_bank|statetable)[ \t]*\(|clock_gating_integrated_cell/ { print name }' \
  | sort -u > "$partial/ban_list"
grep -q '^DFFHQNx1_ASAP7_75t_SL$' "$partial/ban_list" || fail "no SLVT flops found in $library"
grep -q '^SDFHx1_ASAP7_75t_SL$' "$partial/ban_list" || fail "no SLVT scan flops found in $library"

# SMALLEST SLVT INV, BUF, NAND2 AND NOR2
# Drive is read from the name (xp33 is 0.33, x1p5 is 1.5). CKINVDC and HB
# cells are separate families and stay usable.
zcat -f "$library"/*_SLVT_SS_* | awk "$cell_names"' /^[ \t]*cell[ \t]*\(/ { print name }' \
  | sort -u > "$partial/slvt_cells"
for family in INV BUF NAND2 NOR2; do
  smallest=$(grep -E "^${family}x[0-9p]+f?_ASAP7_75t_SL\$" "$partial/slvt_cells" \
    | awk -v family="$family" '{ drive = $0; sub("^" family "x", "", drive); sub(/f?_ASAP7_75t_SL$/, "", drive)
                                 sub(/^p/, "0p", drive); sub(/p/, ".", drive); print drive, $0 }' \
    | sort -k1,1g -k2,2 | head -n 1 | cut -d' ' -f2)
  [ -n "$smallest" ] || fail "no SLVT $family cell found in $library"
  echo "kit_update: smallest SLVT $family is $smallest"
  echo "$smallest" >> "$partial/ban_list"
done
sort -u "$partial/ban_list" > "$banned"
rm -f "$partial/ban_list" "$partial/slvt_cells"

# DONT_USE IN THE SLVT LIBERTY
: > "$partial/marks"
for file in "$library"/*_SLVT_*; do
  corner=$(basename "$file" | sed -E 's/.*_SLVT_(FF|SS|TT)_.*/\1/')
  before=$(wc -l < "$partial/marks")
  zcat -f "$file" | awk -v list="$banned" -v corner="$corner" -v marks="$partial/marks" '
    BEGIN { while ((getline cell < list) > 0) ban[cell] = 1 }
    { print }
    '"$cell_names"'
    /^[ \t]*cell[ \t]*\(/ && (name in ban) { print "    dont_use : true;"; print name, corner >> marks }' \
    > "$file.new"
  if [ "$(wc -l < "$partial/marks")" -eq "$before" ]; then
    rm "$file.new"
    continue
  fi
  case "$file" in
    *.gz) gzip -n -c "$file.new" > "$file" && rm "$file.new" ;;
    *) mv "$file.new" "$file" ;;
  esac
done

# Every banned cell must be marked exactly once at each of the three corners.
while read -r cell; do
  for corner in FF SS TT; do
    count=$(grep -c "^$cell $corner\$" "$partial/marks" || true)
    [ "$count" -eq 1 ] || fail "$cell marked $count times at $corner"
  done
done < "$banned"
rm "$partial/marks"

# PLACEMENT ESTIMATES
# The signal and clock averages of set_wire_rc cannot be split by layer, so
# they take the M1 to M4 factor of the layers that carry most of the wiring.
awk '
  function scale(factor,   i) {
    for (i = 1; i < NF; i++) if ($i == "-capacitance") { $(i + 1) = sprintf("%.5E", $(i + 1) * factor); changed++; return }
  }
  /^set_layer_rc -layer M[1-4] / { scale(1.10) }
  /^set_layer_rc -layer M[5-7] / { scale(1.06) }
  /^set_wire_rc -(signal|clock) / { scale(1.10) }
  { print }
  END { if (changed != 9) { print "setRC.tcl: " changed + 0 " capacitance values scaled, 9 expected" > "/dev/stderr"; exit 1 } }
' "$source_kit/setRC.tcl" > "$partial/setRC.tcl" || fail "setRC.tcl not updated"

# EXTRACTION RULES
# A data row is: spacing, coupling, fringe, resistance. RESOVER tables hold
# resistance only and are left alone.
awk '
  /^Metal [0-9]+ / { metal = $2; kind = $3 }
  /^DIST count/ { in_table = 1; print; next }
  /^END DIST/ { in_table = 0 }
  in_table && NF == 4 && metal >= 1 && metal <= 7 && kind != "RESOVER" {
    factor = (metal <= 4) ? 1.10 : 1.06
    printf "%s %.6g %.6g %s\n", $1, $2 * factor, $3 * factor, $4
    if ($2 + $3 > 0) rows[metal]++
    next
  }
  { print }
  END { for (m = 1; m <= 7; m++) if (!rows[m]) { print "rcx_patterns.rules: no capacitance rows for Metal " m > "/dev/stderr"; exit 1 } }
' "$source_kit/rcx_patterns.rules" > "$partial/rcx_patterns.rules" || fail "rcx_patterns.rules not updated"

# REPLACE THE PREVIOUS COPY
rm -rf "$target"
mv "$partial" "$target"
echo "kit_update: $(wc -l < "$target/banned_cells.txt") cells banned, capacitance scaled in $target"
