#!/usr/bin/env bash
set -euo pipefail

# A copy of rtl/ with one edit, on which a testbench check must fail.
usage="usage: make_bench_mutant.sh claim_28|lost_inv|early_retire|double_read FOLDER"
name="${1:?$usage}"
folder="${2:?$usage}"
root="$(cd "$(dirname "$0")/../.." && pwd)"

case "$name" in
  claim_28)
    # the wait-row claim of tracker entry 28 is lost
    file=home_tracker.sv
    old="assign claim_onehot          = decode(claim_entry) & {N{claim_valid}};"
    new="assign claim_onehot          = decode(claim_entry) & {N{claim_valid}} & ~(N'(1) << 28);"
    ;;
  lost_inv)
    # a queue slot pops without its pending forward, so one INV of that quadrant is never sent
    file=home_probe_fanout.sv
    old="assign last = forward_pending ? (remaining == 16'd0) : ((remaining & ~lowest) == 16'd0);"
    new="assign last = (remaining & ~lowest) == 16'd0;"
    ;;
  early_retire)
    # a timed-out entry goes back to the pool with probes still owed
    file=home_tracker.sv
    old="retire[e]     = entry_completed[e] & (entry_count[e] == 7'd0) & ~push_waiting[e];"
    new="retire[e]     = entry_completed[e] & ((entry_count[e] == 7'd0) | entry_timed_out[e]) & ~push_waiting[e];"
    ;;
  double_read)
    # every forward from the buffer also reads its header from the payload memory
    file=home_tracker.sv
    old="assign result_forward = result_link & ~result_evict & result_done & forward_space & ~forward_push;"
    new="assign result_forward = 1'b0;"
    ;;
  *)
    echo "$usage" >&2
    exit 1
    ;;
esac

rm -rf "$folder/rtl"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/rtl"
OLD="$old" NEW="$new" awk '
  { at = index($0, ENVIRON["OLD"]) }
  at { $0 = substr($0, 1, at - 1) ENVIRON["NEW"] substr($0, at + length(ENVIRON["OLD"])); found++ }
  { print }
  END { exit found != 1 }
' "$root/rtl/$file" > "$folder/rtl/$file" || { echo "$name: no single match in rtl/$file" >&2; exit 1; }
