`ifndef HOME_CLUSTER_MODEL_SV
`define HOME_CLUSTER_MODEL_SV

`ifndef HOME_RANDOM_SV
`include "home_random.sv"
`endif
`ifndef HOME_REF_MODEL_SV
`include "home_ref_model.sv"
`endif
`ifndef HOME_RESPONSE_SV
`include "home_response.sv"
`endif

class home_cluster_model;

  home_ref_model score;
  home_random    random;

  // RESPONSE PORTS
  int            credits [4];
  home_response  pending [$];
  home_response  ready [4][$];
  bit [3:0]      valid;
  bit [47:0]     data [4];

  // POLICY
  int            delay_min = 1;
  int            delay_max = 1;
  int            any_port_percent;

  // COUNTS
  int            responses;
  int            holds;
  int            four_to_one;     // cycles with four responses to one entry
  int            last_pulse [4];
  int            due [4][$];      // edge by which each credit owed must be back, oldest first

  function new(home_ref_model score, home_random random);
    this.score = score;
    this.random = random;
  endfunction

  function void flush();
    pending.delete();
    foreach (ready[q]) ready[q].delete();
    foreach (credits[q]) credits[q] = 0;
    foreach (last_pulse[q]) last_pulse[q] = -1;
    foreach (due[q]) due[q].delete();
    valid = '0;
  endfunction

  // HOME_UP: the 8 grants of every port are owed from this edge
  function void start(int at);
    flush();
    foreach (due[q]) repeat (8) due[q].push_back(at + 4);
  endfunction

  // Responses that a test keeps back without a release edge do not count as traffic.
  function bit idle();
    foreach (pending[i])
      if (pending[i].txn == null || !pending[i].txn.hold_mask[pending[i].responder] ||
          pending[i].txn.release_edge >= 0) return 0;
    foreach (ready[q]) if (ready[q].size() != 0) return 0;
    return 1;
  endfunction

  // PROBE IN, RESPONSE PLANNED
  function void on_probe(int q, bit [95:0] d, int at);
    home_txn      t;
    home_response r;
    t = score.lookup(d[49:42], d[57:50]);
    if (t == null) return;
    r = new;
    r.txn = t;
    r.entry = int'(d[64:58]);
    r.responder = d[70:65];
    if (d[1:0] == 2'd0) r.kind = 2'd0;
    else r.kind = forward_answer(t, r.responder);
    r.ready_edge = at + random.range(delay_min, delay_max);
    if (random.chance(any_port_percent)) r.port = random.range(0, 3);
    else r.port = int'(r.responder[5:4]);
    pending.push_back(r);
  endfunction

  // A RESPONSE THAT NO PROBE ASKED FOR
  // A stale response that home is bound to count for the request now in its entry names that request.
  function void inject(int port, int entry, bit [1:0] kind, bit [5:0] responder, int at, home_txn counted = null);
    home_response r;
    r = new;
    r.txn = counted;
    r.kind = kind;
    r.entry = entry;
    r.responder = responder;
    r.ready_edge = at;
    r.port = port;
    pending.push_back(r);
  endfunction

  // AN OWNER'S ANSWER: FWD_EVICTED while its EVICT of the line is outstanding
  function bit [1:0] forward_answer(home_txn t, bit [5:0] responder);
    home_line line;
    line = score.evicted_line(t.addr, responder);
    if (line == null) begin
      if (t.fwd_evicted) score.fail($sformatf("bench: %s planned FWD_EVICTED, but cluster %0d evicts nothing", t.describe(), responder));
      return 2'd1;
    end
    if (t.line != null && t.line != line) score.fail($sformatf("bench: %s planned another line than %s", t.describe(), line.describe()));
    t.line = line;
    t.fwd_evicted = 1;
    return 2'd2;
  endfunction

  function void on_credit(int q, int at);
    credits[q]++;
    last_pulse[q] = at;
    if (due[q].size() != 0) void'(due[q].pop_front());
    if (credits[q] > 8)
      score.fail($sformatf("response port %0d: home returned a credit it did not owe (%0d held, 8 at most)", q, credits[q]));
  endfunction

  // Home owes the credits the mesh stop lacks, the 8 grants from home_up and one for each response.
  // Each is due at most 4 cycles after its response, and a backlog drains at one per cycle, so a
  // cycle without a pulse is allowed only while no credit owed is overdue. A late credit is given 4
  // more cycles, so one miss is reported once.
  function void check_returns(int cycle);
    for (int q = 0; q < 4; q++) begin
      if (last_pulse[q] == cycle || due[q].size() == 0 || due[q][0] > cycle) continue;
      score.fail($sformatf("response port %0d: no credit at edge %0d while home owes %0d, the oldest due by edge %0d",
                           q, cycle, due[q].size(), due[q][0]));
      foreach (due[q][i]) if (due[q][i] <= cycle) due[q][i] = cycle + 4;
    end
  endfunction

  function bit releasable(home_response r, int next_edge);
    home_txn t;
    t = r.txn;
    if (r.ready_edge > next_edge || r.hold_until > next_edge) return 0;
    if (t == null) return 1;
    if (t.hold_mask[r.responder] && (t.release_edge < 0 || t.release_edge > next_edge)) return 0;

    // Every INV and every FWD_EVICTED goes at once. A forward waits for the cluster's own data.
    if (r.kind == 2'd1 && score.forward_must_wait(t, r.responder, next_edge)) begin
      if (!r.waited) holds++;
      r.waited = 1;
      return 0;
    end
    return 1;
  endfunction

  // DRIVE FOR THE NEXT EDGE
  function void step(int cycle);
    int next_edge;
    next_edge = cycle + 1;
    for (int i = 0; i < pending.size(); ) begin
      if (releasable(pending[i], next_edge)) begin
        ready[pending[i].port].push_back(pending[i]);
        pending.delete(i);
      end else begin
        i++;
      end
    end
    for (int q = 0; q < 4; q++) begin
      home_response r;
      valid[q] = 1'b0;
      data[q] = {random.next(), 16'(random.next())};
      if (credits[q] == 0 || ready[q].size() == 0) continue;
      r = ready[q].pop_front();
      credits[q]--;
      due[q].push_back(next_edge + 4);
      valid[q] = 1'b1;
      data[q] = r.pack(33'({random.next(), 1'b0}));
      responses++;
      if (r.txn != null) score.on_response(r.txn, r.kind, next_edge);
    end
    if (valid == 4'hf && data[0][8:2] == data[1][8:2] && data[0][8:2] == data[2][8:2] && data[0][8:2] == data[3][8:2])
      four_to_one++;
  endfunction

endclass

`endif
