`ifndef HOME_TXN_SV
`define HOME_TXN_SV

typedef class home_line;

class home_txn;

  // OPCODES
  localparam bit [2:0] READ_SHARED = 3'd0;
  localparam bit [2:0] READ_UNIQUE = 3'd1;
  localparam bit [2:0] UPGRADE     = 3'd2;
  localparam bit [2:0] EVICT       = 3'd3;
  localparam bit [2:0] CONFIG      = 3'd4;

  // REQUEST FIELDS
  bit [2:0]   op;
  bit [39:0]  addr;
  bit [7:0]   core;
  bit [7:0]   tag;
  bit         owner_valid;
  bit [5:0]   owner;
  bit [63:0]   sharers;
  bit [159:0] filler;          // ignored CONFIG bits

  // CONFIG FIELDS
  bit [3:0]   new_enables;
  int         new_probe_limit;
  int         new_cpl_limit;
  int         new_forward_limit;
  int         new_drain_limit;
  int         new_timeout;

  // SCENARIO
  bit         as_built;         // the directory passes the packet on as built, however stale
  bit         fwd_evicted;      // the owner answers FWD_EVICTED
  home_line   line;             // owner's line for a forward, evicted line for an EVICT
  int         earliest;         // first edge the request may be offered
  int         line_delay = -1;  // an EVICT's line goes in this many cycles after the EVICT is taken
  int         data_delay;       // owner to requester data, after FWD_DONE
  bit [63:0]  hold_mask;        // responders that wait for release_edge
  int         release_edge = -1;
  bit         expect_timeout;
  bit         measure_probe;
  bit         measure_line;
  bit         measure_mixed;
  int         max_cpl_latency = -1;

  // REFERENCE STATE
  int         id = -1;
  int         req_edge = -1;
  bit [13:0]  hash;
  bit [3:0]   enables;
  int         timeout_units;
  bit         owner_disabled;
  bit         upgrade_owned;    // an UPGRADE from the owner, which still holds its copy
  bit [63:0]  expect_mask;      // INV targets
  bit         fwd_probe;
  bit [1:0]   fwd_kind;
  int         n_expected;
  bit [63:0]  probe_seen;
  int         n_probes;
  int         first_probe_edge = -1;
  int         quadrant_probe_edge [4] = '{-1, -1, -1, -1};
  bit         probe_port_held;  // a probe port kept its credits back while the entry was open
  int         fwd_probe_edge = -1;
  int         entry = -1;
  int         n_rsp;
  int         last_rsp_edge = -1;
  bit         fwd_evicted_rsp;
  int         fwd_rsp_edge = -1;
  bit         fwd_out_seen;
  int         fwd_out_edge = -1;
  int         drain_edge = -1;
  bit         cpl_seen;
  int         cpl_edge = -1;
  bit [3:0]   cpl_status;
  bit [1:0]   cpl_source;
  bit         memory_read;      // completed with source memory and memory held the line
  bit [575:0] memory_data;      // what memory returned for it
  home_txn    pred;
  home_txn    blocker;          // CONFIG or reserved opcode ahead, which it may wait for
  bit         independent;
  bit         timeout_reported;
  int         finish_class = -1;
  int         finish_edge = -1;
  bit         config_checked;

  static function bit [13:0] hash_of(bit [39:0] a);
    return a[13:0] ^ a[27:14] ^ {2'b00, a[39:28]};
  endfunction

  function bit is_read();
    return op == READ_SHARED || op == READ_UNIQUE;
  endfunction

  // An UPGRADE from a cluster that holds no copy is served as a READ_UNIQUE.
  function bit holds_copy();
    return sharers[core[7:2]] || (owner_valid && owner == core[7:2]);
  endfunction

  function bit acts_as_read();
    return is_read() || (op == UPGRADE && !holds_copy());
  endfunction

  function bit is_probing();
    return op == READ_SHARED || op == READ_UNIQUE || op == UPGRADE;
  endfunction

  function bit is_chained();
    return op <= EVICT;
  endfunction

  function bit [159:0] pack();
    bit [159:0] d;
    if (op == CONFIG) begin
      d = filler;
      d[2:0]   = op;
      d[6:3]   = new_enables;
      d[11:7]  = 5'(new_probe_limit);
      d[16:12] = 5'(new_cpl_limit);
      d[21:17] = 5'(new_forward_limit);
      d[26:22] = 5'(new_drain_limit);
      d[34:27] = 8'(new_timeout);
      d[50:43] = core;
      d[58:51] = tag;
      return d;
    end
    d = '0;
    d[2:0]    = op;
    d[42:3]   = addr;
    d[50:43]  = core;
    d[58:51]  = tag;
    d[59]     = owner_valid;
    d[65:60]  = owner;
    d[129:66] = sharers;
    return d;
  endfunction

  function string describe();
    return $sformatf("request %0d (op %0d addr %h core %0d tag %0d)", id, op, addr, core, tag);
  endfunction

endclass

`endif
