#!/bin/bash
# Reads a stand-alone SDC into sta on the handed-off netlist and fails on any warning.
set -u
mode=$1
out=${HANDOFF_OUT:-build/handoff/base}
sdc=${HANDOFF_SDC:-$out/hagfish_home_$mode.sdc}
log=$out/check/sdc_$mode.log
mkdir -p "$out/check"

HANDOFF_MODE=$mode HANDOFF_SDC=$sdc timeout 900 sta -no_init -no_splash -exit "$(dirname "$0")/handoff_sdc_read.tcl" > "$log" 2>&1
status=$?
warnings=$(grep -ci "warning\|error" "$log")

if [ $status -ne 0 ] || ! grep -q "^handoff: read" "$log" || [ "$warnings" -ne 0 ]; then
  grep -i "warning\|error\|fail" "$log" | head -n 5
  echo "handoff: FAIL, $(basename "$sdc") read back with exit $status and $warnings warnings or errors"
  exit 1
fi
echo "handoff: PASS, $(basename "$sdc") reads back into sta with no warning"
