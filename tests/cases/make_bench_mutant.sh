#!/usr/bin/env bash
set -euo pipefail

# A copy of rtl/ with one edit, on which a testbench check must fail.
usage="usage: make_bench_mutant.sh claim_28|lost_inv|early_retire|double_read|config_from_port|response_credit_gap|data_credit_gap|response_credit_late|data_credit_late|timer_at_take|timer_before_line|slot_62 FOLDER"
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
  response_credit_late)
    # once a run of response credits ends, the next pulse waits two more cycles
    file=home_resp_combiner.sv
    old="logic [3:0] credit_owed [4];"
    new="logic [3:0] credit_owed [4]; logic [1:0] credit_history [4];"
    old2="credit_owed[q] <= 4'd8;"
    new2="credit_owed[q] <= 4'd8; credit_history[q] <= 2'd0;"
    old3="response_credit[q] <= home_up & (credit_owed[q] != 4'd0);"
    new3="response_credit[q] <= home_up & (credit_owed[q] != 4'd0) & (response_credit[q] | (credit_history[q] == 2'd0)); credit_history[q] <= {credit_history[q][0], response_credit[q]};"
    old4="credit_owed[q]     <= credit_owed[q] - 4'(home_up & (credit_owed[q] != 4'd0)) + 4'(capture_valid[q]);"
    new4="credit_owed[q]     <= credit_owed[q] - 4'(home_up & (credit_owed[q] != 4'd0) & (response_credit[q] | (credit_history[q] == 2'd0))) + 4'(capture_valid[q]);"
    ;;
  data_credit_late)
    # once a run of data credits ends, the next pulse waits two more cycles
    file=home_wb_buffer.sv
    old="logic       grant;"
    new="logic       grant; logic [1:0] grant_history;"
    old2="dat_in_credit       <= 1'b0;"
    new2="dat_in_credit       <= 1'b0; grant_history <= 2'd0;"
    old3="dat_in_credit       <= grant;"
    new3="dat_in_credit       <= grant; grant_history <= {grant_history[0], dat_in_credit};"
    old4="assign grant = home_up & (credits_outstanding != 4'd8) & (free_count > {4'd0, credits_outstanding});"
    new4="assign grant = home_up & (credits_outstanding != 4'd8) & (free_count > {4'd0, credits_outstanding}) & (dat_in_credit | (grant_history == 2'd0));"
    ;;
  timer_at_take)
    # the timeout counter is loaded when the entry is allocated, not when it becomes active
    file=home_tracker.sv
    old="if (~entry_valid[e] | restart_set[e]) begin"
    new="if (~entry_valid[e]) begin"
    ;;
  timer_before_line)
    # a request behind a read answered FWD_EVICTED starts its timer at that read's last response, not after its line
    file=home_tracker.sv
    old="if (~entry_valid[e] | restart_set[e]) begin"
    new="if (~entry_valid[e] | (restart_set[e] & ~|(release_onehot & entry_forward_evicted)) | early_set[e]) begin"
    old2="assign push_waiting = decode(stage2_entry) & {N{push_valid}};"
    new2="assign push_waiting = decode(stage2_entry) & {N{push_valid}}; logic [N-1:0] early_set; always_comb begin early_set = '0; for (int p = 0; p < N; p++) if (entry_has_next[p] & (entry_count[p] != 7'd0) & (entry_count[p] <= 7'(hit_count[p]))) early_set = early_set | decode(entry_next[p]); end"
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
if [ -n "${old3:-}" ]; then edit "$old3" "$new3"; fi
if [ -n "${old4:-}" ]; then edit "$old4" "$new4"; fi
