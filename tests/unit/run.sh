#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool $tool"
    exit 1
  fi
done

# KIT CLOCK GATE MODEL
# The kit ships its sequential Verilog in RVT only, so the clock gate is taken from it and renamed to the LVT cell.
kit_verilog=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit_verilog" ]; then
  echo "FAIL missing $kit_verilog"
  exit 1
fi
awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit_verilog" | awk '/^primitive/ { count++ } count == 1' > "$work/kit_cells.v"
awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' "$kit_verilog" | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> "$work/kit_cells.v"
if ! grep -q '^endprimitive' "$work/kit_cells.v" || ! grep -q '^module ICGx2_ASAP7_75t_L ' "$work/kit_cells.v"; then
  echo "FAIL clock gate model not found in $kit_verilog"
  exit 1
fi

cat > "$work/waivers.vlt" << EOF
\`verilator_config
lint_off -file "$work/kit_cells.v"
EOF

rtl=$root/rtl
models=$root/tb/models
unit=$root/tests/unit
status=0

# LINT
lint_units="home_secded_dec home_clock_gate home_reset_sync home_sram_2p_128x64 home_sram_1p_128x64 home_probe_fanout home_config
  home_tracker fakeregfile_128x64 fakeram7_128x64"
lint_sources=()
for unit_name in $lint_units; do
  if [ -f "$rtl/$unit_name.sv" ]; then
    lint_sources+=("$rtl/$unit_name.sv")
  else
    lint_sources+=("$models/$unit_name.sv")
  fi
done
for unit_name in $lint_units; do
  if verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module "$unit_name" "$work/waivers.vlt" \
      "${lint_sources[@]}" "$work/kit_cells.v" > "$work/lint_$unit_name.log" 2>&1; then
    echo "PASS lint $unit_name"
  else
    cat "$work/lint_$unit_name.log"
    echo "FAIL lint $unit_name"
    status=1
  fi
done

# TESTBENCHES
run_bench() {
  local bench=$1
  shift
  local sources=("$unit/$bench.sv" "$@" "$work/kit_cells.v")

  if iverilog -g2012 -o "$work/$bench.vvp" "${sources[@]}" > "$work/$bench.icarus_build.log" 2>&1 &&
     vvp -n "$work/$bench.vvp" > "$work/$bench.icarus.log" 2>&1 &&
     grep -q "^PASS $bench" "$work/$bench.icarus.log" &&
     ! grep -q "^FAIL" "$work/$bench.icarus.log"; then
    echo "PASS icarus $bench"
  else
    cat "$work/$bench.icarus_build.log" "$work/$bench.icarus.log" 2> /dev/null | tail -40 || true
    if grep -q "will not be driven" "$work/$bench.icarus_build.log"; then
      echo "Icarus $(iverilog -V 2>&1 | head -1) leaves the kit model's delayed signals undriven; Icarus 13 is needed."
    fi
    echo "FAIL icarus $bench"
    status=1
  fi

  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module "$bench" \
       -Mdir "$work/$bench.verilator" "${sources[@]}" > "$work/$bench.verilator_build.log" 2>&1 &&
     "$work/$bench.verilator/V$bench" > "$work/$bench.verilator.log" 2>&1 &&
     grep -q "^PASS $bench" "$work/$bench.verilator.log" &&
     ! grep -q "^FAIL" "$work/$bench.verilator.log"; then
    echo "PASS verilator $bench"
  else
    cat "$work/$bench.verilator_build.log" "$work/$bench.verilator.log" 2> /dev/null | tail -40 || true
    echo "FAIL verilator $bench"
    status=1
  fi
}

run_bench tb_home_secded_dec "$rtl/home_secded_dec.sv"
run_bench tb_home_probe_fanout "$rtl/home_probe_fanout.sv" "$rtl/home_clock_gate.sv"
run_bench tb_home_config "$rtl/home_config.sv"
run_bench tb_home_tracker_drop "$rtl/home_tracker.sv" "$rtl/home_sram_2p_128x64.sv" "$rtl/home_clock_gate.sv" \
  "$models/fakeregfile_128x64.sv"
run_bench tb_home_sram_reset "$rtl/home_sram_2p_128x64.sv" "$rtl/home_sram_1p_128x64.sv" "$rtl/home_reset_sync.sv" \
  "$rtl/home_clock_gate.sv" "$models/fakeregfile_128x64.sv" "$models/fakeram7_128x64.sv"

# ECO ROUTING RETRY
# flow/eco_route.sh against a stand-in for the flow; a copy that does not list
# the reported pin fails it.
if ! bash "$root/tests/unit/eco_route_retry.sh"; then
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "FAIL unit tests"
  exit 1
fi
echo "PASS unit tests"
