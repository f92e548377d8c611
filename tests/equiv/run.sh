#!/usr/bin/env bash
# Sequential equivalence of the restructured tracker and writeback buffer against their reference revision.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
reference=${EQUIV_REFERENCE:-26bcdcab60ab5c247b7f3f44542a43e0995759db}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for tool in yosys git timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool"
    exit 1
  fi
done

shells=$root/tests/equiv/blackboxes.sv
decoder=$root/rtl/home_secded_dec.sv
status=0

# ONE CHECK
# The clock gate and the macro wrapper are black boxes, and registers are paired by name. The gated flops then load
# every step, which is safe here because every pair must match for any register values, not only reachable ones.
# The induction leaves the black boxes out, since it has no model for them, and takes their outputs as free.
equiv() {
  local name=$1 module=$2 gold=$3 gate=$4 parameters=$5
  local log=$work/$name.log

  cat > "$work/$name.ys" << EOS
read_slang --top $module $parameters --blackboxed-module home_clock_gate --blackboxed-module home_sram_2p_128x64 $gold $shells $decoder
hierarchy -top $module
proc; flatten; memory; opt_clean
rename $module gold
design -stash gold
read_slang --top $module $parameters --blackboxed-module home_clock_gate --blackboxed-module home_sram_2p_128x64 $gate $shells $decoder
hierarchy -top $module
proc; flatten; memory; opt_clean
rename $module gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2 t:home_clock_gate t:home_sram_2p_128x64 %u %n
equiv_status -assert
EOS

  if timeout 1800 yosys -q -l "$log" "$work/$name.ys" > /dev/null 2>&1; then
    echo "EQUIVALENT $name: $(grep -E 'Of those cells' "$log" | tail -1 | sed 's/^ *//')"
    return 0
  fi
  if grep -q "^ERROR: Found [0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$log"; then
    echo "NOT EQUIVALENT $name: $(grep '^ERROR: Found' "$log" | sed 's/^ERROR: //')"
    grep -m 3 "Unproven \$equiv" "$log" | sed 's/^ */  /' || true
    return 1
  fi
  tail -5 "$log" 2> /dev/null || true
  echo "ERROR $name: yosys did not finish"
  return 2
}

expect_equivalent() {
  if equiv "$@"; then
    echo "PASS $1"
  else
    echo "FAIL $1"
    status=1
  fi
}

expect_different() {
  local result=0
  equiv "$@" || result=$?
  if [ "$result" -eq 1 ]; then
    echo "PASS $1 is caught"
  else
    echo "FAIL $1 is not caught"
    status=1
  fi
}

# mutate NAME SOURCE FROM TO makes a copy with one edit and fails when the edit does not apply
mutate() {
  local copy=$work/$1.sv
  sed "s/$3/$4/" "$2" > "$copy"
  if cmp -s "$2" "$copy"; then
    echo "FAIL mutant $1 did not apply" >&2
    exit 1
  fi
  echo "$copy"
}

# REFERENCE SOURCES
for file in home_tracker home_wb_buffer; do
  if ! git -C "$root" show "$reference:rtl/$file.sv" > "$work/reference_$file.sv"; then
    echo "FAIL reference $reference:rtl/$file.sv not found"
    exit 1
  fi
done

# RESTRUCTURED MODULES
expect_equivalent tracker home_tracker "$work/reference_home_tracker.sv" "$root/rtl/home_tracker.sv" ""
expect_equivalent tracker_48 home_tracker "$work/reference_home_tracker.sv" "$root/rtl/home_tracker.sv" "-G TRACKER_ENTRIES=48"
expect_equivalent wb_buffer home_wb_buffer "$work/reference_home_wb_buffer.sv" "$root/rtl/home_wb_buffer.sv" ""

# BROKEN COPIES
# The tracker's encoder prefers the upper half of each pair, and the buffer lets a search result overwrite a push.
tracker_mutant=$(mutate tracker_upper_first "$root/rtl/home_tracker.sv" \
  'index\[pair\] = found\[2\*pair\] ?' 'index[pair] = found[2*pair] \& ~found[2*pair + 1] ?')
expect_different tracker_upper_first home_tracker "$work/reference_home_tracker.sv" "$tracker_mutant" ""

buffer_mutant=$(mutate wb_buffer_search_first "$root/rtl/home_wb_buffer.sv" \
  'if (result_forward \& ~forward_push \& ' 'if (result_forward \& ')
expect_different wb_buffer_search_first home_wb_buffer "$work/reference_home_wb_buffer.sv" "$buffer_mutant" ""

if [ "$status" -ne 0 ]; then
  echo "FAIL equivalence"
  exit 1
fi
echo "PASS equivalence"
