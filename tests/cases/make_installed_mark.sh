#!/usr/bin/env bash
set -euo pipefail

# A copy of the installed Liberty folder with one kit-update mark put back, on
# BUFx2_ASAP7_75t_SL at TT, as an earlier build left it.
installed="${1:?installed Liberty folder}"
copy="${2:?folder for the marked copy}"
[ "$(realpath -m "$copy")" != "$(realpath -m "$installed")" ] || { echo "the copy must not be the installed folder" >&2; exit 1; }
rm -rf "$copy"
cp -R "$installed" "$copy"

liberty="$copy/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz"
zcat "$liberty" | awk '{ print } /^[ \t]*cell[ \t]*\(BUFx2_ASAP7_75t_SL\)/ { print "    dont_use : true;"; marked++ }
  END { exit (marked != 1) }' | gzip -n > "$liberty.new"
mv "$liberty.new" "$liberty"
