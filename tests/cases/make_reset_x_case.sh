#!/usr/bin/env bash
set -euo pipefail

# The driver of cpl_valid is moved to a new net, which leaves the port floating.
netlist="${1:?usage: make_reset_x_case.sh GOOD.v BAD.v}"
output="${2:?usage: make_reset_x_case.sh GOOD.v BAD.v}"
sed -E 's/\(cpl_valid\)/(cpl_valid_cut)/; s/assign cpl_valid = /assign cpl_valid_cut = /' "$netlist" > "$output"
[ "$(grep -c 'cpl_valid_cut' "$output")" -eq 1 ] || { echo "no single driver of cpl_valid in $netlist" >&2; exit 1; }
