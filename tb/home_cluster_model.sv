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
  int            grants [4];      // credit pulses since home_up
  int            owed [4][$];     // edges of responses whose credit is still due
  int            matched [4];

  function new(home_ref_model score, home_random random);
    this.score = score;
    this.random = random;
  endfunction

  function void flush();
    pending.delete();
    foreach (ready[q]) ready[q].delete();
    foreach (credits[q]) credits[q] = 0;
    foreach (grants[q]) grants[q] = 0;
    foreach (owed[q]) owed[q].delete();
    foreach (matched[q]) matched[q] = 0;
    valid = '0;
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
    else r.kind = t.fwd_evicted ? 2'd2 : 2'd1;
    r.ready_edge = at + random.range(delay_min, delay_max);
    if (random.chance(any_port_percent)) r.port = random.range(0, 3);
    else r.port = int'(r.responder[5:4]);
    pending.push_back(r);
  endfunction

  // A RESPONSE THAT NO PROBE ASKED FOR
  function void inject(int port, int entry, bit [1:0] kind, bit [5:0] responder, int at);
    home_response r;
    r = new;
    r.kind = kind;
    r.entry = entry;
    r.responder = responder;
    r.ready_edge = at;
    r.port = port;
    pending.push_back(r);
  endfunction

  function void on_credit(int q);
    credits[q]++;
    grants[q]++;
    if (credits[q] > 8) score.fail($sformatf("response port %0d holds %0d credits, more than 8", q, credits[q]));
  endfunction

  // Home returns 8 credits once up, and then each response's credit within 4 cycles, counted from
  // the end of those first 8 pulses at the earliest.
  function void check_returns(int cycle, int up_edge);
    for (int q = 0; q < 4; q++) begin
      while (owed[q].size() != 0 && matched[q] < grants[q] - 8) begin
        void'(owed[q].pop_front());
        matched[q]++;
      end
      if (cycle >= up_edge + 12 && grants[q] < 8)
        score.fail($sformatf("response port %0d got %0d of its 8 credits after home_up", q, grants[q]));
      if (owed[q].size() != 0 && (owed[q][0] > up_edge + 8 ? owed[q][0] : up_edge + 8) <= cycle - 4) begin
        score.fail($sformatf("response port %0d: credit for the response at edge %0d not returned", q, owed[q][0]));
        void'(owed[q].pop_front());
        matched[q]++;
      end
    end
  endfunction

  function bit releasable(home_response r, int next_edge);
    home_txn t;
    t = r.txn;
    if (r.ready_edge > next_edge || r.hold_until > next_edge) return 0;
    if (t == null) return 1;
    if (t.hold_mask[r.responder] && (t.release_edge < 0 || t.release_edge > next_edge)) return 0;

    // The cluster keeps a probe for a line while its own older request for that line still lacks
    // data or completion, so that a forward never overtakes the data it is about to receive.
    if (score.probe_must_wait(t, r.responder, next_edge)) begin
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
      valid[q] = 1'b1;
      data[q] = r.pack(33'({random.next(), 1'b0}));
      responses++;
      owed[q].push_back(next_edge);
      if (r.txn != null) score.on_response(r.txn, r.kind, next_edge);
    end
    if (valid == 4'hf && data[0][8:2] == data[1][8:2] && data[0][8:2] == data[2][8:2] && data[0][8:2] == data[3][8:2])
      four_to_one++;
  endfunction

endclass

`endif
