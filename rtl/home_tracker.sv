// Transaction tracker with allocation, chain links, ack counters, timeouts and the payload memory.
module home_tracker #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // REQUEST STAGE
  input  logic                         request_valid,
  output logic                         request_advance,
  input  logic [2:0]                   request_opcode,
  input  logic [39:0]                  request_address,
  input  logic [7:0]                   request_core,
  input  logic [7:0]                   request_tag,
  input  logic                         request_owner_valid,
  input  logic [5:0]                   request_owner_cluster,
  input  logic [63:0]                  request_sharers,
  input  logic                         request_holds_copy,
  input  logic [13:0]                  request_hash,

  // CONFIGURATION
  input  logic [3:0]                   quadrant_enable,
  input  logic [7:0]                   timeout_units,
  input  logic                         timeout_tick,
  input  logic [3:0]                   probe_idle,             // per quadrant
  input  logic                         completion_idle,
  input  logic                         buffer_idle,
  output logic                         config_apply,

  // PROBE PUSH
  output logic                         push_valid,
  input  logic                         push_ready,
  output logic [6:0]                   push_entry,
  output logic [39:0]                  push_address,
  output logic [7:0]                   push_core,
  output logic [7:0]                   push_tag,
  output logic [63:0]                  push_inv_mask,
  output logic                         push_forward,
  output logic [1:0]                   push_forward_kind,
  output logic [5:0]                   push_forward_cluster,

  // CONFLICT QUEUE
  output logic                         queue_write,
  output logic [6:0]                   queue_write_entry,
  output logic [63:0]                  queue_write_sharers,
  output logic                         queue_read,
  output logic [6:0]                   queue_read_entry,
  input  logic [63:0]                  queue_read_sharers,

  // RESPONSE HITS
  input  logic [4*TRACKER_ENTRIES-1:0] ack_hits,
  input  logic [TRACKER_ENTRIES-1:0]   forward_done_hits,
  input  logic [TRACKER_ENTRIES-1:0]   forward_evicted_hits,
  input  logic [TRACKER_ENTRIES-1:0]   search_again_hits,
  input  logic                         fast_search_valid,
  input  logic [6:0]                   fast_search_entry,
  output logic                         fast_search_grant,

  // COMPLETION PUSH
  input  logic                         completion_space,
  output logic                         completion_push,
  output logic [3:0]                   completion_status,
  output logic [1:0]                   completion_source,
  output logic [7:0]                   completion_core,
  output logic [7:0]                   completion_tag,
  output logic [39:0]                  completion_address,

  // LINE ARRIVAL
  input  logic                         arrival_valid,
  input  logic [39:0]                  arrival_address,
  input  logic [5:0]                   arrival_cluster,

  // SLOT SEARCH
  output logic                         search_valid,
  output logic [6:0]                   search_entry,
  output logic [39:0]                  search_address,
  output logic [5:0]                   search_cluster,
  output logic [7:0]                   search_core,
  output logic [7:0]                   search_tag,
  output logic                         search_unique,
  output logic                         search_retried,     // a hit of this search goes ahead of a claim
  input  logic                         result_valid,
  input  logic [6:0]                   result_entry,
  input  logic                         result_hit,
  input  logic [6:0]                   result_slot,
  output logic                         result_forward,
  output logic                         result_drain,
  output logic                         result_park,

  // WAITING EVICTS
  input  logic                         park_room,
  input  logic                         claim_valid,
  input  logic [6:0]                   claim_entry,

  // BUFFER JOBS
  input  logic                         forward_space,
  input  logic                         forward_empty,
  input  logic                         drain_space,
  output logic                         forward_push,
  output logic [6:0]                   forward_slot,
  output logic [6:0]                   forward_entry,
  output logic [39:0]                  forward_address,
  output logic [7:0]                   forward_core,
  output logic [7:0]                   forward_tag,
  output logic                         forward_unique,

  // COMPLETIONS OF LINES SENT
  output logic [7:0]                   finish_stamp,
  input  logic                         done_push,
  input  logic [7:0]                   done_stamp,
  input  logic                         done_valid,
  input  logic [6:0]                   done_entry,
  input  logic                         done_drain,
  input  logic [39:0]                  done_address,
  input  logic [7:0]                   done_core,
  input  logic [7:0]                   done_tag,
  output logic                         done_pop
);

  localparam int N = TRACKER_ENTRIES;

  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_UPGRADE     = 3'd2;
  localparam logic [2:0] OP_EVICT       = 3'd3;
  localparam logic [2:0] OP_CONFIG      = 3'd4;

  localparam logic [3:0] STATUS_OK              = 4'd0;
  localparam logic [3:0] STATUS_WB_DONE         = 4'd1;
  localparam logic [3:0] STATUS_CONFIG_DONE     = 4'd2;
  localparam logic [3:0] STATUS_TIMEOUT         = 4'd8;
  localparam logic [3:0] STATUS_OWNER_DISABLED  = 4'd9;
  localparam logic [3:0] STATUS_OPCODE          = 4'd10;

  localparam logic [1:0] SOURCE_NONE   = 2'd0;
  localparam logic [1:0] SOURCE_OWNER  = 2'd1;
  localparam logic [1:0] SOURCE_BUFFER = 2'd2;
  localparam logic [1:0] SOURCE_MEMORY = 2'd3;

  localparam logic [1:0] USER_FORWARD    = 2'd0;
  localparam logic [1:0] USER_SEARCH     = 2'd1;
  localparam logic [1:0] USER_COMPLETION = 2'd2;
  localparam logic [1:0] USER_RESTART    = 2'd3;

  // HELPERS
  function automatic logic [N-1:0] lowest_one(input logic [N-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      lowest_one[i] = vector[i] & ~seen;
      seen = seen | vector[i];
    end
  endfunction

  function automatic logic [6:0] encode(input logic [N-1:0] onehot);
    encode = 7'd0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        encode = encode | 7'(i);
      end
    end
  endfunction

  // Lowest set bit as an index, built as a tree so no chain runs through every entry
  function automatic logic [6:0] lowest_index(input logic [N-1:0] vector);
    logic [127:0] found;
    logic [6:0]   index [128];
    found = 128'(vector);
    for (int i = 0; i < 128; i++) begin
      index[i] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int pair = 0; pair < (64 >> level); pair++) begin
        index[pair] = found[2*pair] ? index[2*pair] : (index[2*pair + 1] | (7'(found[2*pair + 1]) << level));
        found[pair] = found[2*pair] | found[2*pair + 1];
      end
    end
    lowest_index = index[0];
  endfunction

  function automatic logic [N-1:0] decode(input logic [6:0] index);
    for (int i = 0; i < N; i++) begin
      decode[i] = index == 7'(i);
    end
  endfunction

  function automatic logic [6:0] popcount16(input logic [15:0] vector);
    popcount16 = 7'd0;
    for (int i = 0; i < 16; i++) begin
      popcount16 = popcount16 + 7'(vector[i]);
    end
  endfunction

  function automatic logic [6:0] probe_total(input logic [63:0] mask, input logic forward);
    probe_total = popcount16(mask[15:0]) + popcount16(mask[31:16]) + popcount16(mask[47:32]) + popcount16(mask[63:48]) + 7'(forward);
  endfunction

  // ENTRY STATE
  logic [N-1:0] entry_valid;            // allocated, out of the free pool
  logic [N-1:0] entry_tail;             // newest entry of its hash chain
  logic [N-1:0] entry_has_next;
  logic [6:0]   entry_next [N];
  logic [13:0]  entry_tag [N];
  logic [5:0]   entry_cluster [N];      // owner cluster, or the evicting cluster of an EVICT
  logic [N-1:0] entry_forward;          // sends a forward to the owner
  logic [N-1:0] entry_evict;
  logic [6:0]   entry_count [N];        // pending acks
  logic [N-1:0] entry_done;             // every probe answered
  logic [N-1:0] entry_forward_done;
  logic [N-1:0] entry_forward_evicted;
  logic [N-1:0] entry_need_line;        // waits for its buffer slot
  logic [N-1:0] entry_again;            // slot search requested
  logic [N-1:0] entry_has_slot;
  logic [6:0]   entry_slot [N];
  logic [N-1:0] entry_forward_issued;
  logic [N-1:0] entry_searched;         // an EVICT's first search result is back
  logic [N-1:0] entry_parked;           // an EVICT's key waits in the buffer for its line
  logic [N-1:0] entry_immediate;        // completes without probes or data
  logic [N-1:0] entry_owner_error;
  logic [N-1:0] entry_timed_out;
  logic [N-1:0] entry_completed;        // completion sent, kept only for late acks
  logic [7:0]   entry_timer [N];
  logic [N-1:0] entry_restart;          // predecessor done, waiting to start
  logic [N-1:0] entry_retried;          // an EVICT's hit lost the drain queue input

  // PAYLOAD READ RETURN
  logic         read_valid;
  logic [1:0]   read_user;
  logic [6:0]   read_entry;
  logic [6:0]   read_slot;
  logic [5:0]   read_cluster;
  logic         read_forward;
  logic         read_timed_out;
  logic         read_owner_error;
  logic         read_forward_done;
  logic         read_retried;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  payload_read_data;      // bits [63:60] are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_forward_return;
  logic         read_search_return;
  logic         read_completion_return;
  logic         done_return;              // done queue head taken in the previous cycle
  logic [6:0]   done_return_entry;
  logic         done_return_drain;
  logic [39:0]  done_return_address;
  logic [7:0]   done_return_core;
  logic [7:0]   done_return_tag;
  logic         read_restart_return;
  logic [N-1:0] release_onehot;

  assign read_forward_return    = read_valid & (read_user == USER_FORWARD);
  assign read_search_return     = read_valid & (read_user == USER_SEARCH);
  assign read_completion_return = read_valid & (read_user == USER_COMPLETION);
  assign read_restart_return    = read_valid & (read_user == USER_RESTART);
  assign release_onehot         = (decode(read_entry) & {N{read_completion_return}}) | (decode(done_return_entry) & {N{done_return}});

  // STAGE 1: MATCH AND ALLOCATE
  logic         request_config;
  logic         request_chain;
  logic [5:0]   request_cluster;
  logic [N-1:0] tag_match;
  logic [N-1:0] free_onehot;
  logic [6:0]   free_entry;
  logic         tracker_full;
  logic         tracker_settled;
  logic         probes_settled;
  logic         link;
  logic         stage2_ready;
  logic         restart_valid;
  logic [N-1:0] allocate;
  logic [N-1:0] link_onehot;
  logic [N-1:0] untail;

  assign request_config  = request_opcode == OP_CONFIG;
  assign request_chain   = ~request_config;
  assign request_cluster = (request_opcode == OP_EVICT) ? request_core[7:2] : request_owner_cluster;

  // Sharer split
  // The probe set is fixed here, ahead of the stage 2 fan-out, and waiting requests park it in the conflict queue. The enables cannot change before it starts, because a CONFIG waits for every entry that is not timed out.
  // An UPGRADE from a cluster without a copy is served as a READ_UNIQUE. One from a cluster with a copy invalidates the owner too.
  logic         request_upgrade;
  logic         request_fetch;       // the completion names a data source
  logic         request_forward;
  logic         request_owner_inv;
  logic [63:0]  requester_bit;
  logic [63:0]  owner_bit;
  logic [63:0]  enable_mask;
  logic [63:0]  request_inv_mask;

  assign request_upgrade   = request_opcode == OP_UPGRADE;
  assign request_fetch     = (request_opcode == OP_READ_SHARED) | (request_opcode == OP_READ_UNIQUE) | (request_upgrade & ~request_holds_copy);
  assign request_forward   = request_fetch & request_owner_valid;
  assign request_owner_inv = request_upgrade & request_holds_copy & request_owner_valid;
  assign requester_bit     = 64'd1 << request_core[7:2];
  assign owner_bit         = 64'd1 << request_owner_cluster;
  assign enable_mask       = {{16{quadrant_enable[3]}}, {16{quadrant_enable[2]}}, {16{quadrant_enable[1]}}, {16{quadrant_enable[0]}}};
  assign request_inv_mask  = ((request_sharers & ~(owner_bit & {64{request_forward}})) | (owner_bit & {64{request_owner_inv}})) & ~requester_bit & enable_mask;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      tag_match[e] = entry_valid[e] & entry_tail[e] & (entry_tag[e] == request_hash);
    end
  end

  assign free_onehot   = lowest_one(~entry_valid);
  assign free_entry    = encode(free_onehot);
  assign tracker_full  = &entry_valid;

  // CONFIG wait
  // A timed-out entry that has sent its completion only waits for late responses, so it does not hold a CONFIG back. The
  // probe ports that the new enables turn off are not waited for.
  // Such an entry can still have a completion in the payload read, which reaches its queue after the idle check. The
  // CONFIG waits for it and for stage 2 to push, because its credit load would otherwise also count the credits they take.
  assign tracker_settled = ~|(entry_valid & ~(entry_timed_out & entry_completed)) & ~read_completion_return & ~done_return & ~push_valid;
  assign probes_settled  = &(probe_idle | ~request_address[3:0]);

  // A tail that is released in this same cycle has already read its empty link, so the new request starts at once instead of linking.
  assign link = request_chain & (|tag_match) & ~(|(tag_match & release_onehot));

  assign request_advance = request_valid & stage2_ready & ~restart_valid & ~tracker_full & (~request_config | (tracker_settled & probes_settled & completion_idle & buffer_idle));
  assign config_apply    = request_advance & request_config;
  assign allocate        = free_onehot & {N{request_advance}};
  assign link_onehot     = tag_match & {N{request_advance & link}};
  assign untail          = tag_match & {N{request_advance & request_chain}};

  // REQUEST RECORD
  typedef struct packed {
    logic [6:0]  entry;
    logic        active;
    logic        fresh;      // payload not yet written
    logic [2:0]  opcode;
    logic [39:0] address;
    logic [7:0]  core;
    logic [7:0]  tag;
    logic        fetch;      // the completion names a data source
    logic        forward;    // forward to the owner
    logic [5:0]  cluster;    // owner cluster, or the evicting cluster of an EVICT
    logic [63:0] sharers;    // clusters to invalidate
    logic        probes;     // any probe to send
    logic [6:0]  count;      // probes to send
  } record_t;

  localparam int RECORD_BITS  = $bits(record_t);
  localparam int GROUP_BITS   = 35;   // flops behind one clock gate
  localparam int GROUPS       = (RECORD_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // RESTART REGISTER
  record_t      restart;
  record_t      restart_next;
  logic         stage2_take_restart;

  // STAGE 2: ACTIVATE
  record_t      stage2;
  record_t      stage2_next;
  logic         stage2_load;
  logic         stage2_valid;
  logic         stage2_fire;
  logic         stage2_dropped;       // entry timed out with its probes still held here

  assign stage2_take_restart = restart_valid & stage2_ready;
  assign stage2_ready        = ~stage2_valid | stage2_fire;
  assign stage2_load         = stage2_take_restart | request_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_load) begin
      stage2_valid <= 1'b1;
    end else if (stage2_fire) begin
      stage2_valid <= 1'b0;
    end
  end

  always_comb begin
    if (stage2_take_restart) begin
      stage2_next = restart;
    end else begin
      stage2_next.entry       = free_entry;
      stage2_next.active      = ~link;
      stage2_next.fresh       = 1'b1;
      stage2_next.opcode      = request_opcode;
      stage2_next.address     = request_config ? 40'd0 : request_address;
      stage2_next.core        = request_core;
      stage2_next.tag         = request_tag;
      stage2_next.fetch       = request_fetch;
      stage2_next.forward     = request_forward;
      stage2_next.cluster     = request_cluster;
      stage2_next.sharers     = request_inv_mask;
      stage2_next.probes      = (|request_inv_mask) | request_forward;
      stage2_next.count       = probe_total(request_inv_mask, request_forward);
    end
  end

  // Record registers, in gated groups
  logic         restart_load;

  for (genvar g = 0; g < GROUPS; g++) begin : g_record
    localparam int LOW   = g * GROUP_BITS;
    localparam int WIDTH = (LOW + GROUP_BITS > RECORD_BITS) ? (RECORD_BITS - LOW) : GROUP_BITS;

    logic             stage2_clk;
    logic             restart_clk;
    logic [WIDTH-1:0] stage2_group;
    logic [WIDTH-1:0] restart_group;

    home_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage2_load),
      .test_enable (test_enable),
      .gated_clk   (stage2_clk)
    );

    home_clock_gate u_restart_gate (
      .clk         (clk),
      .enable      (restart_load),
      .test_enable (test_enable),
      .gated_clk   (restart_clk)
    );

    always_ff @(posedge stage2_clk) begin
      stage2_group <= stage2_next[LOW +: WIDTH];
    end

    always_ff @(posedge restart_clk) begin
      restart_group <= restart_next[LOW +: WIDTH];
    end

    assign stage2[LOW +: WIDTH]  = stage2_group;
    assign restart[LOW +: WIDTH] = restart_group;
  end

  // Stage 2 fields
  logic [6:0]   stage2_entry;
  logic         stage2_active;
  logic         stage2_fresh;
  logic [2:0]   stage2_opcode;
  logic [39:0]  stage2_address;
  logic [7:0]   stage2_core;
  logic [7:0]   stage2_tag;
  logic         stage2_fetch;
  logic         stage2_forward;
  logic [5:0]   stage2_cluster;
  logic [63:0]  stage2_sharers;

  assign stage2_entry       = stage2.entry;
  assign stage2_active      = stage2.active;
  assign stage2_fresh       = stage2.fresh;
  assign stage2_opcode      = stage2.opcode;
  assign stage2_address     = stage2.address;
  assign stage2_core        = stage2.core;
  assign stage2_tag         = stage2.tag;
  assign stage2_fetch       = stage2.fetch;
  assign stage2_forward     = stage2.forward;
  assign stage2_cluster     = stage2.cluster;
  assign stage2_sharers     = stage2.sharers;

  // Opcode classes
  logic         stage2_read;
  logic         stage2_probing;
  logic         stage2_evict;
  logic         stage2_immediate_opcode;
  logic         stage2_owner_error;

  assign stage2_read             = (stage2_opcode == OP_READ_SHARED) | (stage2_opcode == OP_READ_UNIQUE);
  assign stage2_probing          = stage2_read | (stage2_opcode == OP_UPGRADE);
  assign stage2_evict            = stage2_opcode == OP_EVICT;
  assign stage2_immediate_opcode = ~stage2_probing & ~stage2_evict;
  assign stage2_owner_error      = stage2_forward & ~quadrant_enable[stage2_cluster[5:4]];

  // Probe push
  logic         needs_push;
  logic         activate_probing;

  assign activate_probing = stage2_active & stage2_probing & ~stage2_owner_error;
  assign needs_push       = activate_probing & stage2.probes & ~stage2_dropped;
  assign stage2_fire      = stage2_valid & (~needs_push | push_ready);

  assign push_valid           = stage2_valid & needs_push;
  assign push_entry           = stage2_entry;
  assign push_address         = stage2_address;
  assign push_core            = stage2_core;
  assign push_tag             = stage2_tag;
  assign push_inv_mask        = stage2_sharers;
  assign push_forward         = stage2_forward;
  assign push_forward_kind    = (stage2_opcode == OP_READ_SHARED) ? 2'd1 : 2'd2;
  assign push_forward_cluster = stage2_cluster;

  // Waiting requests park their sharers
  assign queue_write         = stage2_valid & ~stage2_active;
  assign queue_write_entry   = stage2_entry;
  assign queue_write_sharers = stage2_sharers;

  // Activation values
  logic [N-1:0] activate;
  logic         search_direct;
  logic [6:0]   activate_count;
  logic         activate_done;
  logic         activate_immediate;
  logic         activate_again;

  assign search_direct      = stage2_fire & stage2_active & stage2_evict & ~read_search_return;
  assign activate           = decode(stage2_entry) & {N{stage2_fire & stage2_active}};
  assign activate_count     = needs_push ? stage2.count : 7'd0;
  assign activate_done      = activate_probing & ~needs_push;
  assign activate_immediate = stage2_owner_error | stage2_immediate_opcode;
  assign activate_again     = stage2_evict & ~search_direct;

  // PAYLOAD MEMORY
  // Layout follows the request: opcode [2:0], address [42:3], core [50:43], tag [58:51], then the fetch flag [59].
  logic         payload_write;
  logic [63:0]  payload_write_data;
  logic         payload_read;
  logic [6:0]   payload_read_address;

  // A record held in stage 2 by a full probe queue writes every cycle it waits, because its entry can time out and
  // read its completion before stage 2 lets it go.
  assign payload_write      = stage2_valid & stage2_fresh;
  assign payload_write_data = {4'd0, stage2_fetch, stage2_tag, stage2_core, stage2_address, stage2_opcode};

  home_sram_2p_128x64 u_payload (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (payload_write),
    .write_address (stage2_entry),
    .write_data    (payload_write_data),
    .read_enable   (payload_read),
    .read_address  (payload_read_address),
    .read_data     (payload_read_data)
  );

  // PAYLOAD READ ARBITRATION
  // One read a cycle: forward headers, then fast slot searches, then completions, re-searches and restarts in turn.
  // Every class has its own encoder, worked out beside the grants, so only a five-way select of the indices stands
  // between the grants and the macro address.
  logic [N-1:0] forward_candidates;
  logic [N-1:0] again_candidates;
  logic [N-1:0] completion_candidates;
  logic [N-1:0] forward_pick;
  logic [N-1:0] again_pick;
  logic [N-1:0] completion_pick;
  logic [N-1:0] restart_pick;
  logic         any_forward;
  logic         any_again;
  logic         any_completion;
  logic         any_restart;
  logic [6:0]   forward_index;
  logic [6:0]   fast_index;
  logic [6:0]   again_index;
  logic [6:0]   completion_index;
  logic [6:0]   restart_index;
  logic         grant_forward;
  logic         grant_fast;
  logic         grant_again;
  logic         grant_completion;
  logic         grant_restart;
  logic         use_restart;            // also the default when nothing is granted
  logic [N-1:0] forward_grant_onehot;
  logic [N-1:0] again_grant_onehot;
  logic [N-1:0] completion_grant_onehot;
  logic [N-1:0] restart_grant_onehot;

  // EVICT searches wait on the drain space of the previous cycle, which keeps the buffer's counter out of this path. The result checks the space again, so a stale value only costs a retry or a cycle.
  // A place that a wait-row claim takes still counts as space, because a search hit goes ahead of a claim. Claims can
  // fill every place that frees for as long as lines keep arriving, and would otherwise hold such a search off.
  logic         drain_space_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_space_seen <= 1'b1;
    end else begin
      drain_space_seen <= drain_space | claim_valid;
    end
  end

  assign forward_candidates    = entry_done & entry_forward_evicted & entry_has_slot & ~entry_forward_issued & ~entry_timed_out & ~entry_completed;
  assign again_candidates      = entry_again & entry_need_line & ~(entry_evict & {N{~drain_space_seen}});
  // Forwards from the buffer and EVICTs complete from the buffer's done queue instead.
  assign completion_candidates = entry_valid & ~entry_completed & (entry_immediate | entry_timed_out | (entry_done & ~entry_forward_evicted));

  // FINISH ORDER
  // An entry takes the stamp of the cycle in which it becomes a completion candidate, and a line leaving the buffer
  // gives its done queue place the same stamp. Completions go out one stamp after another, and within a stamp the
  // payload read takes the lowest entry first. A new candidate has this cycle's stamp, so its match needs no stored
  // stamp. Stamps are eight bits because at most every entry and every done queue place hold one at a time.
  logic [7:0]   serve_stamp;
  logic [7:0]   entry_stamp [N];
  logic [N-1:0] candidate_seen;
  logic [N-1:0] candidate_new;
  logic [N-1:0] stamp_match;
  logic [N-1:0] completion_ready;       // candidates of the stamp being served
  logic         finish_latest;
  logic         finish_any;
  logic [7:0]   finish_stamp_next;
  logic         done_member;
  logic         serve_left;

  assign candidate_new = completion_candidates & ~candidate_seen;
  assign finish_latest = finish_stamp == serve_stamp;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      stamp_match[e] = candidate_seen[e] ? (entry_stamp[e] == serve_stamp) : finish_latest;
    end
  end

  assign completion_ready  = completion_candidates & stamp_match;
  assign done_member       = done_valid & (done_stamp == serve_stamp);
  assign finish_any        = (|candidate_new) | done_push;
  assign finish_stamp_next = finish_stamp + 8'(finish_any);

  // The stamp moves on once its last member goes, unless nothing later has finished. A line leaving now reaches the
  // done queue only at the edge, so it counts as a member already.
  assign serve_left = (|(completion_ready & ~completion_grant_onehot)) | (done_member & ~done_pop) | (done_push & finish_latest);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_seen <= '0;
      finish_stamp   <= 8'd0;
      serve_stamp    <= 8'd0;
    end else begin
      candidate_seen <= completion_candidates;
      finish_stamp   <= finish_stamp_next;
      if (~serve_left & (serve_stamp != finish_stamp_next)) begin
        serve_stamp <= serve_stamp + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (candidate_new[e]) begin
        entry_stamp[e] <= finish_stamp;
      end
    end
  end

  assign any_forward    = |forward_candidates;
  assign any_again      = |again_candidates;
  assign any_completion = |completion_ready;
  assign any_restart    = |entry_restart;

  // Re-searches go round the entries from the last one granted. Lowest first let the entries that a stream of EVICTs
  // keeps reusing hold every other waiting EVICT off for as long as the stream lasted.
  logic [N-1:0] again_after;            // entries above the last re-search granted
  logic [N-1:0] again_upper;
  logic         any_again_upper;

  assign again_upper     = again_candidates & again_after;
  assign any_again_upper = |again_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      again_after <= '1;
    end else if (grant_again) begin
      again_after <= ~((again_pick << 1) - N'(1));
    end
  end

  assign forward_pick    = lowest_one(forward_candidates);
  assign again_pick      = any_again_upper ? lowest_one(again_upper) : lowest_one(again_candidates);
  assign completion_pick = lowest_one(completion_ready);
  assign restart_pick    = lowest_one(entry_restart);

  assign forward_index    = lowest_index(forward_candidates);
  assign again_index      = any_again_upper ? lowest_index(again_upper) : lowest_index(again_candidates);
  assign completion_index = lowest_index(completion_ready);
  assign restart_index    = lowest_index(entry_restart);

  // The combiner raises the fast search only for an entry number inside the tracker.
  assign fast_index = fast_search_entry;

  // Below the forward headers and the fast search, completions go first, then re-searches, then restarts. A
  // re-search goes ahead once completions have taken the port over it three times, and a restart that lost to either
  // goes ahead of both. Re-searches of EVICTs that find the drain queue full would otherwise take the port from the
  // completions that free it, and a steady stream of completions could hold a re-search or a chain back.
  logic         want_completion;
  logic         want_restart;
  logic         restart_first;
  logic [1:0]   again_losses;           // completions granted over a waiting re-search
  logic         again_first;
  logic         lower_free;             // no forward header and no fast search this cycle
  logic         restart_ahead;

  assign want_completion  = any_completion & completion_space & ~done_member;
  assign want_restart     = any_restart & ~restart_valid & ~read_restart_return & ~queue_write;
  assign grant_forward    = any_forward & forward_empty & ~read_forward_return;
  assign grant_fast       = ~grant_forward & fast_search_valid;
  assign lower_free       = ~grant_forward & ~fast_search_valid;
  assign restart_ahead    = restart_first & want_restart;
  assign again_first      = &again_losses;
  assign grant_again      = lower_free & any_again & ~restart_ahead & (again_first | ~want_completion);
  assign grant_completion = lower_free & want_completion & ~restart_ahead & ~(again_first & any_again);
  assign grant_restart    = lower_free & want_restart & ~grant_again & ~grant_completion;
  assign use_restart      = lower_free & ~grant_again & ~grant_completion;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_first <= 1'b0;
      again_losses  <= 2'd0;
    end else begin
      if (grant_restart) begin
        restart_first <= 1'b0;
      end else if (want_restart & (grant_completion | grant_again)) begin
        restart_first <= 1'b1;
      end
      if (grant_again) begin
        again_losses <= 2'd0;
      end else if (any_again & grant_completion) begin
        again_losses <= again_losses + 2'd1;
      end
    end
  end

  assign fast_search_grant = grant_fast;

  assign payload_read         = grant_forward | grant_fast | grant_again | grant_completion | grant_restart;
  assign payload_read_address = (forward_index & {7{grant_forward}}) | (fast_index & {7{grant_fast}}) | (again_index & {7{grant_again}}) |
                                (completion_index & {7{grant_completion}}) | (restart_index & {7{use_restart}});
  assign queue_read           = grant_restart;
  assign queue_read_entry     = payload_read_address;

  assign forward_grant_onehot    = forward_pick & {N{grant_forward}};
  assign again_grant_onehot      = again_pick & {N{grant_again}};
  assign completion_grant_onehot = completion_pick & {N{grant_completion}};
  assign restart_grant_onehot    = restart_pick & {N{grant_restart}};

  // Side fields of the selected entry
  typedef struct packed {
    logic [6:0] slot;
    logic [5:0] cluster;
    logic       forward;
    logic       timed_out;
    logic       owner_error;
    logic       forward_done;
    logic       retried;
  } side_t;

  side_t        entry_side [N];
  side_t        select_side;
  logic [N-1:0] fast_onehot;
  logic [N-1:0] read_select;
  logic [6:0]   select_slot;
  logic [5:0]   select_cluster;
  logic         select_forward;
  logic         select_timed_out;
  logic         select_owner_error;
  logic         select_forward_done;
  logic         select_retried;

  assign fast_onehot = decode(fast_search_entry);
  assign read_select = forward_grant_onehot | (fast_onehot & {N{grant_fast}}) | again_grant_onehot | completion_grant_onehot |
                       (restart_pick & {N{use_restart}});

  always_comb begin
    select_side = '0;
    for (int e = 0; e < N; e++) begin
      entry_side[e] = {entry_slot[e], entry_cluster[e], entry_forward[e], entry_timed_out[e], entry_owner_error[e], entry_forward_done[e], entry_retried[e]};
      select_side   = select_side | (entry_side[e] & {$bits(side_t){read_select[e]}});
    end
  end

  assign select_slot         = select_side.slot;
  assign select_cluster      = select_side.cluster;
  assign select_forward      = select_side.forward;
  assign select_timed_out    = select_side.timed_out;
  assign select_owner_error  = select_side.owner_error;
  assign select_forward_done = select_side.forward_done;
  assign select_retried      = select_side.retried;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= payload_read;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_read) begin
      read_entry           <= payload_read_address;
      read_slot            <= select_slot;
      read_cluster         <= select_cluster;
      read_forward         <= select_forward;
      read_timed_out       <= select_timed_out;
      read_owner_error     <= select_owner_error;
      read_forward_done    <= select_forward_done;
      read_retried         <= select_retried;
      if (grant_forward) begin
        read_user <= USER_FORWARD;
      end else if (grant_fast | grant_again) begin
        read_user <= USER_SEARCH;
      end else if (grant_completion) begin
        read_user <= USER_COMPLETION;
      end else begin
        read_user <= USER_RESTART;
      end
    end
  end

  // FORWARD HEADER RETURN
  logic [2:0]   payload_opcode;
  logic [39:0]  payload_address;
  logic [7:0]   payload_core;
  logic [7:0]   payload_tag;
  logic         payload_fetch;

  assign payload_opcode  = payload_read_data[2:0];
  assign payload_address = payload_read_data[42:3];
  assign payload_core    = payload_read_data[50:43];
  assign payload_tag     = payload_read_data[58:51];
  assign payload_fetch   = payload_read_data[59];

  assign forward_push    = read_forward_return;
  assign forward_slot    = read_slot;
  assign forward_entry   = read_entry;
  assign forward_address = payload_address;
  assign forward_core    = payload_core;
  assign forward_tag     = payload_tag;
  assign forward_unique  = payload_opcode != OP_READ_SHARED;

  // COMPLETION PUSH
  // The done queue's head is registered when it is taken, so it reaches the completion queue one cycle later, as a
  // payload read does. A taken head and a payload grant are never in the same cycle, and the head of the stamp being
  // served goes first, so alternating kinds keep one completion a cycle.

  assign done_pop        = done_member & completion_space;
  assign completion_push = read_completion_return | done_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_return <= 1'b0;
    end else begin
      done_return <= done_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pop) begin
      done_return_entry   <= done_entry;
      done_return_drain   <= done_drain;
      done_return_address <= done_address;
      done_return_core    <= done_core;
      done_return_tag     <= done_tag;
    end
  end

  always_comb begin
    completion_source = SOURCE_NONE;
    if (done_return) begin
      completion_core    = done_return_core;
      completion_tag     = done_return_tag;
      completion_address = done_return_address;
      if (done_return_drain) begin
        completion_status = STATUS_WB_DONE;
      end else begin
        completion_status = STATUS_OK;
        completion_source = SOURCE_BUFFER;
      end
    end else begin
      completion_core    = payload_core;
      completion_tag     = payload_tag;
      completion_address = payload_address;
      if (read_timed_out) begin
        completion_status = STATUS_TIMEOUT;
      end else if (read_owner_error) begin
        completion_status = STATUS_OWNER_DISABLED;
      end else begin
        if (payload_fetch) begin
          completion_source = read_forward_done ? SOURCE_OWNER : SOURCE_MEMORY;
        end
        case (payload_opcode)
          OP_READ_SHARED, OP_READ_UNIQUE, OP_UPGRADE: completion_status = STATUS_OK;
          OP_CONFIG: completion_status = STATUS_CONFIG_DONE;
          default:   completion_status = STATUS_OPCODE;
        endcase
      end
    end
  end

  // RESTART RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
    end else if (read_restart_return) begin
      restart_valid <= 1'b1;
    end else if (stage2_take_restart) begin
      restart_valid <= 1'b0;
    end
  end

  assign restart_load             = read_restart_return;
  assign restart_next.entry       = read_entry;
  assign restart_next.active      = 1'b1;
  assign restart_next.fresh       = 1'b0;
  assign restart_next.opcode      = payload_opcode;
  assign restart_next.address     = payload_address;
  assign restart_next.core        = payload_core;
  assign restart_next.tag         = payload_tag;
  assign restart_next.fetch       = payload_fetch;
  assign restart_next.forward     = read_forward;
  assign restart_next.cluster     = read_cluster;
  assign restart_next.sharers     = queue_read_sharers;
  assign restart_next.probes      = (|queue_read_sharers) | read_forward;
  assign restart_next.count       = probe_total(queue_read_sharers, read_forward);

  // SEARCH KEY
  // A key read from the payload memory wins over an EVICT starting in stage 2, which then asks for a later search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= read_search_return | search_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (read_search_return) begin
      search_entry   <= read_entry;
      search_address <= payload_address;
      search_cluster <= read_cluster;
      search_core    <= payload_core;
      search_tag     <= payload_tag;
      search_unique  <= payload_opcode != OP_READ_SHARED;
      search_retried <= read_retried;
    end else if (search_direct) begin
      search_entry   <= stage2_entry;
      search_address <= stage2_address;
      search_cluster <= stage2_cluster;
      search_core    <= stage2_core;
      search_tag     <= stage2_tag;
      search_unique  <= 1'b0;
      search_retried <= 1'b0;
    end
  end

  // SEARCH RESULT
  logic [N-1:0] result_onehot;
  logic         result_need;
  logic         result_evict;
  logic         result_link;
  logic         result_retry;
  logic [N-1:0] result_ready;           // line wanted, probes done, not an EVICT
  logic [N-1:0] slot_link;
  logic [N-1:0] retry_onehot;
  logic [N-1:0] direct_forward_onehot;
  logic [N-1:0] park_onehot;
  logic [N-1:0] claim_onehot;

  assign result_onehot = decode(result_entry) & {N{result_valid}};
  assign result_need   = |(result_onehot & entry_need_line);
  assign result_evict  = |(result_onehot & entry_evict);

  // An EVICT takes its slot only when the drain queue has room, otherwise it searches again.
  assign result_link    = result_need & result_hit & (~result_evict | drain_space);
  assign result_retry   = result_need & result_hit & result_evict & ~drain_space;
  assign result_drain   = result_link & result_evict;

  // The forward is taken from one flag per entry rather than from result_link, because it sets the buffer's queue
  // write and every extra reduction here lands on that path.
  assign result_ready   = entry_need_line & ~entry_evict & entry_done;
  assign result_forward = (|(decode(result_entry) & result_ready)) & result_valid & result_hit & forward_space & ~forward_push;

  // An EVICT that missed parks its key in the buffer, which then claims the line for it on arrival.
  assign result_park = result_need & result_evict & ~result_hit & park_room;

  assign slot_link             = result_onehot & {N{result_link}};
  assign retry_onehot          = result_onehot & {N{result_retry}};
  assign direct_forward_onehot = result_onehot & {N{result_forward}};
  assign park_onehot           = result_onehot & {N{result_park}};
  assign claim_onehot          = decode(claim_entry) & {N{claim_valid}};

  // LINE ARRIVAL MATCH
  // A line that meets an entry waiting for it only asks for a new search, which makes the full address compare.
  // An EVICT's search sees every line that arrived up to its compare cycle, and a parked EVICT is served by the buffer,
  // so an EVICT asks again only for a line that arrives from its result cycle on while it is not parked.
  logic [13:0]  arrival_hash;
  logic [N-1:0] arrival_match;
  logic [N-1:0] arrival_wanted;

  assign arrival_hash   = arrival_address[13:0] ^ arrival_address[27:14] ^ {2'b00, arrival_address[39:28]};
  assign arrival_wanted = ~entry_evict | (~entry_parked & (entry_searched | result_onehot) & ~park_onehot);

  always_comb begin
    for (int e = 0; e < N; e++) begin
      arrival_match[e] = arrival_valid & entry_need_line[e] & arrival_wanted[e] & (entry_tag[e] == arrival_hash) & (entry_cluster[e] == arrival_cluster);
    end
  end

  // RELEASE OF THE CHAIN SUCCESSOR
  logic         release_has_next;
  logic [6:0]   release_next;
  logic [N-1:0] restart_set;

  always_comb begin
    release_next = 7'd0;
    for (int e = 0; e < N; e++) begin
      release_next = release_next | (entry_next[e] & {7{release_onehot[e]}});
    end
  end

  assign release_has_next = |(release_onehot & entry_has_next);
  assign restart_set      = decode(release_next) & {N{release_has_next}};

  // ENTRY UPDATE
  logic [N-1:0] done_onehot;
  logic [N-1:0] legitimate;
  logic [N-1:0] retire;
  logic [N-1:0] fire;
  logic [N-1:0] push_waiting;           // active in stage 2, probes not yet pushed
  logic [2:0]   hit_count [N];

  assign done_onehot  = decode(done_entry) & {N{done_pop}};
  assign push_waiting = decode(stage2_entry) & {N{push_valid}};

  always_comb begin
    for (int e = 0; e < N; e++) begin
      hit_count[e]  = 3'(ack_hits[e]) + 3'(ack_hits[N + e]) + 3'(ack_hits[2*N + e]) + 3'(ack_hits[3*N + e]);
      legitimate[e] = (entry_count[e] != 7'd0) & ~entry_timed_out[e] & ~entry_completed[e];
      retire[e]     = entry_completed[e] & (entry_count[e] == 7'd0) & ~push_waiting[e];
    end
  end

  // An entry times out only while it waits for responses. A wait for a buffer line is never cut short, because the line is owed and already has its data credit.
  // The count is zero in every entry that is not active, so the timer needs no enable of its own. An entry whose probes
  // are held in stage 2 by a full probe queue has no count yet, and it can time out there.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      fire[e] = ((entry_count[e] != 7'd0) | push_waiting[e]) & (entry_timer[e] == 8'd0) & ~entry_timed_out[e];
    end
  end

  // Probe drop
  // An entry that times out while a full probe queue holds it in stage 2 never sends those probes. The flop takes the
  // push down from the first cycle the entry is timed out, so stage 2 moves on with a count of zero and the entry
  // retires after its ERR_TIMEOUT like any other timed-out entry with nothing owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_dropped <= 1'b0;
    end else if (stage2_fire) begin
      stage2_dropped <= 1'b0;
    end else if (|(fire & push_waiting)) begin
      stage2_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid           <= '0;
      entry_tail            <= '0;
      entry_has_next        <= '0;
      entry_done            <= '0;
      entry_forward_done    <= '0;
      entry_forward_evicted <= '0;
      entry_need_line       <= '0;
      entry_again           <= '0;
      entry_has_slot        <= '0;
      entry_forward_issued  <= '0;
      entry_searched        <= '0;
      entry_parked          <= '0;
      entry_immediate       <= '0;
      entry_owner_error     <= '0;
      entry_timed_out       <= '0;
      entry_completed       <= '0;
      entry_restart         <= '0;
      entry_retried         <= '0;
      for (int e = 0; e < N; e++) begin
        entry_count[e] <= 7'd0;
        entry_timer[e] <= 8'd0;
      end
    end else begin
      for (int e = 0; e < N; e++) begin

        // Allocation and retirement
        if (allocate[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (retire[e]) begin
          entry_valid[e] <= 1'b0;
        end

        // Chain
        if (allocate[e]) begin
          entry_tail[e] <= request_chain;
        end else if (untail[e] | release_onehot[e]) begin
          entry_tail[e] <= 1'b0;
        end

        if (allocate[e]) begin
          entry_has_next[e] <= 1'b0;
        end else if (link_onehot[e]) begin
          entry_has_next[e] <= 1'b1;
        end

        if (allocate[e]) begin
          entry_restart[e] <= 1'b0;
        end else if (restart_set[e]) begin
          entry_restart[e] <= 1'b1;
        end else if (restart_grant_onehot[e]) begin
          entry_restart[e] <= 1'b0;
        end

        // Ack counter
        if (activate[e]) begin
          entry_count[e] <= activate_count;
        end else if (entry_count[e] > 7'(hit_count[e])) begin
          entry_count[e] <= entry_count[e] - 7'(hit_count[e]);
        end else begin
          entry_count[e] <= 7'd0;
        end

        if (allocate[e]) begin
          entry_done[e] <= 1'b0;
        end else if (activate[e]) begin
          entry_done[e] <= activate_done;
        end else if ((entry_count[e] != 7'd0) & (entry_count[e] <= 7'(hit_count[e]))) begin
          entry_done[e] <= 1'b1;
        end

        // Forward notices
        if (allocate[e]) begin
          entry_forward_done[e] <= 1'b0;
        end else if (legitimate[e] & forward_done_hits[e]) begin
          entry_forward_done[e] <= 1'b1;
        end

        if (allocate[e]) begin
          entry_forward_evicted[e] <= 1'b0;
        end else if (legitimate[e] & forward_evicted_hits[e] & ~entry_evict[e]) begin
          entry_forward_evicted[e] <= 1'b1;
        end

        // Slot wait and search requests
        if (allocate[e]) begin
          entry_need_line[e] <= 1'b0;
        end else if (activate[e]) begin
          entry_need_line[e] <= stage2_evict;
        end else if (fire[e] | slot_link[e] | claim_onehot[e]) begin
          entry_need_line[e] <= 1'b0;
        end else if (legitimate[e] & forward_evicted_hits[e] & ~entry_evict[e]) begin
          entry_need_line[e] <= 1'b1;
        end

        if (allocate[e]) begin
          entry_again[e] <= 1'b0;
        end else if ((activate[e] & activate_again) | arrival_match[e] | retry_onehot[e] | (legitimate[e] & search_again_hits[e] & ~entry_evict[e])) begin
          entry_again[e] <= 1'b1;
        end else if (again_grant_onehot[e]) begin
          entry_again[e] <= 1'b0;
        end

        if (allocate[e]) begin
          entry_retried[e] <= 1'b0;
        end else if (retry_onehot[e]) begin
          entry_retried[e] <= 1'b1;
        end

        if (allocate[e]) begin
          entry_has_slot[e] <= 1'b0;
        end else if (slot_link[e]) begin
          entry_has_slot[e] <= 1'b1;
        end

        if (allocate[e]) begin
          entry_searched[e] <= 1'b0;
        end else if (result_onehot[e]) begin
          entry_searched[e] <= 1'b1;
        end

        if (allocate[e]) begin
          entry_parked[e] <= 1'b0;
        end else if (park_onehot[e]) begin
          entry_parked[e] <= 1'b1;
        end else if (claim_onehot[e]) begin
          entry_parked[e] <= 1'b0;
        end

        // Line out
        if (allocate[e]) begin
          entry_forward_issued[e] <= 1'b0;
        end else if (forward_grant_onehot[e] | direct_forward_onehot[e]) begin
          entry_forward_issued[e] <= 1'b1;
        end

        // Completion status
        if (allocate[e]) begin
          entry_immediate[e] <= 1'b0;
        end else if (activate[e]) begin
          entry_immediate[e] <= activate_immediate;
        end

        if (allocate[e]) begin
          entry_owner_error[e] <= 1'b0;
        end else if (activate[e]) begin
          entry_owner_error[e] <= stage2_owner_error;
        end

        if (allocate[e]) begin
          entry_timed_out[e] <= 1'b0;
        end else if (fire[e]) begin
          entry_timed_out[e] <= 1'b1;
        end

        if (completion_grant_onehot[e] | done_onehot[e]) begin
          entry_completed[e] <= 1'b1;
        end else if (retire[e]) begin
          entry_completed[e] <= 1'b0;
        end

        // Timeout
        // The timer starts when the entry becomes active, at allocation or at the release of its predecessor, and not
        // when stage 2 lets it go. A free entry reloads every cycle, which keeps the allocate term out of this enable.
        if (~entry_valid[e] | restart_set[e]) begin
          entry_timer[e] <= timeout_units;
        end else if (timeout_tick & (entry_timer[e] != 8'd0)) begin
          entry_timer[e] <= entry_timer[e] - 8'd1;
        end

      end
    end
  end

  // Chain link and slot number
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (link_onehot[e]) begin
        entry_next[e] <= free_entry;
      end
      if (slot_link[e]) begin
        entry_slot[e] <= result_slot;
      end
    end
  end

  // Fields written once at allocation, one clock gate per entry
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic        fields_clk;
    logic [13:0] tag_field;
    logic [5:0]  cluster_field;
    logic        forward_field;
    logic        evict_field;

    home_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (test_enable),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      tag_field         <= request_hash;
      cluster_field     <= request_cluster;
      forward_field     <= request_forward;
      evict_field       <= request_opcode == OP_EVICT;
    end

    assign entry_tag[e]         = tag_field;
    assign entry_cluster[e]     = cluster_field;
    assign entry_forward[e]     = forward_field;
    assign entry_evict[e]       = evict_field;
  end

endmodule
