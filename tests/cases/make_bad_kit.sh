#!/usr/bin/env bash
set -euo pipefail

# Two faults in a good copy: one cell of one corner left usable, and one
# M4 extraction row scaled by the M5 to M7 factor.
good="${1:?good kit copy}"
bad="${2:?folder for the bad copy}"
rm -rf "$bad"
cp -R "$good" "$bad"

liberty="$bad/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"
zcat "$liberty" | awk '/cell \(NOR2xp33_ASAP7_75t_SL\)/ { print; getline; next } { print }' | gzip -n > "$liberty.new"
mv "$liberty.new" "$liberty"

awk -v line="$(grep -n -m1 -A3 '^Metal 4 OVER 0' "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" | tail -n 1 | cut -d- -f1)" '
  NR == line { $2 = sprintf("%.6g", $2 / 1.10 * 1.06) } { print }' "$good/rcx_patterns.rules" > "$bad/rcx_patterns.rules.new"
mv "$bad/rcx_patterns.rules.new" "$bad/rcx_patterns.rules"
