#!/usr/bin/env bash
set -uo pipefail

source_kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
copy="${1:-build/kit_update/asap7}"
errors=0

miss() { echo "kit update: $*"; errors=$((errors + 1)); }

[ -f "$source_kit/setRC.tcl" ] || { echo "kit update: no ASAP7 platform at $source_kit"; exit 1; }
[ -f "$copy/setRC.tcl" ] || { echo "kit update: no kit copy at $copy"; exit 1; }

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cell_names='/^[ \t]*cell[ \t]*\(/ { name = $0; sub(/^[^(]*\(/, "", name); sub(/\).*/, "", name); gsub(/[" \t]/, "", name) }'

# EXPECTED BANS
# Every sequential cell of the SLVT Liberty, and the four smallest drives by name.
zcat -f "$source_kit"/lib/NLDM/*_SLVT_SS_* | awk "$cell_names"'
  /^[ \t]*(ff|ff_bank|latch|latch_bank|statetable)[ \t]*\(|clock_gating_integrated_cell/ { print name }' > "$scratch/expected"
printf '%s\n' INVxp33_ASAP7_75t_SL BUFx2_ASAP7_75t_SL NAND2xp33_ASAP7_75t_SL NOR2xp33_ASAP7_75t_SL >> "$scratch/expected"
sort -u -o "$scratch/expected" "$scratch/expected"
[ "$(wc -l < "$scratch/expected")" -ge 40 ] || miss "only $(wc -l < "$scratch/expected") SLVT cells found to ban"

if ! cmp -s "$scratch/expected" "$copy/banned_cells.txt"; then
  miss "banned_cells.txt differs from the expected $(wc -l < "$scratch/expected") cells"
fi

# LIBERTY MARKS
# A file must equal the original once the dont_use lines are taken out, and
# carry the mark on exactly the banned cells it holds.
: > "$scratch/marked"
for original in "$source_kit"/lib/NLDM/*_SLVT_*; do
  updated="$copy/lib/NLDM/$(basename "$original")"
  [ -f "$updated" ] || { miss "missing $updated"; continue; }
  zcat -f "$original" > "$scratch/original.lib"
  zcat -f "$updated" > "$scratch/updated.lib"
  grep -v '^    dont_use : true;$' "$scratch/updated.lib" | cmp -s - "$scratch/original.lib" \
    || miss "$(basename "$updated") differs from the original by more than dont_use lines"
  awk "$cell_names"' /^[ \t]*cell[ \t]*\(/ { print name }' "$scratch/original.lib" | sort -u > "$scratch/held"
  awk "$cell_names"' /^    dont_use : true;$/ { print name }' "$scratch/updated.lib" | sort > "$scratch/marks"
  comm -12 "$scratch/held" "$scratch/expected" | cmp -s - "$scratch/marks" \
    || miss "$(basename "$updated") marks $(wc -l < "$scratch/marks") cells, expected $(comm -12 "$scratch/held" "$scratch/expected" | wc -l)"
  cat "$scratch/marks" >> "$scratch/marked"
done
for cell in $(cat "$scratch/expected"); do
  count=$(grep -c "^$cell\$" "$scratch/marked")
  [ "$count" -eq 3 ] || miss "$cell marked in $count Liberty files, expected 3 (FF, SS, TT)"
done

# PLACEMENT ESTIMATES
paste -d '|' "$source_kit/setRC.tcl" "$copy/setRC.tcl" | awk -F '|' '
  function ratio(line,   i, n, f) { n = split(line, f, " "); for (i = 1; i < n; i++) if (f[i] == "-capacitance") return f[i + 1]; return "" }
  {
    factor = 0
    if ($1 ~ /^set_layer_rc -layer M[1-4] /) factor = 1.10
    if ($1 ~ /^set_layer_rc -layer M[5-7] /) factor = 1.06
    if ($1 ~ /^set_wire_rc -(signal|clock) /) factor = 1.10
    if (!factor) { if ($1 != $2) { print "setRC.tcl line " NR " changed"; bad++ }; next }
    before = ratio($1); after = ratio($2); rest1 = $1; rest2 = $2
    sub(/-capacitance [^ ]+/, "", rest1); sub(/-capacitance [^ ]+/, "", rest2)
    if (rest1 != rest2 || before == "" || after / before < factor * (1 - 1e-5) || after / before > factor * (1 + 1e-5)) {
      print "setRC.tcl line " NR ": capacitance " before " -> " after ", expected x" factor; bad++
    }
    scaled++
  }
  END { if (scaled != 9) { print "setRC.tcl: " scaled + 0 " capacitance lines found, expected 9"; bad++ }; exit (bad > 0) }
' || miss "setRC.tcl not scaled as expected"

# EXTRACTION RULES
if [ "$(wc -l < "$source_kit/rcx_patterns.rules")" -ne "$(wc -l < "$copy/rcx_patterns.rules")" ]; then
  miss "rcx_patterns.rules has a different number of lines"
fi
paste -d '|' "$source_kit/rcx_patterns.rules" "$copy/rcx_patterns.rules" | awk -F '|' '
  function off(before, after, factor) {
    if (before == 0) return after != 0
    return after / before < factor * (1 - 1e-5) || after / before > factor * (1 + 1e-5)
  }
  $1 ~ /^Metal [0-9]+ / { split($1, header, " "); metal = header[2]; kind = header[3] }
  $1 ~ /^DIST count/ { in_table = 1 }
  $1 ~ /^END DIST/ { in_table = 0 }
  {
    n1 = split($1, a, " "); n2 = split($2, b, " ")
    if (in_table && n1 == 4 && metal >= 1 && metal <= 7 && kind != "RESOVER") {
      factor = (metal <= 4) ? 1.10 : 1.06
      if (n2 != 4 || a[1] != b[1] || a[4] != b[4] || off(a[2], b[2], factor) || off(a[3], b[3], factor)) {
        if (++bad <= 10) print "rcx_patterns.rules line " NR " (Metal " metal " " kind "): " $1 " -> " $2 ", expected x" factor
      }
      if (a[2] + a[3] > 0) rows[metal]++
    } else if ($1 != $2 && ++bad <= 10) print "rcx_patterns.rules line " NR " changed: " $1 " -> " $2
  }
  END {
    for (m = 1; m <= 7; m++) { if (!rows[m]) { print "rcx_patterns.rules: no capacitance rows on Metal " m; bad++ } else print "rcx_patterns.rules: Metal " m " " rows[m] " rows checked" }
    exit (bad > 0)
  }
' || miss "rcx_patterns.rules not scaled as expected"

# EVERYTHING ELSE
diff -rq "$source_kit" "$copy" | while read -r line; do
  case "$line" in
    "Only in $copy: banned_cells.txt") ;;
    "Files $source_kit/setRC.tcl and "*|"Files $source_kit/rcx_patterns.rules and "*) ;;
    "Files $source_kit/lib/NLDM/"*_SLVT_*" and "*) ;;
    *) echo "$line" ;;
  esac
done > "$scratch/other"
[ -s "$scratch/other" ] && { head -n 5 "$scratch/other"; miss "$(wc -l < "$scratch/other") other differences from the installed kit"; }

if [ "$errors" -ne 0 ]; then
  echo "kit update: FAIL ($errors problems) in $copy"
  exit 1
fi
echo "kit update: PASS, $(wc -l < "$scratch/expected") cells banned in 3 corners, capacitance x1.10 on M1-M4 and x1.06 on M5-M7 in $copy"
