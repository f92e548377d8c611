// Writeback buffer with slot headers and their search, waiting EVICT keys, read scheduling, correction and the data ports.
module home_wb_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          home_up,

  // DATA INGRESS
  input  logic          dat_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   dat_in_hdr,   // bits [63:48] and the upper kind bit are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [575:0]  dat_in_data,
  output logic          dat_in_credit,

  // DATA EGRESS
  output logic          dat_out_valid,
  output logic [63:0]   dat_out_hdr,
  output logic [575:0]  dat_out_data,
  input  logic [1:0]    dat_out_credit,

  // CREDITS
  input  logic [4:0]    forward_limit,
  input  logic [4:0]    drain_limit,
  input  logic          credit_load,
  output logic          idle,

  // LINE ARRIVAL
  output logic          arrival_valid,
  output logic [39:0]   arrival_address,
  output logic [5:0]    arrival_cluster,

  // SLOT SEARCH
  input  logic          search_valid,
  input  logic [6:0]    search_entry,
  input  logic [39:0]   search_address,
  input  logic [5:0]    search_cluster,
  input  logic [7:0]    search_core,
  input  logic [7:0]    search_tag,
  input  logic          search_unique,
  input  logic          search_retried,
  output logic          result_valid,
  output logic [6:0]    result_entry,
  output logic          result_hit,
  output logic [6:0]    result_slot,
  input  logic          result_forward,
  input  logic          result_drain,
  input  logic          result_park,

  // WAITING EVICTS
  output logic          park_room,
  output logic          claim_valid,
  output logic [6:0]    claim_entry,

  // JOBS FROM THE TRACKER
  output logic          forward_space,
  output logic          forward_empty,
  output logic          drain_space,
  input  logic          forward_push,
  input  logic [6:0]    forward_slot,
  input  logic [6:0]    forward_entry,
  input  logic [39:0]   forward_address,
  input  logic [7:0]    forward_core,
  input  logic [7:0]    forward_tag,
  input  logic          forward_unique,

  // COMPLETIONS OF LINES SENT
  input  logic [7:0]    finish_stamp,
  output logic          done_push,
  output logic [7:0]    done_stamp,
  output logic          done_valid,
  output logic [6:0]    done_entry,
  output logic          done_drain,
  output logic [39:0]   done_address,
  output logic [7:0]    done_core,
  output logic [7:0]    done_tag,
  input  logic          done_pop
);

  localparam int SLOTS         = 128;
  localparam int GROUPS        = 16;      // clock gate groups of a 576-bit register
  localparam int GROUP_BITS    = 36;
  localparam int FORWARD_DEPTH = 2;
  localparam int DRAIN_DEPTH   = 4;
  localparam int WAIT_ROWS     = 8;
  localparam int DONE_DEPTH    = 4;

  localparam logic [1:0] OUT_FORWARD     = 2'd0;
  localparam logic [1:0] OUT_DRAIN_DIRTY = 2'd1;
  localparam logic [1:0] OUT_DRAIN_CLEAN = 2'd2;

  // INGRESS REGISTER
  logic          ingress_valid;
  logic          ingress_clean;
  logic [575:0]  ingress_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= dat_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dat_in_valid) begin
      ingress_clean   <= dat_in_hdr[0];
      arrival_address <= dat_in_hdr[41:2];
      arrival_cluster <= dat_in_hdr[47:42];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_ingress
    logic                  group_clk;
    logic [GROUP_BITS-1:0] group_data;

    home_clock_gate u_gate (
      .clk         (clk),
      .enable      (dat_in_valid),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= dat_in_data[g*GROUP_BITS +: GROUP_BITS];
    end

    assign ingress_data[g*GROUP_BITS +: GROUP_BITS] = group_data;
  end

  assign arrival_valid = ingress_valid;

  // SLOT ALLOCATION
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_free_first;
  logic [SLOTS-1:0] header_write;
  logic [6:0]       write_slot;
  logic             seen_free;

  always_comb begin
    seen_free  = 1'b0;
    write_slot = 7'd0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_free_first[s] = ~slot_valid[s] & ~seen_free;
      seen_free          = seen_free | ~slot_valid[s];
      if (slot_free_first[s]) begin
        write_slot = write_slot | 7'(s);
      end
    end
  end

  assign header_write = slot_free_first & {SLOTS{ingress_valid}};

  // SLOT HEADERS
  logic [39:0] header_address [SLOTS];
  logic [5:0]  header_cluster [SLOTS];
  logic        header_clean [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        header_clk;
    logic [39:0] address_field;
    logic [5:0]  cluster_field;
    logic        clean_field;

    home_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write[s]),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      address_field <= arrival_address;
      cluster_field <= arrival_cluster;
      clean_field   <= ingress_clean;
    end

    assign header_address[s] = address_field;
    assign header_cluster[s] = cluster_field;
    assign header_clean[s]   = clean_field;
  end

  // LINE STORE
  logic         issue;
  logic [6:0]   issue_slot;
  logic [575:0] macro_read_data;

  home_sram_2p_128x64 u_wb0 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[63:0]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[63:0])
  );

  home_sram_2p_128x64 u_wb1 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[127:64]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[127:64])
  );

  home_sram_2p_128x64 u_wb2 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[191:128]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[191:128])
  );

  home_sram_2p_128x64 u_wb3 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[255:192]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[255:192])
  );

  home_sram_2p_128x64 u_wb4 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[319:256]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[319:256])
  );

  home_sram_2p_128x64 u_wb5 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[383:320]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[383:320])
  );

  home_sram_2p_128x64 u_wb6 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[447:384]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[447:384])
  );

  home_sram_2p_128x64 u_wb7 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[511:448]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[511:448])
  );

  // Check bytes of all eight words
  home_sram_2p_128x64 u_wb8 (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (ingress_valid),
    .write_address (write_slot),
    .write_data    (ingress_data[575:512]),
    .read_enable   (issue),
    .read_address  (issue_slot),
    .read_data     (macro_read_data[575:512])
  );

  // DATA CREDITS
  // A credit is granted only while free slots exceed the credits outstanding, which include lines not yet written.
  logic [7:0] free_count;
  logic [3:0] credits_outstanding;
  logic       grant;
  logic       drain_issue;

  assign grant = home_up & (credits_outstanding != 4'd8) & (free_count > {4'd0, credits_outstanding});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count          <= 8'd128;
      credits_outstanding <= 4'd0;
      dat_in_credit       <= 1'b0;
    end else begin
      free_count          <= free_count - 8'(ingress_valid) + 8'(drain_issue);
      credits_outstanding <= credits_outstanding + 4'(grant) - 4'(ingress_valid);
      dat_in_credit       <= grant;
    end
  end

  // SEARCH COMPARE
  // The hit is reduced to a slot number in the compare cycle, so the result cycle starts from flops. Should two slots match, the lowest is taken.
  function automatic logic [8:0] first_hit(input logic [SLOTS-1:0] hits, input logic [SLOTS-1:0] clean);
    logic [15:0] group_found;
    logic [15:0] group_clean;
    logic [2:0]  group_index [16];
    logic [3:0]  set_found;
    logic        lower;
    first_hit = 9'd0;

    // Lowest hit within each group of eight slots
    for (int g = 0; g < 16; g++) begin
      group_found[g] = 1'b0;
      group_clean[g] = 1'b0;
      group_index[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (hits[8*g + i] & ~group_found[g]) begin
          group_clean[g] = clean[8*g + i];
          group_index[g] = 3'(i);
        end
        group_found[g] = group_found[g] | hits[8*g + i];
      end
    end

    // Lowest group, in four sets of four, so no priority chain runs through all sixteen
    for (int k = 0; k < 4; k++) begin
      set_found[k] = |group_found[4*k +: 4];
    end

    for (int g = 0; g < 16; g++) begin
      lower = 1'b0;
      for (int h = 4 * (g / 4); h < g; h++) begin
        lower = lower | group_found[h];
      end
      for (int k = 0; k < g / 4; k++) begin
        lower = lower | set_found[k];
      end
      if (group_found[g] & ~lower) begin
        first_hit = first_hit | {1'b1, group_clean[g], 4'(g), group_index[g]};
      end
    end
  endfunction

  logic [SLOTS-1:0] compare_hit;
  logic [SLOTS-1:0] slot_clean;
  logic [8:0]       compare_first;
  logic             hit_found;
  logic             hit_clean;
  logic [39:0]      hit_address;
  logic [5:0]       hit_cluster;
  logic [7:0]       hit_core;
  logic [7:0]       hit_tag;
  logic             hit_unique;
  logic             hit_retried;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      compare_hit[s] = slot_valid[s] & (header_address[s] == search_address) & (header_cluster[s] == search_cluster);
      slot_clean[s]  = header_clean[s];
    end
  end

  assign compare_first = first_hit(compare_hit, slot_clean);

  // A line in the ingress register gets its header only at the end of this cycle, so the key is also compared with it
  // directly. Without this an EVICT whose line arrives in its compare cycle would miss both here and in the wait rows.
  logic       bypass_hit;
  logic [8:0] search_first;

  assign bypass_hit   = ingress_valid & (arrival_address == search_address) & (arrival_cluster == search_cluster);
  assign search_first = compare_first[8] ? compare_first : {bypass_hit, ingress_clean, write_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= search_valid;
    end
  end

  // Compare result and key, in gated groups
  localparam int HIT_BITS   = 9 + 71;
  localparam int HIT_GROUPS = (HIT_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic [HIT_BITS-1:0] hit_next;
  logic [HIT_BITS-1:0] hit_stage;

  assign hit_next = {search_first, search_entry, search_address, search_cluster, search_core, search_tag, search_unique, search_retried};

  for (genvar g = 0; g < HIT_GROUPS; g++) begin : g_hit
    localparam int LOW   = g * GROUP_BITS;
    localparam int WIDTH = (LOW + GROUP_BITS > HIT_BITS) ? (HIT_BITS - LOW) : GROUP_BITS;

    logic             group_clk;
    logic [WIDTH-1:0] group_data;

    home_clock_gate u_gate (
      .clk         (clk),
      .enable      (search_valid),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= hit_next[LOW +: WIDTH];
    end

    assign hit_stage[LOW +: WIDTH] = group_data;
  end

  assign {hit_found, hit_clean, result_slot, result_entry, hit_address, hit_cluster, hit_core, hit_tag, hit_unique, hit_retried} = hit_stage;
  assign result_hit = hit_found;

  // JOB QUEUE STATE
  logic [2:0] drain_count;
  logic       done_room;

  // WAITING EVICTS
  // An EVICT whose search missed parks its key here, and its line is matched on arrival with no payload read and no
  // search. A line that arrives in the park cycle itself is matched against the key being parked.
  typedef struct packed {
    logic [6:0]  entry;
    logic [39:0] address;
    logic [5:0]  cluster;
    logic [7:0]  core;
    logic [7:0]  tag;
  } wait_key_t;

  wait_key_t            wait_key [WAIT_ROWS];
  wait_key_t            park_key;
  logic [WAIT_ROWS-1:0] wait_valid;
  logic [WAIT_ROWS-1:0] wait_arrived;
  logic [6:0]           wait_slot [WAIT_ROWS];
  logic [WAIT_ROWS-1:0] wait_clean;
  logic [WAIT_ROWS-1:0] wait_free_first;
  logic [WAIT_ROWS-1:0] park_write;
  logic [WAIT_ROWS-1:0] wait_match;
  logic [WAIT_ROWS-1:0] wait_ready;
  logic [WAIT_ROWS-1:0] claim_first;
  logic                 park_arrived;
  logic                 claim_push;
  logic                 seen_free_row;
  logic                 seen_ready;
  logic [WAIT_ROWS-1:0] claim_after;          // rows above the last one claimed
  logic [WAIT_ROWS-1:0] ready_upper;
  logic [WAIT_ROWS-1:0] ready_pool;
  wait_key_t            claim_key;
  logic [6:0]           claim_slot;
  logic                 claim_clean;

  assign park_key     = {result_entry, hit_address, hit_cluster, hit_core, hit_tag};
  assign park_arrived = ingress_valid & (hit_address == arrival_address) & (hit_cluster == arrival_cluster);
  assign park_room    = ~&wait_valid;

  always_comb begin
    seen_free_row = 1'b0;
    seen_ready    = 1'b0;
    for (int r = 0; r < WAIT_ROWS; r++) begin
      wait_free_first[r] = ~wait_valid[r] & ~seen_free_row;
      seen_free_row      = seen_free_row | ~wait_valid[r];
      wait_match[r]      = ingress_valid & wait_valid[r] & ~wait_arrived[r] & (wait_key[r].address == arrival_address) &
                           (wait_key[r].cluster == arrival_cluster);
      wait_ready[r]      = wait_valid[r] & wait_arrived[r];
    end

    // Claims go round the rows from the last one claimed, so a row whose line is in never waits behind newer ones
    ready_upper = wait_ready & claim_after;
    ready_pool  = (|ready_upper) ? ready_upper : wait_ready;
    for (int r = 0; r < WAIT_ROWS; r++) begin
      claim_first[r] = ready_pool[r] & ~seen_ready;
      seen_ready     = seen_ready | ready_pool[r];
    end
  end

  assign park_write = wait_free_first & {WAIT_ROWS{result_park}};

  for (genvar r = 0; r < WAIT_ROWS; r++) begin : g_wait
    logic      key_clk;
    wait_key_t key_field;

    home_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (park_write[r]),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_field <= park_key;
    end

    assign wait_key[r] = key_field;

    always_ff @(posedge clk) begin
      if ((park_write[r] & park_arrived) | wait_match[r]) begin
        wait_slot[r]  <= write_slot;
        wait_clean[r] <= ingress_clean;
      end
    end
  end

  // A row is claimed one cycle after its line arrived, when the line is in the macros. A claim and a search hit take
  // turns at the drain queue input when both are there, and a hit that lost once goes first, because claims alone
  // kept the EVICTs that search for their lines retrying for as long as lines kept arriving.
  logic claim_yield;
  logic claim_yielded;

  assign claim_yield = result_valid & hit_found & (~claim_yielded | hit_retried);
  assign claim_push  = (|wait_ready) & (drain_count < 3'(DRAIN_DEPTH)) & ~claim_yield;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_yielded <= 1'b0;
      claim_after   <= '1;
    end else begin
      claim_yielded <= claim_yield & (|wait_ready);
      if (claim_push) begin
        claim_after <= ~((claim_first << 1) - WAIT_ROWS'(1));
      end
    end
  end

  always_comb begin
    claim_key   = '0;
    claim_slot  = 7'd0;
    claim_clean = 1'b0;
    for (int r = 0; r < WAIT_ROWS; r++) begin
      if (claim_first[r]) begin
        claim_key   = claim_key | wait_key[r];
        claim_slot  = claim_slot | wait_slot[r];
        claim_clean = claim_clean | wait_clean[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid   <= '0;
      wait_arrived <= '0;
    end else begin
      for (int r = 0; r < WAIT_ROWS; r++) begin
        if (park_write[r]) begin
          wait_valid[r]   <= 1'b1;
          wait_arrived[r] <= park_arrived;
        end else if (claim_first[r] & claim_push) begin
          wait_valid[r]   <= 1'b0;
          wait_arrived[r] <= 1'b0;
        end else if (wait_match[r]) begin
          wait_arrived[r] <= 1'b1;
        end
      end
    end
  end

  assign claim_valid = claim_push;
  assign claim_entry = claim_key.entry;

  // FORWARD QUEUE
  typedef struct packed {
    logic [6:0]  slot;
    logic [6:0]  entry;
    logic [39:0] address;
    logic [7:0]  core;
    logic [7:0]  tag;
    logic        handover;   // hands the line and its ownership to the requester
  } forward_job_t;

  forward_job_t forward_queue [FORWARD_DEPTH];
  forward_job_t forward_in;
  forward_job_t forward_head;
  forward_job_t search_job;
  logic [1:0]   forward_count;
  logic         forward_in_valid;
  logic         forward_head_valid;
  logic         forward_go;               // credit and done room for an issue
  logic         forward_issue;
  logic         forward_pop;
  logic         forward_store;
  logic         forward_bypass;           // an input to an empty queue issues at once
  logic [1:0]   forward_land;             // queue entry a store writes
  logic [4:0]   forward_credits;

  assign forward_in_valid = forward_push | result_forward;
  assign search_job       = {result_slot, result_entry, hit_address, hit_core, hit_tag, hit_unique};

  always_comb begin
    if (forward_push) begin
      forward_in.slot    = forward_slot;
      forward_in.entry   = forward_entry;
      forward_in.address = forward_address;
      forward_in.core    = forward_core;
      forward_in.tag     = forward_tag;
      forward_in.handover = forward_unique;
    end else begin
      forward_in.slot    = result_slot;
      forward_in.entry   = result_entry;
      forward_in.address = hit_address;
      forward_in.core    = hit_core;
      forward_in.tag     = hit_tag;
      forward_in.handover = hit_unique;
    end
  end

  // An empty queue passes its input straight to the read, which keeps the forward from a search within its latency.
  assign forward_head_valid = (forward_count != 2'd0) | forward_in_valid;
  assign forward_head       = (forward_count != 2'd0) ? forward_queue[0] : forward_in;
  assign forward_go         = (forward_credits != 5'd0) & done_room;
  assign forward_issue      = forward_head_valid & forward_go;
  assign forward_pop        = forward_go & (forward_count != 2'd0);
  assign forward_bypass     = forward_go & (forward_count == 2'd0);
  assign forward_store      = forward_in_valid & ~forward_bypass;
  assign forward_land       = forward_count - 2'(forward_pop);
  assign forward_space      = forward_count < 2'(FORWARD_DEPTH);
  assign forward_empty      = forward_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_count <= 2'd0;
    end else begin
      forward_count <= forward_count + 2'(forward_store) - 2'(forward_pop);
    end
  end

  // Queue write
  // The landing entry and the bypass come from flops only, and the search result's forward is the last select in
  // front of the queue flops, because it arrives late from the tracker and fans out to every bit of the entry.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FORWARD_DEPTH; i++) begin
      if (result_forward & ~forward_push & ~forward_bypass & (forward_land == 2'(i))) begin
        forward_queue[i] <= search_job;
      end else if (forward_push & ~forward_bypass & (forward_land == 2'(i))) begin
        forward_queue[i] <= forward_in;
      end else if (forward_pop & (i < FORWARD_DEPTH - 1)) begin
        forward_queue[i] <= forward_queue[(i + 1) % FORWARD_DEPTH];
      end
    end
  end

  // DRAIN QUEUE
  // An EVICT's requester cluster is the line's source cluster, so core and tag give both the drain header and WB_DONE.
  typedef struct packed {
    logic [6:0]  slot;
    logic [6:0]  entry;
    logic [39:0] address;
    logic [7:0]  core;
    logic [7:0]  tag;
    logic        clean;
  } drain_job_t;

  drain_job_t drain_queue [DRAIN_DEPTH];
  drain_job_t drain_in;
  drain_job_t drain_head;
  logic       drain_head_valid;
  logic       drain_pop;
  logic       drain_store;
  logic [4:0] drain_credits;

  always_comb begin
    if (claim_push) begin
      drain_in.slot    = claim_slot;
      drain_in.entry   = claim_key.entry;
      drain_in.address = claim_key.address;
      drain_in.core    = claim_key.core;
      drain_in.tag     = claim_key.tag;
      drain_in.clean   = claim_clean;
    end else begin
      drain_in.slot    = result_slot;
      drain_in.entry   = result_entry;
      drain_in.address = hit_address;
      drain_in.core    = hit_core;
      drain_in.tag     = hit_tag;
      drain_in.clean   = hit_clean;
    end
  end

  assign drain_head_valid = (drain_count != 3'd0) | result_drain | claim_push;
  assign drain_head       = (drain_count != 3'd0) ? drain_queue[0] : drain_in;
  assign drain_issue      = ~forward_issue & drain_head_valid & (drain_credits != 5'd0) & done_room;
  assign drain_pop        = drain_issue & (drain_count != 3'd0);
  assign drain_store      = (result_drain | claim_push) & ~(drain_issue & (drain_count == 3'd0));
  assign drain_space      = (drain_count < 3'(DRAIN_DEPTH)) & ~claim_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 3'd0;
    end else begin
      drain_count <= drain_count + 3'(drain_store) - 3'(drain_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DRAIN_DEPTH; i++) begin
      if (drain_store & (3'(i) == drain_count - 3'(drain_pop))) begin
        drain_queue[i] <= drain_in;
      end else if (drain_pop & (i < DRAIN_DEPTH - 1)) begin
        drain_queue[i] <= drain_queue[(i + 1) % DRAIN_DEPTH];
      end
    end
  end

  // READ SCHEDULING
  // Forwards go ahead of drains. Credits are taken when the read starts, so the read pipeline never stalls.
  assign issue      = forward_issue | drain_issue;
  assign issue_slot = forward_issue ? forward_head.slot : drain_head.slot;

  // HANDED SLOTS
  // A unique forward gives the line, its ownership and its dirty data to the requester, so the old owner's EVICT later
  // drains that slot as clean and memory keeps whatever the new owner writes back. The flag is read a cycle after the
  // drain issues, which is still before a new line can clear it.
  logic [SLOTS-1:0] slot_handed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_handed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (header_write[s]) begin
          slot_handed[s] <= 1'b0;
        end else if (forward_issue & forward_head.handover & (forward_head.slot == 7'(s))) begin
          slot_handed[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid      <= '0;
      forward_credits <= 5'd0;
      drain_credits   <= 5'd0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (header_write[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (drain_issue & (drain_head.slot == 7'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (credit_load) begin
        forward_credits <= forward_limit;
        drain_credits   <= drain_limit;
      end else begin
        forward_credits <= forward_credits - 5'(forward_issue) + 5'(dat_out_credit[0]);
        drain_credits   <= drain_credits - 5'(drain_issue) + 5'(dat_out_credit[1]);
      end
    end
  end

  // READ PIPELINE
  logic         read_valid;
  logic         read_drain;
  logic [1:0]   read_kind;
  logic [6:0]   read_slot;
  logic [6:0]   read_entry;
  logic [39:0]  read_address;
  logic [7:0]   read_core;
  logic [7:0]   read_tag;
  logic         data_valid;
  logic         data_drain;
  logic [1:0]   data_kind;
  logic [6:0]   data_entry;
  logic [39:0]  data_address;
  logic [7:0]   data_core;
  logic [7:0]   data_tag;
  logic [575:0] data_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_issue) begin
      read_drain   <= 1'b0;
      read_kind    <= OUT_FORWARD;
      read_entry   <= forward_head.entry;
      read_address <= forward_head.address;
      read_core    <= forward_head.core;
      read_tag     <= forward_head.tag;
    end else if (drain_issue) begin
      read_drain   <= 1'b1;
      read_kind    <= drain_head.clean ? OUT_DRAIN_CLEAN : OUT_DRAIN_DIRTY;
      read_slot    <= drain_head.slot;
      read_entry   <= drain_head.entry;
      read_address <= drain_head.address;
      read_core    <= drain_head.core;
      read_tag     <= drain_head.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_drain   <= read_drain;
      data_kind    <= (read_drain & slot_handed[read_slot]) ? OUT_DRAIN_CLEAN : read_kind;
      data_entry   <= read_entry;
      data_address <= read_address;
      data_core    <= read_core;
      data_tag     <= read_tag;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    logic                  group_clk;
    logic [GROUP_BITS-1:0] group_data;

    home_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= macro_read_data[g*GROUP_BITS +: GROUP_BITS];
    end

    assign data_word[g*GROUP_BITS +: GROUP_BITS] = group_data;
  end

  // CORRECTION
  logic [575:0] corrected;
  logic [7:0]   double_error;

  for (genvar k = 0; k < 8; k++) begin : g_word
    /* verilator lint_off UNUSEDSIGNAL */
    logic single_error;   // corrected silently
    /* verilator lint_on UNUSEDSIGNAL */

    home_secded_dec u_decoder (
      .data_in      (data_word[64*k +: 64]),
      .check_in     (data_word[512 + 8*k +: 8]),
      .data_out     (corrected[64*k +: 64]),
      .check_out    (corrected[512 + 8*k +: 8]),
      .single_error (single_error),
      .double_error (double_error[k])
    );
  end

  // EGRESS REGISTER
  logic [7:0] data_destination;
  logic [7:0] data_header_tag;

  assign data_destination = data_drain ? {2'b00, data_core[7:2]} : data_core;
  assign data_header_tag  = data_drain ? 8'd0 : data_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_out_valid <= 1'b0;
    end else begin
      dat_out_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      dat_out_hdr <= {4'd0, |double_error, data_drain, data_header_tag, data_destination, data_address, data_kind};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_egress
    logic                  group_clk;
    logic [GROUP_BITS-1:0] group_data;

    home_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= corrected[g*GROUP_BITS +: GROUP_BITS];
    end

    assign dat_out_data[g*GROUP_BITS +: GROUP_BITS] = group_data;
  end

  // DONE QUEUE
  // The completion of a forward or a drain is built from its job and queued as the line leaves the data stage, so it
  // needs no payload read. Every issued job keeps a place here until its completion is taken, and the room flag
  // assumes an issue in the current cycle to stay off the issue path.
  typedef struct packed {
    logic [6:0]  entry;
    logic        drain;
    logic [39:0] address;
    logic [7:0]  core;
    logic [7:0]  tag;
    logic [7:0]  stamp;
  } done_t;

  localparam int DONE_POINTER_BITS = $clog2(DONE_DEPTH);
  localparam int DONE_COUNT_BITS   = DONE_POINTER_BITS + 1;

  done_t                        done_queue [DONE_DEPTH];
  done_t                        done_in;
  done_t                        done_head;
  logic [DONE_POINTER_BITS-1:0] done_write_pointer;
  logic [DONE_POINTER_BITS-1:0] done_read_pointer;
  logic [DONE_COUNT_BITS-1:0]   done_count;
  logic [DONE_COUNT_BITS-1:0]   done_reserved;      // jobs issued whose completion has not been taken
  logic [DONE_COUNT_BITS-1:0]   done_kept;

  assign done_in   = {data_entry, data_drain, data_address, data_core, data_tag, finish_stamp};
  assign done_push = data_valid;
  assign done_kept = done_reserved - DONE_COUNT_BITS'(done_pop);

  for (genvar d = 0; d < DONE_DEPTH; d++) begin : g_done
    logic  done_clk;
    done_t stored;

    home_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (data_valid && (done_write_pointer == DONE_POINTER_BITS'(d))),
      .test_enable (test_enable),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk) begin
      stored <= done_in;
    end

    assign done_queue[d] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_write_pointer <= '0;
      done_read_pointer  <= '0;
      done_count         <= '0;
      done_reserved      <= '0;
      done_room          <= 1'b1;
    end else begin
      done_write_pointer <= done_write_pointer + DONE_POINTER_BITS'(data_valid);
      done_read_pointer  <= done_read_pointer + DONE_POINTER_BITS'(done_pop);
      done_count         <= done_count + DONE_COUNT_BITS'(data_valid) - DONE_COUNT_BITS'(done_pop);
      done_reserved      <= done_kept + DONE_COUNT_BITS'(issue);
      done_room          <= done_kept <= DONE_COUNT_BITS'(DONE_DEPTH - 2);
    end
  end

  assign done_head    = done_queue[done_read_pointer];
  assign done_valid   = done_count != '0;
  assign done_entry   = done_head.entry;
  assign done_drain   = done_head.drain;
  assign done_address = done_head.address;
  assign done_core    = done_head.core;
  assign done_tag     = done_head.tag;
  assign done_stamp   = done_head.stamp;

  assign idle = (forward_credits == forward_limit) & (drain_credits == drain_limit) & (forward_count == 2'd0) & (drain_count == 3'd0) & (done_reserved == '0) & ~(|wait_valid) & ~dat_out_valid;

endmodule
