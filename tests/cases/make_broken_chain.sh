#!/usr/bin/env bash
set -euo pipefail

# The scan input of the tenth scan flop in the netlist is tied low.
netlist="${1:?usage: make_broken_chain.sh GOOD.v BAD.v}"
output="${2:?usage: make_broken_chain.sh GOOD.v BAD.v}"
awk '/\.SI\(/ && ++found == 10 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "// broken here" } { print }' "$netlist" > "$output"
grep -q '^// broken here' "$output" || { echo "fewer than ten scan flops in $netlist" >&2; exit 1; }
