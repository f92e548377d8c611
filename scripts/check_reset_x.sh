#!/usr/bin/env bash
set -uo pipefail

netlist="${1:?usage: check_reset_x.sh NETLIST [WORK_FOLDER]}"
work="${2:-build/checks/reset_x}"
root="$(cd "$(dirname "$0")/.." && pwd)"

fail() { echo "reset_x: FAIL, $*"; exit 1; }

command -v iverilog > /dev/null || fail "iverilog not found"
[ -s "$netlist" ] || fail "no netlist at $netlist"
macro_models=("$root"/tb/models/*.sv)
[ -e "${macro_models[0]}" ] || fail "no macro models in tb/models"

mkdir -p "$work"
"$root/scripts/make_sim_cells.sh" "$work/asap7_cells.v" || fail "cell models not built"

# COMPILE
# The cell models give two known complaints about their specify blocks.
# Every other message, such as a port width mismatch, is taken as an error.
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
  "$root/tests/reset_x_tb.sv" "$netlist" "$work/asap7_cells.v" "${macro_models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
        -e 'warning: Timing checks are not supported' "$work/compile.log" > "$work/compile_messages.log"
[ "$status" -eq 0 ] || { head -n 20 "$work/compile_messages.log"; fail "iverilog exited with $status"; }
[ -s "$work/compile_messages.log" ] && { head -n 20 "$work/compile_messages.log"; fail "iverilog reported problems"; }

# SIMULATE
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/simulate.log" 2>&1
status=$?
grep '^reset_x:' "$work/simulate.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q '^reset_x: PASS' "$work/simulate.log" || exit 1
