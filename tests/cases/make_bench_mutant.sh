#!/usr/bin/env bash
set -euo pipefail

# A copy of rtl/ with one edit, on which a testbench check must fail.
usage="usage: make_bench_mutant.sh claim_28|lost_inv|early_retire|double_read|config_from_port|response_credit_gap|data_credit_gap|timer_at_take|slot_62 FOLDER"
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
  config_from_port)
    # a CONFIG applies the fields of a CONFIG still offered behind it
    file=hagfish_home.sv
    old=".config_fields           (request_address),"
    new=".config_fields           ((req_valid && req_data[2:0] == 3'd4) ? req_data[42:3] : request_address),"
    ;;
  response_credit_gap)
    # response credits owed in a backlog go out every other cycle
    file=home_resp_combiner.sv
    old="response_credit[q] <= home_up & (credit_owed[q] != 4'd0);"
    new="response_credit[q] <= home_up & (credit_owed[q] != 4'd0) & ~response_credit[q];"
    old2="credit_owed[q]     <= credit_owed[q] - 4'(home_up & (credit_owed[q] != 4'd0)) + 4'(capture_valid[q]);"
    new2="credit_owed[q]     <= credit_owed[q] - 4'(home_up & (credit_owed[q] != 4'd0) & ~response_credit[q]) + 4'(capture_valid[q]);"
    ;;
  data_credit_gap)
    # data credits owed go out every other cycle
    file=home_wb_buffer.sv
    old="assign grant = home_up & (credits_outstanding != 4'd8) & (free_count > {4'd0, credits_outstanding});"
    new="assign grant = home_up & (credits_outstanding != 4'd8) & (free_count > {4'd0, credits_outstanding}) & ~dat_in_credit;"
    ;;
  timer_at_take)
    # the timeout counter is loaded when the entry is allocated, not when it becomes active
    file=home_tracker.sv
    old="if (~entry_valid[e] | restart_set[e]) begin"
    new="if (~entry_valid[e]) begin"
    ;;
  slot_62)
    # bit 3 of the slot number that entry 62 gives its forward from the buffer is inverted
    file=home_tracker.sv
    old="entry_side[e] = {entry_slot[e], entry_cluster[e],"
    new="entry_side[e] = {entry_slot[e] ^ ((e == 62) ? 7'd8 : 7'd0), entry_cluster[e],"
    ;;
  *)
    echo "$usage" >&2
    exit 1
    ;;
esac

rm -rf "$folder/rtl"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/rtl"
edit() {
  OLD="$1" NEW="$2" awk '
    { at = index($0, ENVIRON["OLD"]) }
    at { $0 = substr($0, 1, at - 1) ENVIRON["NEW"] substr($0, at + length(ENVIRON["OLD"])); found++ }
    { print }
    END { exit found != 1 }
  ' "$folder/rtl/$file" > "$folder/rtl/$file.new" || { echo "$name: no single match in rtl/$file" >&2; exit 1; }
  mv "$folder/rtl/$file.new" "$folder/rtl/$file"
}

edit "$old" "$new"
if [ -n "${old2:-}" ]; then edit "$old2" "$new2"; fi
