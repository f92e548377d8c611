#!/usr/bin/env bash
set -uo pipefail

netlist="${1:?usage: check_scan_shift.sh NETLIST [WORK_FOLDER] [MAX_CHAIN_LENGTH]}"
work="${2:-build/checks/scan_shift}"
max_length="${3:-4096}"
root="$(cd "$(dirname "$0")/.." && pwd)"

fail() { echo "scan_shift: FAIL, $*"; exit 1; }

command -v iverilog > /dev/null || fail "iverilog not found"
[ -s "$netlist" ] || fail "no netlist at $netlist"
macro_models=("$root"/tb/models/*.sv)
[ -e "${macro_models[0]}" ] || fail "no macro models in tb/models"

mkdir -p "$work"
"$root/scripts/make_sim_cells.sh" "$work/asap7_cells.v" || fail "cell models not built"

# COMPILE
# The cell models give two known complaints about their specify blocks.
# Every other message, such as a port width mismatch, is taken as an error.
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tests/scan_shift_tb.sv" "$netlist" "$work/asap7_cells.v" "${macro_models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
        -e 'warning: Timing checks are not supported' "$work/compile.log" > "$work/compile_messages.log"
[ "$status" -eq 0 ] || { head -n 20 "$work/compile_messages.log"; fail "iverilog exited with $status"; }
[ -s "$work/compile_messages.log" ] && { head -n 20 "$work/compile_messages.log"; fail "iverilog reported problems"; }

# SIMULATE
timeout 3600 vvp -n "$work/scan_shift.vvp" "+max_length=$max_length" > "$work/simulate.log" 2>&1
status=$?
grep '^scan_shift:' "$work/simulate.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q '^scan_shift: PASS' "$work/simulate.log" || exit 1
