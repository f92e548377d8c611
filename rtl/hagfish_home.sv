// Home slice of a directory bank: probe fan-out, response combining and the writeback buffer.
module hagfish_home #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic         clk_home,
  input  logic         rst_home_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [159:0] req_data,
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_credit,
  output logic         snp_prb0_valid,
  output logic [95:0]  snp_prb0_data,
  input  logic         snp_prb0_credit,
  output logic         snp_prb1_valid,
  output logic [95:0]  snp_prb1_data,
  input  logic         snp_prb1_credit,
  output logic         snp_prb2_valid,
  output logic [95:0]  snp_prb2_data,
  input  logic         snp_prb2_credit,
  output logic         snp_prb3_valid,
  output logic [95:0]  snp_prb3_data,
  input  logic         snp_prb3_credit,
  input  logic         snp_rsp0_valid,
  input  logic [47:0]  snp_rsp0_data,
  output logic         snp_rsp0_credit,
  input  logic         snp_rsp1_valid,
  input  logic [47:0]  snp_rsp1_data,
  output logic         snp_rsp1_credit,
  input  logic         snp_rsp2_valid,
  input  logic [47:0]  snp_rsp2_data,
  output logic         snp_rsp2_credit,
  input  logic         snp_rsp3_valid,
  input  logic [47:0]  snp_rsp3_data,
  output logic         snp_rsp3_credit,
  input  logic         dat_in_valid,
  input  logic [63:0]  dat_in_hdr,
  input  logic [575:0] dat_in_data,
  output logic         dat_in_credit,
  output logic         dat_out_valid,
  output logic [63:0]  dat_out_hdr,
  output logic [575:0] dat_out_data,
  input  logic [1:0]   dat_out_credit,
  output logic         home_up,
  input  logic         home_drained,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,   // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int N = TRACKER_ENTRIES;

  // RESET
  logic rst_n;

  home_reset_sync u_reset_sync (
    .clk         (clk_home),
    .rst_n_async (rst_home_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n)
  );

  assign scan_out = 16'd0;

  // CONFIGURATION
  logic        config_apply;
  logic [3:0]  quadrant_enable;
  logic [4:0]  probe_credit_limit;
  logic [4:0]  completion_credit_limit;
  logic [4:0]  forward_credit_limit;
  logic [4:0]  drain_credit_limit;
  logic [7:0]  timeout_units;
  logic        home_up_flop;
  logic        credit_load;
  logic        timeout_tick;

  logic        request_valid;
  logic        request_advance;
  logic [2:0]  request_opcode;
  logic [39:0] request_address;
  logic [7:0]  request_core;
  logic [7:0]  request_tag;
  logic        request_owner_valid;
  logic [5:0]  request_owner_cluster;
  logic [63:0] request_sharers;
  logic        request_holds_copy;
  logic [13:0] request_hash;

  home_config u_config (
    .clk                     (clk_home),
    .rst_n                   (rst_n),
    .config_apply            (config_apply),
    .config_fields           (request_address),
    .quadrant_enable         (quadrant_enable),
    .probe_credit_limit      (probe_credit_limit),
    .completion_credit_limit (completion_credit_limit),
    .forward_credit_limit    (forward_credit_limit),
    .drain_credit_limit      (drain_credit_limit),
    .timeout_units           (timeout_units),
    .home_drained            (home_drained),
    .home_up                 (home_up_flop),
    .credit_load             (credit_load),
    .timeout_tick            (timeout_tick)
  );

  // REQUEST INGRESS
  logic req_ready_flop;

  home_req_ingress u_req_ingress (
    .clk                   (clk_home),
    .rst_n                 (rst_n),
    .home_up               (home_up_flop),
    .req_valid             (req_valid),
    .req_ready             (req_ready_flop),
    .req_data              (req_data),
    .request_advance       (request_advance),
    .request_valid         (request_valid),
    .request_opcode        (request_opcode),
    .request_address       (request_address),
    .request_core          (request_core),
    .request_tag           (request_tag),
    .request_owner_valid   (request_owner_valid),
    .request_owner_cluster (request_owner_cluster),
    .request_sharers       (request_sharers),
    .request_holds_copy    (request_holds_copy),
    .request_hash          (request_hash)
  );

  // TRACKER
  logic [3:0]    probe_idle;
  logic          completion_idle;
  logic          buffer_idle;
  logic          push_valid;
  logic          push_ready;
  logic [6:0]    push_entry;
  logic [39:0]   push_address;
  logic [7:0]    push_core;
  logic [7:0]    push_tag;
  logic [63:0]   push_inv_mask;
  logic          push_forward;
  logic [1:0]    push_forward_kind;
  logic [5:0]    push_forward_cluster;
  logic          queue_write;
  logic [6:0]    queue_write_entry;
  logic [63:0]   queue_write_sharers;
  logic          queue_read;
  logic [6:0]    queue_read_entry;
  logic [63:0]   queue_read_sharers;
  logic [4*N-1:0] ack_hits;
  logic [N-1:0]  forward_done_hits;
  logic [N-1:0]  forward_evicted_hits;
  logic [N-1:0]  search_again_hits;
  logic          fast_search_valid;
  logic [6:0]    fast_search_entry;
  logic          fast_search_grant;
  logic          completion_space;
  logic          completion_push;
  logic [3:0]    completion_status;
  logic [1:0]    completion_source;
  logic [7:0]    completion_core;
  logic [7:0]    completion_tag;
  logic [39:0]   completion_address;
  logic          arrival_valid;
  logic [39:0]   arrival_address;
  logic [5:0]    arrival_cluster;
  logic          search_valid;
  logic [6:0]    search_entry;
  logic [39:0]   search_address;
  logic [5:0]    search_cluster;
  logic [7:0]    search_core;
  logic [7:0]    search_tag;
  logic          search_unique;
  logic          search_retried;
  logic          result_valid;
  logic [6:0]    result_entry;
  logic          result_hit;
  logic [6:0]    result_slot;
  logic          result_forward;
  logic          result_drain;
  logic          result_park;
  logic          park_room;
  logic          claim_valid;
  logic [6:0]    claim_entry;
  logic          forward_space;
  logic          forward_empty;
  logic          drain_space;
  logic          forward_push;
  logic [6:0]    forward_slot;
  logic [6:0]    forward_entry;
  logic [39:0]   forward_address;
  logic [7:0]    forward_core;
  logic [7:0]    forward_tag;
  logic          forward_unique;
  logic [7:0]    finish_stamp;
  logic          done_push;
  logic [7:0]    done_stamp;
  logic          done_valid;
  logic [6:0]    done_entry;
  logic          done_drain;
  logic [39:0]   done_address;
  logic [7:0]    done_core;
  logic [7:0]    done_tag;
  logic          done_pop;

  home_tracker #(
    .TRACKER_ENTRIES (N)
  ) u_tracker (
    .clk                   (clk_home),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .request_valid         (request_valid),
    .request_advance       (request_advance),
    .request_opcode        (request_opcode),
    .request_address       (request_address),
    .request_core          (request_core),
    .request_tag           (request_tag),
    .request_owner_valid   (request_owner_valid),
    .request_owner_cluster (request_owner_cluster),
    .request_sharers       (request_sharers),
    .request_holds_copy    (request_holds_copy),
    .request_hash          (request_hash),
    .quadrant_enable       (quadrant_enable),
    .timeout_units         (timeout_units),
    .timeout_tick          (timeout_tick),
    .probe_idle            (probe_idle),
    .completion_idle       (completion_idle),
    .buffer_idle           (buffer_idle),
    .config_apply          (config_apply),
    .push_valid            (push_valid),
    .push_ready            (push_ready),
    .push_entry            (push_entry),
    .push_address          (push_address),
    .push_core             (push_core),
    .push_tag              (push_tag),
    .push_inv_mask         (push_inv_mask),
    .push_forward          (push_forward),
    .push_forward_kind     (push_forward_kind),
    .push_forward_cluster  (push_forward_cluster),
    .queue_write           (queue_write),
    .queue_write_entry     (queue_write_entry),
    .queue_write_sharers   (queue_write_sharers),
    .queue_read            (queue_read),
    .queue_read_entry      (queue_read_entry),
    .queue_read_sharers    (queue_read_sharers),
    .ack_hits              (ack_hits),
    .forward_done_hits     (forward_done_hits),
    .forward_evicted_hits  (forward_evicted_hits),
    .search_again_hits     (search_again_hits),
    .fast_search_valid     (fast_search_valid),
    .fast_search_entry     (fast_search_entry),
    .fast_search_grant     (fast_search_grant),
    .completion_space      (completion_space),
    .completion_push       (completion_push),
    .completion_status     (completion_status),
    .completion_source     (completion_source),
    .completion_core       (completion_core),
    .completion_tag        (completion_tag),
    .completion_address    (completion_address),
    .arrival_valid         (arrival_valid),
    .arrival_address       (arrival_address),
    .arrival_cluster       (arrival_cluster),
    .search_valid          (search_valid),
    .search_entry          (search_entry),
    .search_address        (search_address),
    .search_cluster        (search_cluster),
    .search_core           (search_core),
    .search_tag            (search_tag),
    .search_unique         (search_unique),
    .search_retried        (search_retried),
    .result_valid          (result_valid),
    .result_entry          (result_entry),
    .result_hit            (result_hit),
    .result_slot           (result_slot),
    .result_forward        (result_forward),
    .result_drain          (result_drain),
    .result_park           (result_park),
    .park_room             (park_room),
    .claim_valid           (claim_valid),
    .claim_entry           (claim_entry),
    .forward_space         (forward_space),
    .forward_empty         (forward_empty),
    .drain_space           (drain_space),
    .forward_push          (forward_push),
    .forward_slot          (forward_slot),
    .forward_entry         (forward_entry),
    .forward_address       (forward_address),
    .forward_core          (forward_core),
    .forward_tag           (forward_tag),
    .forward_unique        (forward_unique),
    .finish_stamp          (finish_stamp),
    .done_push             (done_push),
    .done_stamp            (done_stamp),
    .done_valid            (done_valid),
    .done_entry            (done_entry),
    .done_drain            (done_drain),
    .done_address          (done_address),
    .done_core             (done_core),
    .done_tag              (done_tag),
    .done_pop              (done_pop)
  );

  // CONFLICT QUEUE
  home_conflict_queue u_conflict_queue (
    .clk           (clk_home),
    .test_enable   (scan_en),
    .write_valid   (queue_write),
    .write_entry   (queue_write_entry),
    .write_sharers (queue_write_sharers),
    .read_valid    (queue_read),
    .read_entry    (queue_read_entry),
    .read_sharers  (queue_read_sharers)
  );

  // PROBE FAN-OUT
  logic [3:0]    probe_valid;
  logic [4*96-1:0] probe_data;

  home_probe_fanout u_probe_fanout (
    .clk                  (clk_home),
    .rst_n                (rst_n),
    .test_enable          (scan_en),
    .push_valid           (push_valid),
    .push_ready           (push_ready),
    .push_entry           (push_entry),
    .push_address         (push_address),
    .push_core            (push_core),
    .push_tag             (push_tag),
    .push_inv_mask        (push_inv_mask),
    .push_forward         (push_forward),
    .push_forward_kind    (push_forward_kind),
    .push_forward_cluster (push_forward_cluster),
    .quadrant_enable      (quadrant_enable),
    .credit_limit         (probe_credit_limit),
    .credit_load          (credit_load),
    .quadrant_idle        (probe_idle),
    .probe_valid          (probe_valid),
    .probe_data           (probe_data),
    .probe_credit         ({snp_prb3_credit, snp_prb2_credit, snp_prb1_credit, snp_prb0_credit})
  );

  // RESPONSE COMBINER
  logic [3:0] response_credit;
  logic       cpl_valid_flop;

  home_resp_combiner #(
    .TRACKER_ENTRIES (N)
  ) u_resp_combiner (
    .clk                  (clk_home),
    .rst_n                (rst_n),
    .home_up              (home_up_flop),
    .response_valid       ({snp_rsp3_valid, snp_rsp2_valid, snp_rsp1_valid, snp_rsp0_valid}),
    .response_data        ({snp_rsp3_data, snp_rsp2_data, snp_rsp1_data, snp_rsp0_data}),
    .response_credit      (response_credit),
    .ack_hits             (ack_hits),
    .forward_done_hits    (forward_done_hits),
    .forward_evicted_hits (forward_evicted_hits),
    .search_again_hits    (search_again_hits),
    .fast_search_valid    (fast_search_valid),
    .fast_search_entry    (fast_search_entry),
    .fast_search_grant    (fast_search_grant),
    .completion_push      (completion_push),
    .completion_status    (completion_status),
    .completion_source    (completion_source),
    .completion_core      (completion_core),
    .completion_tag       (completion_tag),
    .completion_address   (completion_address),
    .completion_space     (completion_space),
    .completion_limit     (completion_credit_limit),
    .credit_load          (credit_load),
    .idle                 (completion_idle),
    .cpl_valid            (cpl_valid_flop),
    .cpl_data             (cpl_data),
    .cpl_credit           (cpl_credit)
  );

  // WRITEBACK BUFFER
  logic dat_in_credit_flop;
  logic dat_out_valid_flop;

  home_wb_buffer u_wb_buffer (
    .clk             (clk_home),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .home_up         (home_up_flop),
    .dat_in_valid    (dat_in_valid),
    .dat_in_hdr      (dat_in_hdr),
    .dat_in_data     (dat_in_data),
    .dat_in_credit   (dat_in_credit_flop),
    .dat_out_valid   (dat_out_valid_flop),
    .dat_out_hdr     (dat_out_hdr),
    .dat_out_data    (dat_out_data),
    .dat_out_credit  (dat_out_credit),
    .forward_limit   (forward_credit_limit),
    .drain_limit     (drain_credit_limit),
    .credit_load     (credit_load),
    .idle            (buffer_idle),
    .arrival_valid   (arrival_valid),
    .arrival_address (arrival_address),
    .arrival_cluster (arrival_cluster),
    .search_valid    (search_valid),
    .search_entry    (search_entry),
    .search_address  (search_address),
    .search_cluster  (search_cluster),
    .search_core     (search_core),
    .search_tag      (search_tag),
    .search_unique   (search_unique),
    .search_retried  (search_retried),
    .result_valid    (result_valid),
    .result_entry    (result_entry),
    .result_hit      (result_hit),
    .result_slot     (result_slot),
    .result_forward  (result_forward),
    .result_drain    (result_drain),
    .result_park     (result_park),
    .park_room       (park_room),
    .claim_valid     (claim_valid),
    .claim_entry     (claim_entry),
    .forward_space   (forward_space),
    .forward_empty   (forward_empty),
    .drain_space     (drain_space),
    .forward_push    (forward_push),
    .forward_slot    (forward_slot),
    .forward_entry   (forward_entry),
    .forward_address (forward_address),
    .forward_core    (forward_core),
    .forward_tag     (forward_tag),
    .forward_unique  (forward_unique),
    .finish_stamp    (finish_stamp),
    .done_push       (done_push),
    .done_stamp      (done_stamp),
    .done_valid      (done_valid),
    .done_entry      (done_entry),
    .done_drain      (done_drain),
    .done_address    (done_address),
    .done_core       (done_core),
    .done_tag        (done_tag),
    .done_pop        (done_pop)
  );

  // OUTPUT GATING
  // Valid, ready and credit outputs drop in the cycle rst_home_n falls, ahead of their flops.
  assign req_ready       = req_ready_flop & rst_n;
  assign cpl_valid       = cpl_valid_flop & rst_n;
  assign snp_prb0_valid  = probe_valid[0] & rst_n;
  assign snp_prb1_valid  = probe_valid[1] & rst_n;
  assign snp_prb2_valid  = probe_valid[2] & rst_n;
  assign snp_prb3_valid  = probe_valid[3] & rst_n;
  assign snp_prb0_data   = probe_data[95:0];
  assign snp_prb1_data   = probe_data[191:96];
  assign snp_prb2_data   = probe_data[287:192];
  assign snp_prb3_data   = probe_data[383:288];
  assign snp_rsp0_credit = response_credit[0] & rst_n;
  assign snp_rsp1_credit = response_credit[1] & rst_n;
  assign snp_rsp2_credit = response_credit[2] & rst_n;
  assign snp_rsp3_credit = response_credit[3] & rst_n;
  assign dat_in_credit   = dat_in_credit_flop & rst_n;
  assign dat_out_valid   = dat_out_valid_flop & rst_n;
  assign home_up         = home_up_flop & rst_n;

endmodule
