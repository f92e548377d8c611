// Snoop response capture, banked entry decode and the completion queue.
module home_resp_combiner #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         home_up,

  // RESPONSE PORTS
  input  logic [3:0]                   response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*48-1:0]              response_data,   // responder cluster and upper bits are not used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                   response_credit,

  // ENTRY HITS
  output logic [4*TRACKER_ENTRIES-1:0] ack_hits,
  output logic [TRACKER_ENTRIES-1:0]   forward_done_hits,
  output logic [TRACKER_ENTRIES-1:0]   forward_evicted_hits,
  output logic [TRACKER_ENTRIES-1:0]   search_again_hits,
  output logic                         fast_search_valid,
  output logic [6:0]                   fast_search_entry,
  input  logic                         fast_search_grant,

  // COMPLETION PUSH
  input  logic                         completion_push,
  input  logic [3:0]                   completion_status,
  input  logic [1:0]                   completion_source,
  input  logic [7:0]                   completion_core,
  input  logic [7:0]                   completion_tag,
  input  logic [39:0]                  completion_address,
  output logic                         completion_space,

  // CREDITS
  input  logic [4:0]                   completion_limit,
  input  logic                         credit_load,
  output logic                         idle,

  // COMPLETION PORT
  output logic                         cpl_valid,
  output logic [63:0]                  cpl_data,
  input  logic                         cpl_credit
);

  localparam int N           = TRACKER_ENTRIES;
  localparam int BANK_SIZE   = 24;
  localparam int BANKS       = (N + BANK_SIZE - 1) / BANK_SIZE;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] KIND_FWD_DONE    = 2'd1;
  localparam logic [1:0] KIND_FWD_EVICTED = 2'd2;

  // RESPONSE CAPTURE
  logic [3:0] capture_valid;
  logic [1:0] capture_kind [4];
  logic [6:0] capture_entry [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      capture_kind[q]  <= response_data[48*q +: 2];
      capture_entry[q] <= response_data[48*q + 2 +: 7];
    end
  end

  // RESPONSE CREDITS
  // Eight credits per port are owed after reset and go out once home_up is high, then one per response taken.
  logic [3:0] credit_owed [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credit <= 4'd0;
      for (int q = 0; q < 4; q++) begin
        credit_owed[q] <= 4'd8;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        response_credit[q] <= home_up & (credit_owed[q] != 4'd0);
        credit_owed[q]     <= credit_owed[q] - 4'(home_up & (credit_owed[q] != 4'd0)) + 4'(capture_valid[q]);
      end
    end
  end

  // FAST SEARCH PORT
  // The first FWD_EVICTED of the cycle starts its slot search straight from the capture register. A response whose
  // entry number lies past the tracker is dropped here, so it starts no search.
  logic [3:0] evicted_valid;
  logic [3:0] evicted_first;
  logic [3:0] fast_taken;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      evicted_valid[q] = capture_valid[q] & (capture_kind[q] == KIND_FWD_EVICTED) & (int'(capture_entry[q]) < N);
    end
  end

  assign evicted_first[0] = evicted_valid[0];
  assign evicted_first[1] = evicted_valid[1] & ~evicted_valid[0];
  assign evicted_first[2] = evicted_valid[2] & ~(|evicted_valid[1:0]);
  assign evicted_first[3] = evicted_valid[3] & ~(|evicted_valid[2:0]);

  assign fast_search_valid = |evicted_valid;
  assign fast_search_entry = (capture_entry[0] & {7{evicted_first[0]}}) | (capture_entry[1] & {7{evicted_first[1]}}) | (capture_entry[2] & {7{evicted_first[2]}}) | (capture_entry[3] & {7{evicted_first[3]}});
  assign fast_taken        = evicted_first & {4{fast_search_grant}};

  // BANKED DECODE
  // Each bank of 24 entries has its own decoder and hit flops, so no entry number net fans out to every counter.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int FIRST = b * BANK_SIZE;
    localparam int SIZE  = (FIRST + BANK_SIZE > N) ? (N - FIRST) : BANK_SIZE;

    logic [SIZE-1:0] ack_bank [4];
    logic [SIZE-1:0] done_bank;
    logic [SIZE-1:0] evicted_bank;
    logic [SIZE-1:0] again_bank;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_bank    <= '0;
        evicted_bank <= '0;
        again_bank   <= '0;
        for (int q = 0; q < 4; q++) begin
          ack_bank[q] <= '0;
        end
      end else begin
        for (int i = 0; i < SIZE; i++) begin
          done_bank[i]    <= 1'b0;
          evicted_bank[i] <= 1'b0;
          again_bank[i]   <= 1'b0;
          for (int q = 0; q < 4; q++) begin
            ack_bank[q][i] <= capture_valid[q] & (capture_entry[q] == 7'(FIRST + i));
            if (capture_valid[q] & (capture_entry[q] == 7'(FIRST + i)) & (capture_kind[q] == KIND_FWD_DONE)) begin
              done_bank[i] <= 1'b1;
            end
            if (evicted_valid[q] & (capture_entry[q] == 7'(FIRST + i))) begin
              evicted_bank[i] <= 1'b1;
            end
            if (evicted_valid[q] & ~fast_taken[q] & (capture_entry[q] == 7'(FIRST + i))) begin
              again_bank[i] <= 1'b1;
            end
          end
        end
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_port
      assign ack_hits[q*N + FIRST +: SIZE] = ack_bank[q];
    end

    assign forward_done_hits[FIRST +: SIZE]    = done_bank;
    assign forward_evicted_hits[FIRST +: SIZE] = evicted_bank;
    assign search_again_hits[FIRST +: SIZE]    = again_bank;
  end

  // COMPLETION QUEUE
  logic [63:0] queue [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [4:0]  credits;
  logic        send;

  assign send             = (queue_count != 3'd0) & (credits != 5'd0);
  assign completion_space = queue_count <= 3'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(completion_push);
      read_pointer  <= read_pointer + 2'(send);
      queue_count   <= queue_count + 3'(completion_push) - 3'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (completion_push) begin
      queue[write_pointer] <= {2'b00, completion_address, completion_tag, completion_core, completion_source, completion_status};
    end
  end

  // COMPLETION PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      credits   <= 5'd0;
    end else begin
      cpl_valid <= send;
      if (credit_load) begin
        credits <= completion_limit;
      end else begin
        credits <= credits - 5'(send) + 5'(cpl_credit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cpl_data <= queue[read_pointer];
    end
  end

  assign idle = (queue_count == 3'd0) & ~cpl_valid & (credits == completion_limit);

endmodule
