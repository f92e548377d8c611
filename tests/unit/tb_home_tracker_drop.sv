// Unit testbench for the tracker: a request held in stage 2 by a full probe queue times out and drops its probes.
`timescale 1ns / 1ps

module tb_home_tracker_drop;

  localparam int N = 64;

  logic          clk;
  logic          rst_n;

  // Request stage
  logic          request_valid;
  logic          request_advance;
  logic [2:0]    request_opcode;
  logic [39:0]   request_address;
  logic [7:0]    request_core;
  logic [7:0]    request_tag;
  logic [63:0]   request_sharers;
  logic [13:0]   request_hash;

  // Configuration
  logic          timeout_tick;
  logic          config_apply;

  // Probe push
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

  // Completion push
  logic          completion_push;
  logic [3:0]    completion_status;
  logic [1:0]    completion_source;
  logic [7:0]    completion_core;
  logic [7:0]    completion_tag;
  logic [39:0]   completion_address;

  // Outputs this bench does not check
  logic          queue_write;
  logic [6:0]    queue_write_entry;
  logic [63:0]   queue_write_sharers;
  logic          queue_read;
  logic [6:0]    queue_read_entry;
  logic          fast_search_grant;
  logic          search_valid;
  logic [6:0]    search_entry;
  logic [39:0]   search_address;
  logic [5:0]    search_cluster;
  logic [7:0]    search_core;
  logic [7:0]    search_tag;
  logic          result_forward;
  logic          result_drain;
  logic          result_park;
  logic          forward_push;
  logic [6:0]    forward_slot;
  logic [6:0]    forward_entry;
  logic [39:0]   forward_address;
  logic [7:0]    forward_core;
  logic [7:0]    forward_tag;
  logic          done_pop;

  assign request_hash = request_address[13:0] ^ request_address[27:14] ^ {2'b00, request_address[39:28]};

  home_tracker #(
    .TRACKER_ENTRIES (N)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .request_valid         (request_valid),
    .request_advance       (request_advance),
    .request_opcode        (request_opcode),
    .request_address       (request_address),
    .request_core          (request_core),
    .request_tag           (request_tag),
    .request_owner_valid   (1'b0),
    .request_owner_cluster (6'd0),
    .request_sharers       (request_sharers),
    .request_holds_copy    (1'b0),
    .request_hash          (request_hash),
    .quadrant_enable       (4'b1111),
    .timeout_units         (8'd2),
    .timeout_tick          (timeout_tick),
    .probe_idle            (4'b1111),
    .completion_idle       (1'b1),
    .buffer_idle           (1'b1),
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
    .queue_read_sharers    (64'd0),
    .ack_hits              ('0),
    .forward_done_hits     ('0),
    .forward_evicted_hits  ('0),
    .search_again_hits     ('0),
    .fast_search_valid     (1'b0),
    .fast_search_entry     (7'd0),
    .fast_search_grant     (fast_search_grant),
    .completion_space      (1'b1),
    .completion_push       (completion_push),
    .completion_status     (completion_status),
    .completion_source     (completion_source),
    .completion_core       (completion_core),
    .completion_tag        (completion_tag),
    .completion_address    (completion_address),
    .arrival_valid         (1'b0),
    .arrival_address       (40'd0),
    .arrival_cluster       (6'd0),
    .search_valid          (search_valid),
    .search_entry          (search_entry),
    .search_address        (search_address),
    .search_cluster        (search_cluster),
    .search_core           (search_core),
    .search_tag            (search_tag),
    .search_unique         (),
    .search_retried        (),
    .result_valid          (1'b0),
    .result_entry          (7'd0),
    .result_hit            (1'b0),
    .result_slot           (7'd0),
    .result_forward        (result_forward),
    .result_drain          (result_drain),
    .result_park           (result_park),
    .park_room             (1'b1),
    .claim_valid           (1'b0),
    .claim_entry           (7'd0),
    .forward_space         (1'b1),
    .forward_empty         (1'b1),
    .drain_space           (1'b1),
    .forward_push          (forward_push),
    .forward_slot          (forward_slot),
    .forward_entry         (forward_entry),
    .forward_address       (forward_address),
    .forward_core          (forward_core),
    .forward_tag           (forward_tag),
    .forward_unique        (),
    .finish_stamp          (),
    .done_push             (1'b0),
    .done_stamp            (8'd0),
    .done_valid            (1'b0),
    .done_entry            (7'd0),
    .done_drain            (1'b0),
    .done_address          (40'd0),
    .done_core             (8'd0),
    .done_tag              (8'd0),
    .done_pop              (done_pop)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Timeout tick every fourth cycle
  int cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign timeout_tick = rst_n && (cycle % 4 == 0);

  int errors;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // MONITORS
  // Every completion and every push taken, sampled like a flop at the rising edge.
  int          completions;
  logic [7:0]  seen_tag [$];
  logic [3:0]  seen_status [$];
  logic [1:0]  seen_source [$];
  logic [7:0]  seen_core [$];
  logic [39:0] seen_address [$];
  logic [7:0]  pushed_tag [$];
  logic [6:0]  pushed_entry [$];

  always @(posedge clk) begin
    if (rst_n && completion_push) begin
      seen_tag.push_back(completion_tag);
      seen_status.push_back(completion_status);
      seen_source.push_back(completion_source);
      seen_core.push_back(completion_core);
      seen_address.push_back(completion_address);
    end
    if (rst_n && push_valid && push_ready) begin
      pushed_tag.push_back(push_tag);
      pushed_entry.push_back(push_entry);
    end
  end

  // Inputs change at the falling edge.
  task automatic send(input logic [2:0] opcode, input logic [39:0] address, input logic [7:0] tag,
                      input logic [63:0] sharers, input int limit, output int taken_at);
    @(negedge clk);
    request_valid   = 1'b1;
    request_opcode  = opcode;
    request_address = address;
    request_core    = 8'h44;
    request_tag     = tag;
    request_sharers = sharers;
    taken_at = -1;
    for (int n = 0; n < limit; n++) begin
      #1;
      if (request_advance) begin
        taken_at = cycle;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    request_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int find_completion(input logic [7:0] tag);
    foreach (seen_tag[i]) begin
      if (seen_tag[i] == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int count_pushes(input logic [7:0] tag);
    int count;
    count = 0;
    foreach (pushed_tag[i]) begin
      if (pushed_tag[i] == tag) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam logic [39:0] ADDRESS_A = 40'h12_3456_789a;
  localparam logic [39:0] ADDRESS_B = 40'h23_4567_89ab;
  localparam logic [39:0] ADDRESS_C = 40'h34_5678_9abc;

  int taken_a;
  int taken_b;
  int taken_c;
  int index;

  initial begin
    errors          = 0;
    rst_n           = 1'b0;
    cycle           = 0;
    push_ready      = 1'b0;
    request_valid   = 1'b0;
    request_opcode  = 3'd0;
    request_address = 40'd0;
    request_core    = 8'd0;
    request_tag     = 8'd0;
    request_sharers = 64'd0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);

    // A FULL PROBE QUEUE HOLDS READ A IN STAGE 2
    send(3'd1, ADDRESS_A, 8'h0a, 64'd1 << 20 | 64'd1 << 40, 10, taken_a);
    check(taken_a >= 0, "read A not taken");
    wait_cycles(2);
    check(push_valid && push_tag == 8'h0a, "read A not offered to the probe queues");

    // READ B WAITS BEHIND IT UNTIL A TIMES OUT
    // Timeout 2 units of 4 cycles here, so A expires within 12 cycles of its allocation.
    send(3'd0, ADDRESS_B, 8'h0b, 64'd1 << 33, 40, taken_b);
    check(taken_b >= 0, "read B never taken after read A timed out");
    check(taken_b < 0 || taken_b - taken_a >= 4, $sformatf("read B taken %0d cycles after read A", taken_b - taken_a));
    check(push_valid && push_tag == 8'h0b, "read B not offered to the probe queues after read A");
    wait_cycles(4);
    index = find_completion(8'h0a);
    check(index >= 0, "no completion for read A");
    if (index >= 0) begin
      check(seen_status[index] == 4'd8 && seen_source[index] == 2'd0, "read A did not complete with ERR_TIMEOUT");
      check(seen_core[index] == 8'h44 && seen_address[index] == ADDRESS_A, "read A completion fields");
    end

    // QUEUE ROOM BACK: B AND C PUSH, A NEVER DOES
    // A has nothing left to wait for, so its entry is free again and C reuses it.
    wait_cycles(4);
    push_ready = 1'b1;
    send(3'd1, ADDRESS_C, 8'h0c, 64'd1 << 50, 10, taken_c);
    check(taken_c >= 0, "read C not taken");
    wait_cycles(20);
    check(count_pushes(8'h0a) == 0, "probes of read A sent after it timed out");
    check(count_pushes(8'h0c) == 1, "read C not pushed");
    foreach (pushed_tag[i]) begin
      if (pushed_tag[i] == 8'h0c) begin
        check(pushed_entry[i] == 7'd0, $sformatf("read C in entry %0d, read A's entry 0 not freed", pushed_entry[i]));
      end
    end
    completions = 0;
    foreach (seen_tag[i]) begin
      if (seen_tag[i] == 8'h0a) begin
        completions++;
      end
    end
    check(completions == 1, $sformatf("%0d completions for read A", completions));

    if (errors == 0) begin
      $display("PASS tb_home_tracker_drop");
    end else begin
      $display("FAIL tb_home_tracker_drop (%0d errors)", errors);
    end
    $finish;
  end

endmodule
