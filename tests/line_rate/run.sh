#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/line_rate}
status=0

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in verilator make g++ awk timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

# SOURCES
# The RTL is copied first, so that both builds see the same files while others edit rtl/.
rm -rf "$work/sources"
mkdir -p "$work/sources" || fail "cannot create $work"
cp "$root"/rtl/*.sv "$root"/tb/models/*.sv "$root/tests/line_rate/line_rate_tb.sv" "$work/sources/" || fail "cannot copy sources"
if git -C "$root" rev-parse --short HEAD > "$work/sources/commit" 2> /dev/null; then
  echo "rtl at $(cat "$work/sources/commit"), $(git -C "$root" status --short rtl | wc -l) files changed since"
fi

# The kit ships its sequential Verilog in RVT only, so the clock gate is taken from it and renamed to the LVT cell.
kit_verilog=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_verilog" ] || fail "missing $kit_verilog"
awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit_verilog" | awk '/^primitive/ { count++ } count == 1' > "$work/sources/kit_cells.v"
awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' "$kit_verilog" | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> "$work/sources/kit_cells.v"
grep -q '^endprimitive' "$work/sources/kit_cells.v" && grep -q '^module ICGx2_ASAP7_75t_L ' "$work/sources/kit_cells.v" ||
  fail "clock gate model not found in $kit_verilog"

# BUILD
# Icarus 13 stops on the struct array selects of the writeback buffer, so Verilator is used.
builds=()
for entries in 64 128; do
  verilator --binary --timing -j 7 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module line_rate_tb \
    -GTRACKER_ENTRIES=$entries -Mdir "$work/build_$entries" "$work"/sources/*.sv "$work/sources/kit_cells.v" \
    > "$work/build_$entries.log" 2>&1 &
  builds+=($!)
done
for index in 0 1; do
  entries=$((64 << index))
  if ! wait "${builds[$index]}" || [ ! -x "$work/build_$entries/Vline_rate_tb" ]; then
    tail -20 "$work/build_$entries.log"
    fail "build with $entries entries"
  fi
done

# RUNS
value() {
  awk -v prefix="line_rate: $2 " -v key="$3" 'index($0, prefix) == 1 { for (i = 1; i < NF; i++) if ($i == key) print $(i + 1) }' "$1"
}

lags="9 10 14 15 20 25 30 40"
runs=$((2 * $(echo $lags | wc -w)))
rows=()
window_rows=()
for entries in 64 128; do
  for lag in $lags; do
    log=$work/run_${entries}_$lag.log
    timeout 300 "$work/build_$entries/Vline_rate_tb" +lag=$lag > "$log" 2>&1
    code=$?

    if [ "$code" -eq 124 ]; then
      echo "FAIL $entries entries, lag $lag: simulation did not finish within 300 s"
      status=1
      continue
    fi
    if [ "$code" -ne 0 ] || ! grep -q '^line_rate: PASS' "$log" || grep -q 'FAIL' "$log"; then
      grep 'FAIL' "$log" || tail -5 "$log"
      echo "FAIL $entries entries, lag $lag: see $log"
      status=1
      continue
    fi

    figures=()
    for query in "sustained|in_gbps" "sustained|out_gbps" "sustained|evicts" "mean|in_gbps" "mean|out_gbps" \
                 "late_lines|late_lines" "wb_done_max_cycles|slow_evicts" "wb_done_max_cycles|wb_done_max_cycles"; do
      figure=$(value "$log" "${query%%|*}" "${query#*|}")
      if ! [[ $figure =~ ^[0-9]+(\.[0-9]+)?(-[0-9]+)?$ ]]; then
        echo "FAIL $entries entries, lag $lag: cannot parse ${query/|/ } from $log"
        status=1
        continue 2
      fi
      figures+=("$figure")
    done

    windows=""
    for window in $(seq 0 11); do
      in=$(value "$log" "window $window" in_gbps)
      out=$(value "$log" "window $window" out_gbps)
      if ! [[ $in =~ ^[0-9]+\.[0-9]+$ && $out =~ ^[0-9]+\.[0-9]+$ ]]; then
        echo "FAIL $entries entries, lag $lag: cannot parse window $window from $log"
        status=1
        continue 2
      fi
      windows+=$(printf ' %9s' "$(printf '%.1f/%.1f' "$in" "$out")")
    done

    rows+=("$(printf '%7s %4s %11s %8s %8s %8s %8s %10s %11s %11s' "$entries" "$lag" "${figures[2]}" \
      "$(printf '%.1f' "${figures[0]}")" "$(printf '%.1f' "${figures[1]}")" "$(printf '%.1f' "${figures[3]}")" \
      "$(printf '%.1f' "${figures[4]}")" "${figures[5]}" "${figures[7]}" "${figures[6]}")")
    window_rows+=("$(printf '%7s %4s%s' "$entries" "$lag" "$windows")")
  done
done

# TABLES
echo
echo "Line rate in GB/s, sustained over the EVICT span given, mean over EVICTs 600-2700"
printf '%7s %4s %11s %8s %8s %8s %8s %10s %11s %11s\n' entries lag span in out mean_in mean_out late_lines \
  wb_done_max slow_evicts
for row in "${rows[@]}"; do
  echo "$row"
done
echo
echo "Per window of 250 EVICTs, in/out GB/s"
printf '%7s %4s' entries lag
for window in $(seq 1 12); do
  printf ' %9s' "w$window"
done
echo
for row in "${window_rows[@]}"; do
  echo "$row"
done
echo

if [ "$status" -ne 0 ] || [ "${#rows[@]}" -ne "$runs" ]; then
  echo "FAIL line rate, ${#rows[@]} of $runs runs measured ($SECONDS s)"
  exit 1
fi
echo "PASS line rate, $runs runs measured ($SECONDS s)"
