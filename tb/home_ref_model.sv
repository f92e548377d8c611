`ifndef HOME_REF_MODEL_SV
`define HOME_REF_MODEL_SV

`ifndef HOME_TXN_SV
`include "home_txn.sv"
`endif
`ifndef HOME_LINE_SV
`include "home_line.sv"
`endif
`ifndef HOME_CREDIT_SINK_SV
`include "home_credit_sink.sv"
`endif

class home_ref_model;

  // CODES
  localparam bit [3:0] OK                 = 4'd0;
  localparam bit [3:0] WB_DONE            = 4'd1;
  localparam bit [3:0] CONFIG_DONE        = 4'd2;
  localparam bit [3:0] ERR_TIMEOUT        = 4'd8;
  localparam bit [3:0] ERR_OWNER_DISABLED = 4'd9;
  localparam bit [3:0] ERR_OPCODE         = 4'd10;
  localparam bit [1:0] SOURCE_NONE   = 2'd0;
  localparam bit [1:0] SOURCE_OWNER  = 2'd1;
  localparam bit [1:0] SOURCE_BUFFER = 2'd2;
  localparam bit [1:0] SOURCE_MEMORY = 2'd3;
  localparam int ENTRIES = 64;

  // REPORTING
  int cycle;
  int errors;

  function void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // CONFIGURATION FOR ARRIVING REQUESTS, AND AS LAST APPLIED
  bit [3:0] enables;
  bit [3:0] applied_enables;
  int       timeout_units;
  home_credit_sink probe_sink [4];
  home_credit_sink cpl_sink;
  home_credit_sink forward_sink;
  home_credit_sink drain_sink;
  home_txn  configs [$];

  // TRANSACTIONS
  int       next_id;
  int       cpl_edges [$];
  home_txn  history [$];
  home_txn  by_key [bit [15:0]];
  home_txn  hash_tail [bit [13:0]];
  home_txn  reserved_tail [bit [13:0]];
  home_txn  entry_user [128];
  home_line lines [bit [45:0]];
  home_txn  own [64][$];
  int       last_independent [4];
  int       open;
  home_txn  watch [$];

  // MEASUREMENTS
  int req_to_probe_max = -1;
  int rsp_to_line_max = -1;
  int rsp_to_line_mixed_max = -1;

  function new();
    flush();
  endfunction

  function void defaults();
    enables = 4'hf;
    applied_enables = 4'hf;
    timeout_units = 64;
  endfunction

  // RESET OF HOME: EVERYTHING IN FLIGHT IS GONE
  function void flush();
    defaults();
    configs.delete();
    history.delete();
    cpl_edges.delete();
    watch.delete();
    open = 0;
    by_key.delete();
    hash_tail.delete();
    reserved_tail.delete();
    lines.delete();
    foreach (entry_user[e]) entry_user[e] = null;
    foreach (own[c]) own[c].delete();
    foreach (last_independent[q]) last_independent[q] = -1;
    finish_open.delete();
  endfunction

  function home_txn lookup(bit [7:0] core, bit [7:0] tag);
    bit [15:0] key;
    key = {core, tag};
    if (!by_key.exists(key)) return null;
    return by_key[key];
  endfunction

  function void add_line(home_line line);
    if (lines.exists(line.key()) && !lines[line.key()].drained)
      fail($sformatf("bench: two live lines for %s", line.describe()));
    lines[line.key()] = line;
  endfunction

  // REQUEST TAKEN BY HOME
  function void on_request(home_txn t, int at);
    bit [15:0] key;
    key = {t.core, t.tag};
    t.id = next_id++;
    t.req_edge = at;
    t.enables = enables;
    t.timeout_units = timeout_units;
    history.push_back(t);
    open++;
    if (t.expect_timeout) watch.push_back(t);
    if (by_key.exists(key) && !by_key[key].cpl_seen)
      fail($sformatf("bench: core %0d tag %0d reused while outstanding", t.core, t.tag));
    by_key[key] = t;

    if (t.op == home_txn::CONFIG) begin
      configs.push_back(t);
      enables = t.new_enables;
      if (t.new_timeout != 0) timeout_units = t.new_timeout;
      for (int q = 0; q < 4; q++) probe_sink[q].config_taken(t.new_probe_limit);
      cpl_sink.config_taken(t.new_cpl_limit);
      forward_sink.config_taken(t.new_forward_limit);
      drain_sink.config_taken(t.new_drain_limit);
      return;
    end
    t.hash = home_txn::hash_of(t.addr);
    if (!t.is_chained()) begin
      reserved_tail[t.hash] = t;
      return;
    end

    if (hash_tail.exists(t.hash) && !hash_tail[t.hash].cpl_seen) t.pred = hash_tail[t.hash];
    t.independent = (t.pred == null);

    if (configs.size() != 0) t.blocker = configs[$];

    // A reserved opcode may hold an entry of its hash until its ERR_OPCODE, so a request behind it
    // may start late and its probes are not ordered against independent requests.
    if (reserved_tail.exists(t.hash) && !reserved_tail[t.hash].cpl_seen) begin
      t.independent = 0;
      if (t.blocker == null || reserved_tail[t.hash].id > t.blocker.id) t.blocker = reserved_tail[t.hash];
    end
    hash_tail[t.hash] = t;

    if (t.op == home_txn::EVICT) begin
      bit [45:0] line_key;
      line_key = {t.addr, t.core[7:2]};
      if (!lines.exists(line_key) || lines[line_key].drained) begin
        fail($sformatf("bench: %s has no line", t.describe()));
      end else begin
        t.line = lines[line_key];
        t.line.evict = t;
      end
      return;
    end

    expect_probes(t);
    own[t.core[7:2]].push_back(t);
    if (t.n_expected == 0 && !t.owner_disabled && t.pred == null && t.independent) finish_event(t, 0, at);
  endfunction

  // PROBES A READ OR UPGRADE MUST SEND
  // An UPGRADE whose requester holds a copy invalidates the sharers and the owner. One that holds
  // none is served as a READ_UNIQUE.
  function void expect_probes(home_txn t);
    bit [5:0] requester;
    bit       read;
    requester = t.core[7:2];
    read = t.acts_as_read();
    t.expect_mask = '0;
    t.fwd_probe = 0;
    if (read && t.owner_valid && !t.enables[t.owner[5:4]]) begin
      t.owner_disabled = 1;
      t.n_expected = 0;
      return;
    end
    for (int c = 0; c < 64; c++) begin
      bit named;
      named = t.sharers[c] || (!read && t.owner_valid && c == t.owner);
      if (!named) continue;
      if (c == requester) continue;
      if (read && t.owner_valid && c == t.owner) continue;
      if (!t.enables[c / 16]) continue;
      t.expect_mask[c] = 1'b1;
    end
    if (read && t.owner_valid) begin
      t.fwd_probe = 1;
      t.fwd_kind = (t.op == home_txn::READ_SHARED) ? 2'd1 : 2'd2;
    end
    t.n_expected = $countones(t.expect_mask) + (t.fwd_probe ? 1 : 0);
  endfunction

  // EDGE FROM WHICH AN ENTRY WAITS FOR NO RESPONSE, OR -1
  // An EVICT waits for none, and a read answered FWD_EVICTED may go on waiting for its line.
  function int answered_edge(home_txn t);
    if (t.op == home_txn::EVICT) return t.req_edge;
    if (t.n_probes < t.n_expected || t.n_rsp < t.n_expected) return -1;
    return (t.n_expected == 0) ? t.req_edge : t.last_rsp_edge;
  endfunction

  // ACTIVATION, DONE AND EXPIRY
  // A request is active from the edge that takes it, unless it waits behind another of its hash. It
  // then becomes active when that one is done: at its last response, at its own activation when it
  // waits for no response, or when it times out. A read answered FWD_EVICTED is done once it has
  // forwarded its line, and an EVICT once it has drained its line. The ports show the last response
  // exactly. A line leaves dat_out some cycles after home issues it and an ERR_TIMEOUT some cycles
  // after the timeout fires, so those cases have an earliest edge (the line's arrival, the earliest
  // expiry) and a latest one (the completion). NEVER stands for an entry that cannot be done yet.
  localparam int NEVER = 32'h3fff_ffff;

  function int later_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function int sooner_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function int earliest_activation(home_txn t);
    if (t.pred == null) return t.req_edge;
    return later_of(t.req_edge, earliest_done(t.pred));
  endfunction

  // A request taken behind a CONFIG or a reserved opcode may start only once that has completed.
  function int latest_activation(home_txn t);
    int start;
    start = (t.pred == null) ? t.req_edge : later_of(t.req_edge, latest_done(t.pred));
    if (t.blocker != null) start = later_of(start, t.blocker.cpl_seen ? t.blocker.cpl_edge : NEVER);
    if (t.first_probe_edge >= 0) start = sooner_of(start, t.first_probe_edge);
    return start;
  endfunction

  function int earliest_done(home_txn t);
    int start;
    int normal;
    start = earliest_activation(t);
    if (start >= NEVER) return NEVER;
    if (t.op == home_txn::EVICT) return (t.line != null && t.line.sent) ? later_of(t.line.sent_edge, start) : NEVER;
    if (t.owner_disabled || t.n_expected == 0) return start;
    if (t.cpl_seen && t.cpl_status == ERR_TIMEOUT) return start + 16 * (t.timeout_units - 1);
    normal = NEVER;
    if (t.n_rsp >= t.n_expected) normal = later_of(t.last_rsp_edge, start);
    if (normal < NEVER && t.fwd_evicted_rsp)
      normal = (t.line != null && t.line.sent) ? later_of(t.line.sent_edge, normal) : NEVER;
    if (t.cpl_seen) return normal;
    return sooner_of(normal, start + 16 * (t.timeout_units - 1));
  endfunction

  // The last response gives the edge exactly. A full completion queue may hold an entry back, which
  // only happens while home has no completion credit, and then the completion on the port is the bound.
  function int latest_done(home_txn t);
    int start;
    int seen;
    int done;
    start = latest_activation(t);
    if (start >= NEVER) return NEVER;
    seen = t.cpl_seen ? t.cpl_edge : NEVER;
    if (t.op == home_txn::EVICT || t.fwd_evicted_rsp) return seen;
    if (t.owner_disabled || t.n_expected == 0) done = start;
    else if (t.n_rsp < t.n_expected || (t.cpl_seen && t.cpl_status == ERR_TIMEOUT)) done = start + 16 * t.timeout_units + 16;
    else done = later_of(t.last_rsp_edge, start);
    if (cpl_sink.starved_at >= earliest_done(t) - 16) return seen;
    return sooner_of(done, seen);
  endfunction

  function string describe_activation(home_txn t);
    int earliest;
    int latest;
    earliest = earliest_activation(t);
    latest = latest_activation(t);
    if (earliest == latest) return $sformatf("active from edge %0d", earliest);
    if (latest < earliest || latest >= NEVER) return $sformatf("active from edge %0d at the earliest", earliest);
    return $sformatf("active from between edges %0d and %0d", earliest, latest);
  endfunction

  function int earliest_expiry(home_txn t);
    int start;
    start = earliest_activation(t);
    if (start >= NEVER) return NEVER;
    return start + 16 * (t.timeout_units - 1);
  endfunction

  // The expiry and the last response may meet in one cycle, so an entry answered just before the
  // earliest expiry may still time out.
  function bit may_time_out(home_txn t, int at);
    int answered;
    if (t.op == home_txn::EVICT || at < earliest_expiry(t)) return 0;
    answered = answered_edge(t);
    return answered < 0 || answered + 12 >= earliest_expiry(t);
  endfunction

  // COULD t HAVE FINISHED BEFORE EDGE m
  function bit finished_by(home_txn t, int m);
    if (t == null) return 1;
    if (t.cpl_seen && t.cpl_edge <= m) return 1;
    if (may_time_out(t, m)) return 1;
    if (t.op == home_txn::EVICT) return t.drain_edge >= 0 && t.drain_edge < m;
    if (t.n_expected == 0) return finished_by(t.pred, m);
    if (t.n_rsp < t.n_expected || t.last_rsp_edge >= m) return 0;
    if (t.fwd_evicted_rsp) return t.fwd_out_seen && t.fwd_out_edge < m;
    return 1;
  endfunction

  // Only probes that left home are owed here. A probe discarded by a CONFIG keeps its entry in use,
  // but the ports cannot tell it from one that was never queued, which is owed nothing.
  function bit entry_released(home_txn t, int m);
    if (t.n_rsp < t.n_probes) return 0;
    if (t.n_rsp > 0 && t.last_rsp_edge >= m) return 0;
    return finished_by(t, m);
  endfunction

  // PROBE EGRESS
  function void on_probe(int q, bit [95:0] d, int at);
    bit [1:0]  kind;
    bit [39:0] addr;
    bit [7:0]  core;
    bit [7:0]  tag;
    int        entry;
    bit [5:0]  target;
    bit [1:0]  want;
    home_txn   t;
    kind = d[1:0];
    addr = d[41:2];
    core = d[49:42];
    tag = d[57:50];
    entry = int'(d[64:58]);
    target = d[70:65];
    if (d[95:71] != 0) fail($sformatf("probe %0d has nonzero bits [95:71]: %h", q, d));
    t = lookup(core, tag);
    // probes still queued when an entry times out are sent all the same
    if (t == null || !t.is_probing() || (t.cpl_seen && t.cpl_status != ERR_TIMEOUT)) begin
      fail($sformatf("probe %0d for no outstanding request: kind %0d addr %h core %0d tag %0d target %0d",
                     q, kind, addr, core, tag, target));
      return;
    end
    after_config(t);
    // a queued probe is owed, so its entry cannot have been given to another request
    if (t.entry >= 0 && entry_user[t.entry & 127] != t)
      fail($sformatf("probe for %s after its entry %0d was given to another request", t.describe(), t.entry));
    if (addr != t.addr) fail($sformatf("probe for %s carries addr %h", t.describe(), addr));
    if (target[5:4] != q[1:0])
      fail($sformatf("probe for cluster %0d on port %0d", target, q));
    if (!t.enables[q])
      fail($sformatf("probe to cluster %0d in disabled quadrant %0d for %s", target, q, t.describe()));
    else if (!applied_enables[q])
      fail($sformatf("probe to cluster %0d for %s after a CONFIG disabled quadrant %0d", target, t.describe(), q));
    if (t.probe_seen[target]) begin
      fail($sformatf("second probe to cluster %0d for %s", target, t.describe()));
      return;
    end
    if (t.fwd_probe && target == t.owner) want = t.fwd_kind;
    else if (t.expect_mask[target]) want = 2'd0;
    else begin
      fail($sformatf("probe kind %0d to cluster %0d not expected for %s", kind, target, t.describe()));
      return;
    end
    if (kind != want)
      fail($sformatf("probe to cluster %0d for %s has kind %0d, expected %0d", target, t.describe(), kind, want));

    if (entry >= ENTRIES) fail($sformatf("probe for %s names entry %0d", t.describe(), entry));
    if (want != 2'd0) t.fwd_probe_edge = at;
    if (t.entry < 0) begin
      home_txn holder;
      t.first_probe_edge = at;
      t.entry = entry;
      holder = entry_user[entry & 127];
      if (holder != null && holder != t)
        if (!entry_released(holder, at))
          fail($sformatf("entry %0d given to %s while %s still holds it", entry, t.describe(), holder.describe()));
      entry_user[entry & 127] = t;
      if (!finished_by(t.pred, at))
        fail($sformatf("%s started before %s of the same hash finished", t.describe(), t.pred.describe()));
      if (t.measure_probe) begin
        int latency;
        latency = at - t.req_edge;
        if (latency > req_to_probe_max) req_to_probe_max = latency;
      end
    end else if (entry != t.entry) begin
      fail($sformatf("probes of %s name entries %0d and %0d", t.describe(), t.entry, entry));
    end
    if (t.independent) begin
      if (t.id < last_independent[q])
        fail($sformatf("quadrant %0d probe of %s after one of request %0d", q, t.describe(), last_independent[q]));
      else
        last_independent[q] = t.id;
    end
    if (t.quadrant_probe_edge[q] < 0) t.quadrant_probe_edge[q] = at;
    t.probe_seen[target] = 1'b1;
    t.n_probes++;
  endfunction

  // RESPONSE SENT BY A CLUSTER (edge of its transfer)
  function void on_response(home_txn t, bit [1:0] kind, int at);
    t.n_rsp++;
    if (at > t.last_rsp_edge) t.last_rsp_edge = at;
    if (kind == 2'd2) begin
      t.fwd_evicted_rsp = 1;
      t.fwd_rsp_edge = at;
    end else if (kind == 2'd1) begin
      t.fwd_rsp_edge = at;
    end
    if (t.is_probing() && t.n_expected > 0 && t.n_rsp == t.n_expected && !t.fwd_evicted_rsp) finish_event(t, 1, at);
  endfunction

  // FINISH ORDER ACROSS HASHES
  // An entry finishes a fixed number of cycles after one port event, which depends on its class:
  //   0: a read or UPGRADE with no probe that waits behind nothing, at the edge that takes it
  //   1: an entry with probes and no FWD_EVICTED, at its last response
  //   2: a forward from the buffer or an EVICT, when its line leaves dat_out
  // Within a class, completions of different hashes must follow the order of these edges. Across classes the
  // internal latencies differ and are not specified, so pairs from two classes are not compared. Chained reads
  // without probes finish when their predecessor lets them start, which no port shows, so they are left out.
  home_txn finish_open [$];

  function void finish_event(home_txn t, int class_index, int at);
    if (t.finish_class >= 0) return;
    t.finish_class = class_index;
    t.finish_edge = at;
    finish_open.push_back(t);
  endfunction

  // An entry answered close to its earliest expiry may still time out, and then finishes at its expiry.
  function bit finish_exact(home_txn t);
    if (t.finish_class != 1) return 1;
    return t.last_rsp_edge + 12 < earliest_expiry(t);
  endfunction

  function void check_finish_order(home_txn t);
    int  k;
    bit  judged;
    k = t.finish_class;
    if (k < 0) return;
    judged = (t.cpl_status == OK || t.cpl_status == WB_DONE) && finish_exact(t);
    for (int i = finish_open.size() - 1; i >= 0; i--) begin
      home_txn other;
      other = finish_open[i];
      if (other.cpl_seen) begin
        finish_open.delete(i);
        continue;
      end
      if (judged && other.finish_class == k && other.finish_edge < t.finish_edge && other.hash != t.hash &&
          finish_exact(other))
        fail($sformatf("%s completed ahead of %s, which finished earlier (class %0d, edge %0d against %0d)",
                       t.describe(), other.describe(), k, other.finish_edge, t.finish_edge));
    end
  endfunction

  function void on_line(home_line line, int at);
    line.sent = 1;
    line.sent_edge = at;
  endfunction

  // COMPLETION EGRESS
  function void on_completion(bit [63:0] d, int at);
    bit [3:0]  status;
    bit [1:0]  source;
    bit [39:0] addr;
    home_txn   t;
    status = d[3:0];
    source = d[5:4];
    addr = d[61:22];
    if (d[63:62] != 0) fail($sformatf("completion bits [63:62] nonzero: %h", d));
    t = lookup(d[13:6], d[21:14]);
    if (t == null || t.cpl_seen) begin
      fail($sformatf("completion for no outstanding request: status %0d source %0d core %0d tag %0d addr %h",
                     status, source, d[13:6], d[21:14], addr));
      return;
    end
    t.cpl_seen = 1;
    cpl_edges.push_back(at);
    open--;
    t.cpl_edge = at;
    t.cpl_status = status;
    t.cpl_source = source;
    if (t.op != home_txn::CONFIG)
      foreach (configs[i])
        if (configs[i].id < t.id)
          fail($sformatf("%s completed before the older CONFIG", t.describe()));
    check_finish_order(t);

    if (t.op == home_txn::CONFIG) begin
      config_done(t, status, source, addr);
      return;
    end
    if (t.op > home_txn::CONFIG) begin
      expect_code(t, status, source, ERR_OPCODE, SOURCE_NONE);
      if (addr != t.addr) fail($sformatf("completion of %s carries addr %h", t.describe(), addr));
      return;
    end
    if (addr != t.addr) fail($sformatf("completion of %s carries addr %h", t.describe(), addr));
    if (t.pred != null && !t.pred.cpl_seen)
      fail($sformatf("%s completed ahead of %s of the same hash", t.describe(), t.pred.describe()));

    if (status == ERR_TIMEOUT) begin
      timed_out(t, source, at);
      return;
    end
    if (t.expect_timeout)
      fail($sformatf("%s completed with status %0d where a timeout was due", t.describe(), status));

    if (t.op == home_txn::EVICT) begin
      expect_code(t, status, source, WB_DONE, SOURCE_NONE);
      if (t.drain_edge < 0 || t.drain_edge >= at)
        fail($sformatf("WB_DONE of %s before its drain", t.describe()));
      return;
    end
    if (t.owner_disabled) begin
      expect_code(t, status, source, ERR_OWNER_DISABLED, SOURCE_NONE);
      if (t.n_probes != 0) fail($sformatf("%s sent probes though its owner is disabled", t.describe()));
      return;
    end
    if (t.n_probes != t.n_expected)
      fail($sformatf("%s completed after %0d of %0d probes", t.describe(), t.n_probes, t.n_expected));
    else if (t.n_rsp < t.n_expected || (t.n_expected > 0 && t.last_rsp_edge >= at))
      fail($sformatf("%s completed before its last response", t.describe()));
    if (!t.acts_as_read()) expect_code(t, status, source, OK, SOURCE_NONE);
    else if (!t.owner_valid) expect_code(t, status, source, OK, SOURCE_MEMORY);
    else if (t.fwd_evicted_rsp) begin
      expect_code(t, status, source, OK, SOURCE_BUFFER);
      if (!t.fwd_out_seen || t.fwd_out_edge >= at)
        fail($sformatf("%s completed before its forwarded line", t.describe()));
    end else expect_code(t, status, source, OK, SOURCE_OWNER);
    if (t.n_expected == 0 && t.pred == null) begin
      if (t.max_cpl_latency >= 0 && at - t.req_edge > t.max_cpl_latency)
        fail($sformatf("%s with no probes completed after %0d cycles", t.describe(), at - t.req_edge));
    end
  endfunction

  function void expect_code(home_txn t, bit [3:0] status, bit [1:0] source, bit [3:0] want_status,
                            bit [1:0] want_source);
    if (status != want_status || source != want_source)
      fail($sformatf("%s completed with status %0d source %0d, expected status %0d source %0d",
                     t.describe(), status, source, want_status, want_source));
  endfunction

  // TIMEOUT WINDOW
  // Only an entry that still waits for responses may time out. One whose responses are all in
  // waits for its line however long it takes.
  function void timed_out(home_txn t, bit [1:0] source, int at);
    int expiry;
    int answered;
    if (source != SOURCE_NONE) fail($sformatf("ERR_TIMEOUT of %s with source %0d", t.describe(), source));
    if (t.fwd_out_seen) fail($sformatf("ERR_TIMEOUT of %s after its line was forwarded", t.describe()));
    if (t.owner_disabled) fail($sformatf("%s timed out instead of ERR_OWNER_DISABLED", t.describe()));
    expiry = earliest_expiry(t);
    answered = answered_edge(t);
    for (int q = 0; q < 4; q++) if (probe_sink[q].withheld_at >= t.req_edge) t.probe_port_held = 1;
    if (!t.expect_timeout && t.hold_mask == 0 && t.n_probes < t.n_expected && !withheld_since(t.req_edge))
      fail($sformatf("%s timed out with %0d of %0d probes sent and every egress credit returned",
                     t.describe(), t.n_probes, t.n_expected));
    if (t.op == home_txn::EVICT)
      fail($sformatf("%s timed out, though an EVICT waits for no response (its line %s)", t.describe(),
                     (t.line != null && t.line.sent) ? $sformatf("in at edge %0d", t.line.sent_edge) : "not yet sent"));
    else if (at < expiry)
      fail($sformatf("%s timed out at edge %0d, before its earliest expiry at edge %0d (%s, timeout %0d units)",
                     t.describe(), at, expiry, describe_activation(t), t.timeout_units));
    else if (answered >= 0 && t.n_expected == 0)
      fail($sformatf("%s timed out with no probe to wait for", t.describe()));
    else if (answered >= 0 && answered + 12 < expiry)
      fail($sformatf("%s timed out though its last response arrived at edge %0d", t.describe(), answered));
    else if (answered >= 0 && at - answered > 16 + 3 * completions_between(answered, at) &&
             cpl_sink.withheld_at < answered)
      fail($sformatf("%s timed out at edge %0d with every response in since edge %0d%s", t.describe(), at, answered,
                     t.fwd_evicted_rsp ? ", waiting only for its line" : ""));
    if (t.op == home_txn::EVICT && t.line != null) t.line.orphan = 1;
  endfunction

  function int completions_between(int first, int last);
    int count;
    count = 0;
    foreach (cpl_edges[i]) if (cpl_edges[i] > first && cpl_edges[i] < last) count++;
    return count;
  endfunction

  function void config_done(home_txn t, bit [3:0] status, bit [1:0] source, bit [39:0] addr);
    expect_code(t, status, source, CONFIG_DONE, SOURCE_NONE);
    if (addr != 0) fail($sformatf("CONFIG_DONE carries addr %h", addr));
    foreach (history[i])
      if (history[i].id < t.id && !history[i].cpl_seen && !history[i].timeout_reported) begin
        fail($sformatf("CONFIG_DONE before %s completed", history[i].describe()));
        history[i].timeout_reported = 1;
      end
    after_config(t);
    config_applied(t);
    if (configs.size() == 0 || configs[0] != t) fail("CONFIG_DONE out of order");
    else void'(configs.pop_front());
  endfunction

  // The first transfer that belongs to a request after a CONFIG shows that the CONFIG has applied.
  // By then every egress credit must have come back, except on the probe ports of the quadrants it
  // disables. Their queued probes are discarded and their mesh stops are emptied, so their sinks
  // start again from the limit, as does the sink of a quadrant it enables.
  function void config_applied(home_txn t);
    if (t.config_checked) return;
    t.config_checked = 1;
    for (int q = 0; q < 4; q++) if (t.new_enables[q]) credits_back(probe_sink[q]);
    credits_back(cpl_sink);
    credits_back(forward_sink);
    credits_back(drain_sink);
    for (int q = 0; q < 4; q++)
      if (applied_enables[q] && !t.new_enables[q]) discard_probes(t, q);
    for (int q = 0; q < 4; q++) begin
      probe_sink[q].config_applied();
      if (applied_enables[q] != t.new_enables[q]) probe_sink[q].restart(probe_sink[q].limit, 1);
    end
    cpl_sink.config_applied();
    forward_sink.config_applied();
    drain_sink.config_applied();
    applied_enables = t.new_enables;
  endfunction

  // Probes of older requests not yet sent to quadrant q, all of them timed out by now. Whether they
  // were queued and are discarded here, or were never queued, is not visible at the ports.
  function void discard_probes(home_txn cfg, int q);
    foreach (history[i]) begin
      home_txn h;
      int      count;
      h = history[i];
      if (h.id > cfg.id || !h.is_probing()) continue;
      count = 0;
      for (int c = 16 * q; c < 16 * q + 16; c++)
        if (h.expect_mask[c] && !h.probe_seen[c]) count++;
      if (h.fwd_probe && h.owner[5:4] == q[1:0] && !h.probe_seen[h.owner]) count++;
      if (count == 0) continue;
      if (!h.cpl_seen || h.cpl_status != ERR_TIMEOUT)
        fail($sformatf("CONFIG applied while %s still owed %0d probes to quadrant %0d", h.describe(), count, q));
    end
  endfunction

  // CONFIGs apply in the order they were taken, each with the oldest pending limits of every sink.
  function void after_config(home_txn t);
    foreach (configs[i]) if (configs[i].id < t.id) config_applied(configs[i]);
  endfunction

  function bit withheld_since(int at);
    for (int q = 0; q < 4; q++) if (probe_sink[q].withheld_at >= at) return 1;
    return cpl_sink.withheld_at >= at || forward_sink.withheld_at >= at || drain_sink.withheld_at >= at;
  endfunction

  function void credits_back(home_credit_sink sink);
    if (sink.held != 0) fail($sformatf("CONFIG applied while %0d %s credits were out", sink.held, sink.name));
  endfunction

  // DATA EGRESS
  function void on_data_out(bit [63:0] h, bit [575:0] d, int at);
    bit [1:0]  kind;
    bit [39:0] addr;
    bit [7:0]  dest;
    bit [7:0]  tag;
    bit        drain_class;
    bit        poison;
    home_line  line;
    kind = h[1:0];
    addr = h[41:2];
    dest = h[49:42];
    tag = h[57:50];
    drain_class = h[58];
    poison = h[59];
    if (h[63:60] != 0) fail($sformatf("data header bits [63:60] nonzero: %h", h));

    if (kind == 2'd0) begin
      home_txn t;
      t = lookup(dest, tag);
      if (drain_class) fail($sformatf("FORWARD to core %0d tag %0d in the drain class", dest, tag));
      if (t == null || !t.acts_as_read() || t.line == null) begin
        fail($sformatf("FORWARD addr %h to core %0d tag %0d for no request", addr, dest, tag));
        return;
      end
      if (t.cpl_seen) begin
        fail($sformatf("FORWARD for %s after its completion", t.describe()));
        return;
      end
      if (t.fwd_out_seen) begin
        fail($sformatf("second FORWARD for %s", t.describe()));
        return;
      end
      after_config(t);
      if (!t.fwd_evicted_rsp || t.fwd_rsp_edge >= at)
        fail($sformatf("FORWARD for %s before its owner answered FWD_EVICTED", t.describe()));
      else if (t.n_rsp < t.n_expected || t.last_rsp_edge >= at)
        fail($sformatf("FORWARD for %s before its last response", t.describe()));
      line = t.line;
      if (!line.sent || line.sent_edge >= at)
        fail($sformatf("FORWARD for %s before %s arrived", t.describe(), line.describe()));
      if (addr != t.addr) fail($sformatf("FORWARD for %s carries addr %h", t.describe(), addr));
      t.fwd_out_seen = 1;
      t.fwd_out_edge = at;
      if (t.op != home_txn::READ_SHARED) line.handed = 1;
      finish_event(t, 2, at);
      if (t.measure_line) begin
        int latency;
        latency = at - t.last_rsp_edge;
        if (latency > rsp_to_line_max) rsp_to_line_max = latency;
      end
      if (t.measure_mixed && at - t.last_rsp_edge > rsp_to_line_mixed_max) rsp_to_line_mixed_max = at - t.last_rsp_edge;
      check_payload(line, d, poison, "FORWARD");
      return;
    end

    if (kind == 2'd1 || kind == 2'd2) begin
      bit [45:0] key;
      key = {addr, dest[5:0]};
      if (!drain_class) fail($sformatf("drain of addr %h cluster %0d in the forward class", addr, dest[5:0]));
      if (dest[7:6] != 0 || tag != 0)
        fail($sformatf("drain header destination %h tag %h", dest, tag));
      if (!lines.exists(key) || lines[key].drained) begin
        fail($sformatf("drain of addr %h cluster %0d that no line matches", addr, dest[5:0]));
        return;
      end
      line = lines[key];
      if (line.evict != null && line.evict.req_edge >= 0) after_config(line.evict);
      if (line.evict == null || line.evict.req_edge < 0 || line.evict.req_edge >= at)
        fail($sformatf("drain of %s before its EVICT", line.describe()));
      else begin
        if (line.evict.cpl_seen) fail($sformatf("drain of %s after its EVICT completed", line.describe()));
        if (!finished_by(line.evict.pred, at))
          fail($sformatf("drain of %s before %s of the same hash finished", line.describe(),
                         line.evict.pred.describe()));
        line.evict.drain_edge = at;
        finish_event(line.evict, 2, at);
      end
      if (!line.sent || line.sent_edge >= at)
        fail($sformatf("drain of %s before it arrived", line.describe()));
      // A slot handed on by a unique forward drains clean, so the old owner's data never reaches memory.
      if (kind != ((line.clean || line.handed) ? 2'd2 : 2'd1))
        fail($sformatf("drain of %s has kind %0d, expected %0d (%s, %s)", line.describe(), kind,
                       (line.clean || line.handed) ? 2 : 1, line.clean ? "came in clean" : "came in dirty",
                       line.handed ? "handed on by a unique forward" : "not handed on"));
      line.drained = 1;
      line.drain_edge = at;
      lines.delete(key);
      check_payload(line, d, poison, "drain");
      return;
    end
    fail($sformatf("data egress kind 3, header %h", h));
  endfunction

  function void check_payload(home_line line, bit [575:0] d, bit poison, string what);
    if (d != line.expect_data) begin
      for (int k = 0; k < 8; k++)
        if (d[64*k +: 64] != line.expect_data[64*k +: 64] || d[512 + 8*k +: 8] != line.expect_data[512 + 8*k +: 8])
          fail($sformatf("%s of %s word %0d: %h/%h, expected %h/%h (sent %h/%h)", what, line.describe(), k,
                         d[64*k +: 64], d[512 + 8*k +: 8], line.expect_data[64*k +: 64],
                         line.expect_data[512 + 8*k +: 8], line.data[64*k +: 64], line.data[512 + 8*k +: 8]));
    end
    if (poison != line.poison)
      fail($sformatf("%s of %s has poison %0d, expected %0d", what, line.describe(), poison, line.poison));
  endfunction

  // PERIODIC CHECKS
  // The ERR_TIMEOUT of a watched request is due within the window from its latest activation, plus 12
  // cycles for the completion to reach the port.
  function void tick(int at);
    foreach (watch[i]) begin
      home_txn t;
      int start;
      t = watch[i];
      if (t.cpl_seen || t.timeout_reported) continue;
      start = latest_activation(t);
      if (start >= NEVER) continue;
      if (at > start + 16 * t.timeout_units + 16 + 12) begin
        fail($sformatf("%s has not timed out %0d cycles after it became active at edge %0d", t.describe(), at - start,
                       start));
        t.timeout_reported = 1;
      end
    end
  endfunction

  // OWN REQUEST OF A CLUSTER STILL WAITING FOR DATA OR COMPLETION
  // Data from an owner comes data_delay cycles after its FWD_DONE, and data from memory data_delay
  // cycles after the completion that asks for it.
  function bit requester_done(home_txn t, int at);
    if (!t.cpl_seen || t.cpl_edge >= at) return 0;
    if (t.cpl_status == OK && t.cpl_source == SOURCE_OWNER)
      return t.fwd_rsp_edge + t.data_delay < at;
    if (t.cpl_status == OK && t.cpl_source == SOURCE_MEMORY)
      return t.cpl_edge + t.data_delay < at;
    return 1;
  endfunction

  // A cluster keeps a forward while an older read or upgrade of its own for the line lacks its data
  // or completion, because it then holds the line invalid or shared. An owner's UPGRADE is no reason
  // to wait, and neither is a newer request.
  function bit forward_must_wait(home_txn probing, bit [5:0] cluster, int at);
    for (int i = own[cluster].size() - 1; i >= 0; i--) begin
      home_txn t;
      t = own[cluster][i];
      if (requester_done(t, at)) begin
        own[cluster].delete(i);
        continue;
      end
      if (t.id < probing.id && t.addr == probing.addr && !t.upgrade_owned) return 1;
    end
    return 0;
  endfunction

  // LINE OF A CLUSTER WHOSE EVICT IS STILL OUTSTANDING
  function home_line evicted_line(bit [39:0] addr, bit [5:0] cluster);
    bit [45:0] key;
    key = {addr, cluster};
    if (!lines.exists(key) || lines[key].drained) return null;
    return lines[key];
  endfunction

  // END OF RUN
  function bit all_complete();
    return open == 0;
  endfunction

  function bit lines_done();
    foreach (lines[key]) if (!lines[key].drained && !lines[key].orphan) return 0;
    return 1;
  endfunction

  function void final_check();
    int missing;
    missing = 0;
    foreach (history[i])
      if (!history[i].cpl_seen) begin
        missing++;
        if (missing <= 5) fail($sformatf("no completion for %s", history[i].describe()));
      end
    foreach (history[i])
      if (history[i].cpl_seen && history[i].cpl_status == ERR_TIMEOUT && history[i].n_probes < history[i].n_expected)
        unsent_probes(history[i]);
    foreach (lines[key])
      if (!lines[key].drained && !lines[key].orphan && lines[key].sent)
        fail($sformatf("%s never drained", lines[key].describe()));
  endfunction

  // PROBES OF A TIMED-OUT ENTRY THAT NEVER LEFT
  // They are allowed only behind a full probe queue, so a probe port must have kept its credits
  // back. A later independent request cannot have passed them on their quadrant before the entry
  // could time out, because they would then have been queued ahead of its probe and owed.
  function void unsent_probes(home_txn t);
    int unsent [4];
    for (int q = 0; q < 4; q++) begin
      unsent[q] = 0;
      for (int c = 16 * q; c < 16 * q + 16; c++)
        if (t.expect_mask[c] && !t.probe_seen[c]) unsent[q]++;
    end
    if (t.fwd_probe && !t.probe_seen[t.owner]) unsent[t.owner[5:4]]++;
    if (!t.probe_port_held)
      fail($sformatf("%s timed out and %0d of its %0d probes never left, with no probe port held", t.describe(),
                     t.n_expected - t.n_probes, t.n_expected));
    if (!t.independent) return;
    foreach (history[i]) begin
      home_txn later;
      later = history[i];
      if (later.id <= t.id || !later.independent) continue;
      for (int q = 0; q < 4; q++)
        if (unsent[q] > 0 && later.quadrant_probe_edge[q] >= 0 && later.quadrant_probe_edge[q] < earliest_expiry(t)) begin
          fail($sformatf("%s left %0d probes to quadrant %0d unsent, but %s probed it at edge %0d", t.describe(),
                         unsent[q], q, later.describe(), later.quadrant_probe_edge[q]));
          unsent[q] = 0;
        end
    end
  endfunction

  function void dump_open();
    int shown;
    shown = 0;
    foreach (history[i]) begin
      home_txn t;
      t = history[i];
      if (t.cpl_seen || shown >= 8) continue;
      shown++;
      $display("  open: %s req %0d probes %0d/%0d rsp %0d entry %0d fwd_evicted %0d fwd_out %0d drain %0d",
               t.describe(), t.req_edge, t.n_probes, t.n_expected, t.n_rsp, t.entry, t.fwd_evicted_rsp,
               t.fwd_out_seen, t.drain_edge);
    end
  endfunction

endclass

`endif
