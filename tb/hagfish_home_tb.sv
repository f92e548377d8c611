`ifndef HOME_RANDOM_SV
`include "home_random.sv"
`endif
`ifndef HOME_SECDED_SV
`include "home_secded.sv"
`endif
`ifndef HOME_TXN_SV
`include "home_txn.sv"
`endif
`ifndef HOME_LINE_SV
`include "home_line.sv"
`endif
`ifndef HOME_CREDIT_SINK_SV
`include "home_credit_sink.sv"
`endif
`ifndef HOME_REF_MODEL_SV
`include "home_ref_model.sv"
`endif
`ifndef HOME_RESPONSE_SV
`include "home_response.sv"
`endif
`ifndef HOME_CLUSTER_MODEL_SV
`include "home_cluster_model.sv"
`endif
`ifndef HOME_DATA_MODEL_SV
`include "home_data_model.sv"
`endif
`ifndef HOME_DIR_MODEL_SV
`include "home_dir_model.sv"
`endif

module hagfish_home_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [2:0] READ_SHARED = 3'd0;
  localparam bit [2:0] READ_UNIQUE = 3'd1;
  localparam bit [2:0] UPGRADE     = 3'd2;
  localparam bit [2:0] EVICT       = 3'd3;

  // DUT PORTS
  logic         clk_home = 1'b0;
  logic         rst_home_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [159:0] req_data = '0;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         cpl_credit = 1'b0;
  logic [3:0]   prb_valid;
  logic [95:0]  prb_data [4];
  logic [3:0]   prb_credit = '0;
  logic [3:0]   rsp_valid = '0;
  logic [47:0]  rsp_data [4];
  logic [3:0]   rsp_credit;
  logic         dat_in_valid = 1'b0;
  logic [63:0]  dat_in_hdr = '0;
  logic [575:0] dat_in_data = '0;
  logic         dat_in_credit;
  logic         dat_out_valid;
  logic [63:0]  dat_out_hdr;
  logic [575:0] dat_out_data;
  logic [1:0]   dat_out_credit = '0;
  logic         home_up;
  logic         home_drained = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hagfish_home dut (
    .clk_home        (clk_home),
    .rst_home_n      (rst_home_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_credit      (cpl_credit),
    .snp_prb0_valid  (prb_valid[0]),
    .snp_prb0_data   (prb_data[0]),
    .snp_prb0_credit (prb_credit[0]),
    .snp_prb1_valid  (prb_valid[1]),
    .snp_prb1_data   (prb_data[1]),
    .snp_prb1_credit (prb_credit[1]),
    .snp_prb2_valid  (prb_valid[2]),
    .snp_prb2_data   (prb_data[2]),
    .snp_prb2_credit (prb_credit[2]),
    .snp_prb3_valid  (prb_valid[3]),
    .snp_prb3_data   (prb_data[3]),
    .snp_prb3_credit (prb_credit[3]),
    .snp_rsp0_valid  (rsp_valid[0]),
    .snp_rsp0_data   (rsp_data[0]),
    .snp_rsp0_credit (rsp_credit[0]),
    .snp_rsp1_valid  (rsp_valid[1]),
    .snp_rsp1_data   (rsp_data[1]),
    .snp_rsp1_credit (rsp_credit[1]),
    .snp_rsp2_valid  (rsp_valid[2]),
    .snp_rsp2_data   (rsp_data[2]),
    .snp_rsp2_credit (rsp_credit[2]),
    .snp_rsp3_valid  (rsp_valid[3]),
    .snp_rsp3_data   (rsp_data[3]),
    .snp_rsp3_credit (rsp_credit[3]),
    .dat_in_valid    (dat_in_valid),
    .dat_in_hdr      (dat_in_hdr),
    .dat_in_data     (dat_in_data),
    .dat_in_credit   (dat_in_credit),
    .dat_out_valid   (dat_out_valid),
    .dat_out_hdr     (dat_out_hdr),
    .dat_out_data    (dat_out_data),
    .dat_out_credit  (dat_out_credit),
    .home_up         (home_up),
    .home_drained    (home_drained),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  real               period_ns = 1.25;
  string             test_name = "random";
  string             current_test = "random";
  int                test_start = 0;       // the watchdog counts from here
  int                origin = 0;           // edge 0 of a directed case, see fresh_home
  int                first_up_edge = -1;
  int unsigned       seed = 1;
  int                cycle = 0;
  int                max_cycles = 20000;
  bit                trace = '0;
  event              cycle_event;

  home_random        random;
  home_ref_model     score;
  home_cluster_model clusters;
  home_data_model    data;
  home_dir_model     dir;
  home_credit_sink   probe_sink [4];
  home_credit_sink   cpl_sink;
  home_credit_sink   forward_sink;
  home_credit_sink   drain_sink;

  bit                up = '0;
  bit                in_reset = '0;
  int                reset_edge = 0;
  int                release_edge = -1;
  int                up_edge = 0;
  int                up_delay = -1;
  bit                drain_hold = '0;   // the chip's reset sequence still waits for the mesh
  int                drained_edge = -1;
  int                judge_delay = 2;
  bit                late_up_reported = '0;
  bit [3:0]          next_prb_credit = '0;
  bit                next_cpl_credit = '0;
  bit [1:0]          next_dat_out_credit = '0;
  int                next_tag [256] = '{default: 0};
  int                addr_count = 0;

  // FIGURE WINDOWS AND COUNTS
  int                read_window_start = -1;
  int                read_window_end = -1;
  int                data_window_start = -1;
  int                data_window_end = -1;
  int                window_requests = 0;
  int                window_probes = 0;
  int                window_responses = 0;
  int                window_lines_in = 0;
  int                window_lines_out = 0;
  int                evict_first_start = -1;
  int                evict_first_end = -1;
  int                evict_first_lines_in = 0;
  int                evict_first_lines_out = 0;
  int                forward_start = -1;
  int                forward_end = -1;
  int                forward_cycles = 0;
  int                forward_lines_out = 0;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_home = ~clk_home;
  end

  // WATCHDOG
  initial begin
    #1;
    forever begin
      #(period_ns * 100.0);
      if (cycle - test_start > max_cycles) begin
        $display("BENCH FAIL cycle %0d: watchdog, %s did not finish", cycle, current_test);
        score.dump_open();
        $finish;
      end
    end
  end

  // CYCLE LOOP: inputs change on the falling edge, outputs are sampled before the rising edge
  initial begin
    #0;
    forever begin
      @(negedge clk_home);
      apply_inputs();
      #(period_ns * 0.4);
      sample_and_step();
    end
  end

  function automatic void apply_inputs();
    req_valid = dir.valid;
    req_data = dir.valid ? dir.data : {5{random.next()}};
    for (int q = 0; q < 4; q++) begin
      rsp_valid[q] = clusters.valid[q];
      rsp_data[q] = clusters.data[q];
    end
    dat_in_valid = data.valid;
    dat_in_hdr = data.header;
    dat_in_data = data.data;
    prb_credit = next_prb_credit;
    cpl_credit = next_cpl_credit;
    dat_out_credit = next_dat_out_credit;
    home_drained = !drain_hold;
  endfunction

  function automatic void idle_inputs();
    clusters.valid = '0;
    data.valid = 0;
    next_prb_credit = '0;
    next_cpl_credit = 0;
    next_dat_out_credit = '0;
  endfunction

  function automatic bit outputs_quiet();
    return req_ready === 1'b0 && cpl_valid === 1'b0 && prb_valid === 4'b0 && rsp_credit === 4'b0 &&
           dat_in_credit === 1'b0 && dat_out_valid === 1'b0 && home_up === 1'b0;
  endfunction

  function automatic bit in_window(int at, int start, int stop);
    return start >= 0 && at >= start && at < stop;
  endfunction

  task automatic sample_and_step();
    cycle++;
    score.cycle = cycle;

    // RESET
    if (rst_home_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edge = cycle;
        drained_edge = -1;
        up = 0;
        score.flush();
        clusters.flush();
        data.flush();
        dir.forget();
      end
      if (home_drained !== 1'b1) drained_edge = -1;
      else if (drained_edge < 0) drained_edge = cycle;
      if (cycle - reset_edge >= judge_delay && !outputs_quiet())
        score.fail($sformatf("outputs active during reset: ready %b cpl %b prb %b rsp_credit %b dat_in_credit %b dat_out %b up %b",
                             req_ready, cpl_valid, prb_valid, rsp_credit, dat_in_credit, dat_out_valid, home_up));
      dir.step(cycle);
      idle_inputs();
      ->cycle_event;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      judge_delay = 0;
      release_edge = cycle;
      late_up_reported = 0;
    end

    // WAITING FOR HOME_UP: traffic from home is dropped
    // home_up may rise only after an edge that saw home_drained high, at most 8 cycles after both the
    // release and home_drained, and never sooner after the release than the first time.
    if (!up) begin
      if (home_up !== 1'b1) begin
        if (req_ready === 1'b1) score.fail("req_ready high before home_up");
        if (!late_up_reported && drained_edge >= 0 && cycle - (drained_edge > release_edge ? drained_edge : release_edge) > 8) begin
          score.fail($sformatf("home_up still low %0d cycles after reset release and %0d after home_drained rose",
                               cycle - release_edge, cycle - drained_edge));
          late_up_reported = 1;
        end
        if (home_drained !== 1'b1) drained_edge = -1;
        else if (drained_edge < 0) drained_edge = cycle;
        dir.step(cycle);
        idle_inputs();
        ->cycle_event;
        return;
      end
      up = 1;
      up_edge = cycle;
      if (first_up_edge < 0) first_up_edge = cycle;
      if (drained_edge < 0 || drained_edge >= up_edge)
        score.fail($sformatf("home_up rose %0d cycles after reset release with home_drained low", up_edge - release_edge));
      if (release_edge >= 0) begin
        if (up_delay < 0) up_delay = up_edge - release_edge;
        else if (drained_edge >= 0 && drained_edge <= release_edge && up_edge - release_edge != up_delay)
          score.fail($sformatf("home_up rose %0d cycles after reset release, %0d the first time",
                               up_edge - release_edge, up_delay));
        else if (up_edge - release_edge < up_delay)
          score.fail($sformatf("home_up rose %0d cycles after reset release, sooner than the %0d of the first time",
                               up_edge - release_edge, up_delay));
      end
      start_up();
    end else if (home_up !== 1'b1) begin
      score.fail("home_up fell without a reset");
    end

    // MONITORS
    if (trace) show_transfers();
    if (dir.valid && req_ready === 1'b1) begin
      home_txn taken;
      taken = dir.offered;
      if (in_window(cycle, read_window_start, read_window_end)) window_requests++;
      dir.accepted(cycle);
      if (taken.line_delay >= 0) send_line(taken.line, cycle + taken.line_delay);
    end
    if (cpl_valid === 1'b1) begin
      score.on_completion(cpl_data, cycle);
      memory_read(cpl_data);
      cpl_sink.transfer(cycle);
    end
    for (int q = 0; q < 4; q++)
      if (prb_valid[q] === 1'b1) begin
        if (in_window(cycle, read_window_start, read_window_end)) window_probes++;
        score.on_probe(q, prb_data[q], cycle);
        clusters.on_probe(q, prb_data[q], cycle);
        probe_sink[q].transfer(cycle);
      end
    if (dat_out_valid === 1'b1) begin
      if (in_window(cycle, data_window_start, data_window_end)) window_lines_out++;
      if (in_window(cycle, evict_first_start, evict_first_end)) evict_first_lines_out++;
      if (dat_out_hdr[1:0] == 2'd0 && in_window(cycle, forward_start, forward_end)) forward_lines_out++;
      if (dat_out_hdr[1:0] == 2'd1 || dat_out_hdr[1:0] == 2'd2) data.on_drain(dat_out_hdr, dat_out_data);
      score.on_data_out(dat_out_hdr, dat_out_data, cycle);
      if (dat_out_hdr[58]) drain_sink.transfer(cycle);
      else forward_sink.transfer(cycle);
    end
    for (int q = 0; q < 4; q++)
      if (rsp_credit[q] === 1'b1) clusters.on_credit(q, cycle);
    if (dat_in_credit === 1'b1) data.on_credit(cycle);
    clusters.check_returns(cycle);
    data.check_returns(cycle);
    score.tick(cycle);

    // STIMULUS FOR THE NEXT EDGE
    dir.step(cycle);
    clusters.step(cycle);
    for (int q = 0; q < 4; q++)
      if (clusters.valid[q] && in_window(cycle + 1, read_window_start, read_window_end)) window_responses++;
    data.step(cycle);
    if (data.valid && in_window(cycle + 1, data_window_start, data_window_end)) window_lines_in++;
    if (data.valid && in_window(cycle + 1, evict_first_start, evict_first_end)) evict_first_lines_in++;
    for (int q = 0; q < 4; q++) next_prb_credit[q] = probe_sink[q].credit(cycle + 1);
    next_cpl_credit = cpl_sink.credit(cycle + 1);
    next_dat_out_credit[0] = forward_sink.credit(cycle + 1);
    next_dat_out_credit[1] = drain_sink.credit(cycle + 1);
    ->cycle_event;
  endtask

  function automatic void show_transfers();
    if (dir.valid && req_ready === 1'b1) $display("%0d req #%0d %h", cycle, score.next_id, dir.data);
    if (cpl_valid === 1'b1) $display("%0d cpl %h", cycle, cpl_data);
    for (int q = 0; q < 4; q++) if (prb_valid[q] === 1'b1) $display("%0d prb%0d %h", cycle, q, prb_data[q]);
    for (int q = 0; q < 4; q++) if (clusters.valid[q]) $display("%0d rsp%0d %h (sent last cycle)", cycle, q, clusters.data[q]);
    if (dat_out_valid === 1'b1) $display("%0d dat_out %h", cycle, dat_out_hdr);
    if (data.valid) $display("%0d dat_in %h (sent last cycle)", cycle, data.header);
    if (rsp_credit != 0 || dat_in_credit === 1'b1) $display("%0d credits rsp %b dat_in %b", cycle, rsp_credit, dat_in_credit);
    if (prb_credit != 0 || cpl_credit || dat_out_credit != 0)
      $display("%0d returned prb %b cpl %b dat_out %b (this edge)", cycle, prb_credit, cpl_credit, dat_out_credit);
  endfunction

  // A completion with source memory reads the line as the drains before it left it.
  function automatic void memory_read(bit [63:0] d);
    home_txn t;
    t = score.lookup(d[13:6], d[21:14]);
    if (t == null || d[3:0] != home_ref_model::OK || d[5:4] != home_ref_model::SOURCE_MEMORY) return;
    t.memory_read = data.memory_holds(d[61:22]);
    if (t.memory_read) t.memory_data = data.memory[d[61:22]];
  endfunction

  // HOME_UP: egress credits at their reset limits, ingress credits still to come
  function automatic void start_up();
    for (int q = 0; q < 4; q++) probe_sink[q].restart(16);
    cpl_sink.restart(16);
    forward_sink.restart(8);
    drain_sink.restart(8);
    clusters.start(cycle);
    data.start(cycle);
  endfunction

  // STIMULUS HELPERS
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_event);
  endtask

  function automatic bit [39:0] fresh_addr();
    addr_count++;
    return {12'h3c5, 14'h0, 14'(addr_count)};
  endfunction

  // same hash, different line
  function automatic bit [39:0] collide(bit [39:0] addr, int x);
    return addr ^ {12'h000, 14'(x), 14'(x)};
  endfunction

  function automatic bit [7:0] core_of(int cluster);
    return {6'(cluster), 2'(random.range(0, 3))};
  endfunction

  function automatic home_txn request(bit [2:0] op, bit [39:0] addr, bit [7:0] core,
                                      bit [63:0] sharers = '0, bit owner_valid = 0, bit [5:0] owner = '0);
    home_txn t;
    t = new;
    t.op = op;
    t.addr = addr;
    t.core = core;
    t.tag = 8'(next_tag[core]);
    next_tag[core] = (next_tag[core] + 1) % 256;
    t.sharers = sharers;
    t.owner_valid = owner_valid;
    t.owner = owner;
    return t;
  endfunction

  function automatic home_line new_line(bit [39:0] addr, bit [5:0] cluster, bit [575:0] flips = '0);
    home_line line;
    line = new;
    line.addr = addr;
    line.cluster = cluster;
    line.clean = random.chance(40);
    line.junk = 16'(random.next());
    line.fill(random.bits512(), flips);
    score.add_line(line);
    return line;
  endfunction

  function automatic home_txn evict(home_line line);
    return request(EVICT, line.addr, core_of(line.cluster));
  endfunction

  function automatic home_txn forward_read(bit [2:0] op, bit [39:0] addr, bit [7:0] core, bit [63:0] sharers,
                                           bit [5:0] owner);
    home_txn t;
    t = request(op, addr, core, sharers, 1, owner);
    t.fwd_evicted = 1;
    t.line = new_line(addr, owner);
    return t;
  endfunction

  function automatic home_txn config_packet(bit [3:0] enables, int probe_limit, int cpl_limit, int forward_limit,
                                            int drain_limit, int timeout);
    home_txn t;
    t = request(home_txn::CONFIG, '0, 8'(random.range(0, 255)));
    t.new_enables = enables;
    t.new_probe_limit = probe_limit;
    t.new_cpl_limit = cpl_limit;
    t.new_forward_limit = forward_limit;
    t.new_drain_limit = drain_limit;
    t.new_timeout = timeout;
    t.filler = {random.bits64(), random.bits64(), random.bits64()};
    return t;
  endfunction

  task automatic send(home_txn t, int at = 0);
    t.earliest = at;
    dir.lookup(t);
    dir.queue.push_back(t);
  endtask

  task automatic send_line(home_line line, int at = 0);
    line.earliest = at;
    data.queue.push_back(line);
  endtask

  function automatic bit [63:0] one_per_quadrant(int pick, bit [5:0] requester);
    bit [63:0] sharers;
    sharers = '0;
    for (int q = 0; q < 4; q++) begin
      int c;
      c = q * 16 + ((pick + 5 * q) % 16);
      if (c == requester) c = q * 16 + ((pick + 5 * q + 1) % 16);
      sharers[c] = 1'b1;
    end
    return sharers;
  endfunction

  function automatic bit [63:0] random_sharers(int max_count, bit [5:0] avoid);
    bit [63:0] sharers;
    int count;
    sharers = '0;
    count = random.range(0, max_count);
    for (int i = 0; i < count; i++) begin
      int c;
      c = random.range(0, 63);
      if (c != avoid) sharers[c] = 1'b1;
    end
    return sharers;
  endfunction

  function automatic bit sinks_idle();
    for (int q = 0; q < 4; q++) if (probe_sink[q].held != 0) return 0;
    return cpl_sink.held == 0 && forward_sink.held == 0 && drain_sink.held == 0;
  endfunction

  function automatic bit quiet();
    return dir.queue.size() == 0 && score.all_complete() && score.lines_done() && clusters.idle() &&
           data.queue.size() == 0 && sinks_idle();
  endfunction

  task automatic settle(int limit = 3000);
    int start;
    start = cycle;
    while (!quiet()) begin
      if (cycle - start > limit) begin
        score.fail($sformatf("traffic did not drain in %0d cycles (%0d requests queued, %0d lines queued)",
                             limit, dir.queue.size(), data.queue.size()));
        score.dump_open();
        return;
      end
      @(cycle_event);
    end
    wait_cycles(4);
  endtask

  task automatic wait_for(home_txn t, int limit, string what);
    int start;
    start = cycle;
    while (!t.cpl_seen) begin
      if (cycle - start > limit) begin
        score.fail($sformatf("%s: no completion for %s in %0d cycles", what, t.describe(), limit));
        return;
      end
      @(cycle_event);
    end
  endtask

  task automatic wait_probes(home_txn t, int limit);
    int start;
    start = cycle;
    while (t.n_probes < t.n_expected || t.req_edge < 0) begin
      if (cycle - start > limit) begin
        score.fail($sformatf("probes of %s did not all arrive", t.describe()));
        return;
      end
      @(cycle_event);
    end
  endtask

  // A cluster asks again for a line once its own requests for it are done and it has answered every
  // forward that names it.
  task automatic wait_given_up(home_txn sent [$], bit [5:0] cluster, bit [39:0] addr, int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      busy = cluster_busy(addr, cluster) || dir.owns(addr, cluster);
      foreach (sent[k])
        if (sent[k].owner_valid && sent[k].owner == cluster && sent[k].fwd_rsp_edge < 0) busy = 1;
      if (!busy) return;
      @(cycle_event);
    end while (cycle - start <= limit);
    score.fail($sformatf("bench: cluster %0d still holds addr %h after %0d cycles", cluster, addr, limit));
  endtask

  // A withheld port must fill exactly to its limit.
  task automatic expect_saturated(home_credit_sink sink, int limit, string what);
    if (sink.held != limit)
      score.fail($sformatf("%s: %s used %0d credits while withheld, limit %0d", what, sink.name, sink.held, limit));
  endtask

  task automatic apply_config(home_txn t, int limit = 2000);
    send(t);
    wait_for(t, limit, "CONFIG");
  endtask

  // RANDOM TRAFFIC
  bit [39:0]         pool [$];
  home_line          deferred_line [$];
  int                deferred_count [$];
  int                withheld_since [8] = '{default: 0};

  function automatic home_credit_sink sink_of(int index);
    if (index < 4) return probe_sink[index];
    if (index == 4) return cpl_sink;
    if (index == 5) return forward_sink;
    return drain_sink;
  endfunction

  function automatic void build_pool(int bases);
    pool.delete();
    for (int i = 0; i < bases; i++) begin
      bit [39:0] base;
      base = fresh_addr();
      pool.push_back(base);
      for (int j = 1; j <= 3; j++) pool.push_back(collide(base, 64 * i + 7 * j));
    end
  endfunction

  function automatic int live_lines(bit [5:0] cluster);
    int count;
    count = 0;
    foreach (score.lines[key])
      if (score.lines[key].cluster == cluster && !score.lines[key].drained) count++;
    return count;
  endfunction

  function automatic bit line_live(bit [39:0] addr, bit [5:0] cluster);
    bit [45:0] key;
    key = {addr, cluster};
    return score.lines.exists(key) && !score.lines[key].drained;
  endfunction

  // A cluster asks for a line only with no request of its own for it outstanding, and neither
  // evicts nor asks while its EVICT of the line waits for WB_DONE.
  function automatic bit cluster_busy(bit [39:0] addr, bit [5:0] cluster);
    return line_live(addr, cluster) || dir.evicting(addr, cluster) || dir.requesting(addr, cluster);
  endfunction

  // a requester for the line that neither owns it nor is busy with it
  function automatic bit [7:0] free_core(bit [39:0] addr);
    bit [7:0] core;
    for (int i = 0; i < 64; i++) begin
      core = 8'(random.range(0, 255));
      if (!cluster_busy(addr, core[7:2]) && !dir.owns(addr, core[7:2])) break;
    end
    return core;
  endfunction

  function automatic bit [575:0] bit_mask(int word, int codeword_bit);
    bit [575:0] mask;
    mask = '0;
    mask[home_secded::line_bit(word, codeword_bit)] = 1'b1;
    return mask;
  endfunction

  function automatic bit [575:0] random_flips();
    bit [575:0] flips;
    int word;
    flips = '0;
    if (random.chance(80)) return flips;
    word = random.range(0, 7);
    flips |= bit_mask(word, random.range(0, 71));
    if (random.chance(30)) flips ^= bit_mask(word, random.range(0, 71));
    if (random.chance(30)) flips ^= bit_mask(random.range(0, 7), random.range(0, 71));
    return flips;
  endfunction

  function automatic bit [39:0] pick_addr(int fresh_percent);
    if (pool.size() == 0 || random.chance(fresh_percent)) return fresh_addr();
    return pool[random.range(0, pool.size() - 1)];
  endfunction

  task automatic release_deferred(bit all);
    for (int i = deferred_line.size() - 1; i >= 0; i--) begin
      if (!all && deferred_count[i] > 0) begin
        deferred_count[i]--;
        continue;
      end
      send(evict(deferred_line[i]));
      deferred_line.delete(i);
      deferred_count.delete(i);
    end
  endtask

  // One request of a consistent random mix: an EVICT always has its line, and a forward answered
  // FWD_EVICTED has the owner's line and a later EVICT from the owner.
  task automatic random_request(bit allow_config, bit allow_reserved, int fresh_percent);
    int choice;
    choice = random.range(0, 99);
    release_deferred(0);

    if (allow_config && choice < 2) begin
      bit [3:0] enables;
      int       fields [5];
      enables = 4'hf;
      if (random.chance(40)) enables = 4'(random.range(0, 15));
      for (int i = 0; i < 5; i++) begin
        fields[i] = 0;
        if (random.chance(50)) fields[i] = (i == 4) ? random.range(64, 255) : random.range(1, 31);
      end
      send(config_packet(enables, fields[0], fields[1], fields[2], fields[3], fields[4]));
      return;
    end

    if (allow_reserved && choice < 5) begin
      home_txn t;
      t = request(3'(random.range(5, 7)), pick_addr(50), 8'(random.range(0, 255)), random.bits64(),
                  random.chance(50), 6'(random.range(0, 63)));
      send(t);
      return;
    end

    // EVICT, mostly by the owner the directory knows
    if (choice < 25) begin
      bit [5:0]  cluster;
      bit [39:0] addr;
      home_line  line;
      addr = pick_addr(30);
      cluster = 6'(random.range(0, 63));
      if (dir.known(addr) && dir.owned[addr] && random.chance(70)) cluster = dir.owner[addr];
      if (live_lines(cluster) >= 2 || cluster_busy(addr, cluster)) return;
      line = new_line(addr, cluster, random_flips());
      send_line(line, cycle + random.range(0, 25));
      send(evict(line));
      return;
    end

    // READ OR UPGRADE: the directory names the owner of a line it knows
    // The first UPGRADE of a line mostly comes from a sharer or the owner, sometimes from a cluster
    // that holds no copy, which home serves as a READ_UNIQUE.
    begin
      bit [2:0]  op;
      bit [39:0] addr;
      bit [7:0]  core;
      bit [5:0]  owner;
      bit        owner_valid;
      bit        reads;
      home_txn   t;
      op = random.chance(35) ? READ_SHARED : (random.chance(55) ? READ_UNIQUE : UPGRADE);
      addr = pick_addr(30);
      core = 8'(random.range(0, 255));
      if (cluster_busy(addr, core[7:2])) return;
      if (dir.owns(addr, core[7:2])) op = UPGRADE;
      owner = 6'(random.range(0, 63));
      if (owner == core[7:2]) owner = owner + 6'd1;
      owner_valid = random.chance(op == UPGRADE ? 30 : 45);
      t = request(op, addr, core, random_sharers(4, core[7:2]), owner_valid, owner);
      t.data_delay = random.range(0, 30);
      if (op == UPGRADE && !dir.known(addr)) begin
        int pick;
        pick = random.range(0, 99);
        if (pick < 60) t.sharers[core[7:2]] = 1'b1;
        else if (pick < 80) begin
          t.owner_valid = 1;
          t.owner = core[7:2];
        end
      end
      reads = dir.known(addr) ? (op != UPGRADE || !dir.upgrade_allowed(addr, core[7:2])) : t.acts_as_read();
      if (dir.known(addr)) begin
        owner_valid = dir.owned[addr];
        owner = dir.owner[addr];
      end

      // The owner evicts the line now. Its EVICT reaches the directory a few requests later, and it
      // answers every forward until then with FWD_EVICTED.
      if (reads && owner_valid && random.chance(35) && live_lines(owner) < 2 && !cluster_busy(addr, owner)) begin
        t.fwd_evicted = 1;
        t.line = new_line(addr, owner, random_flips());
        send_line(t.line, cycle + random.range(0, 40));
        deferred_line.push_back(t.line);
        deferred_count.push_back(random.range(0, 5));
      end
      send(t);
    end
  endtask

  // Short bursts of withheld egress credits on random ports.
  task automatic stir_credits(int percent, int longest);
    for (int i = 0; i < 8; i++) begin
      home_credit_sink sink;
      sink = sink_of(i);
      if (sink.withhold) begin
        if (cycle - withheld_since[i] > longest || random.chance(10)) sink.withhold = 0;
      end else if (random.chance(percent)) begin
        sink.withhold = 1;
        withheld_since[i] = cycle;
      end
    end
  endtask

  task automatic release_credits();
    for (int i = 0; i < 8; i++) sink_of(i).withhold = 0;
  endtask

  // WORKLOAD
  task automatic test_workload();
    int n;
    int first;
    int lines_before;
    int window;
    real requests_per_cycle;
    real probes_per_cycle;
    real responses_per_cycle;
    real data_in_gbps;
    real data_out_gbps;
    real evict_first_in_gbps;
    real evict_first_out_gbps;
    real forward_gbps;
    n = 1200;
    window = 1000;
    max_cycles = 12000;
    clusters.delay_min = 1;
    clusters.delay_max = 1;

    // READ PHASE
    for (int k = 0; k < n; k++) begin
      bit [7:0] core;
      core = 8'(k);
      send(request(READ_UNIQUE, fresh_addr(), core, one_per_quadrant(k, core[7:2])));
    end
    while (dir.taken == 0) @(cycle_event);
    first = cycle;
    read_window_start = first + 100;
    read_window_end = first + 100 + window;
    settle();

    // EVICTION PHASE
    lines_before = data.lines_in;
    for (int k = 0; k < n; k++) begin
      home_line line;
      line = new_line(fresh_addr(), 6'(k % 64));
      send_line(line);
      send(evict(line));
    end
    while (data.lines_in == lines_before) @(cycle_event);
    first = cycle + 1;
    data_window_start = first + 100;
    data_window_end = first + 100 + window;
    settle();

    // EVICT FIRST, LINE 3 CYCLES LATER
    // Every EVICT is active and waiting when its line arrives, so each line is matched to a waiting
    // EVICT at the address compare rather than found in the buffer.
    lines_before = data.lines_in;
    for (int k = 0; k < n; k++) begin
      home_line line;
      home_txn  e;
      line = new_line(fresh_addr(), 6'((k + 17) % 64));
      e = evict(line);
      e.line_delay = 3;
      send(e);
    end
    while (data.lines_in == lines_before) @(cycle_event);
    first = cycle + 1;
    evict_first_start = first + 100;
    evict_first_end = first + 100 + window;
    settle();
    begin
      int late;
      late = 0;
      foreach (score.history[i])
        if (score.history[i].line_delay >= 0 && score.history[i].line.sent_edge - score.history[i].req_edge != 3) late++;
      $display("evict first: %0d of %0d lines went in later than 3 cycles after their EVICT for want of a data credit", late, n);
    end

    forwards_from_buffer();

    requests_per_cycle = real'(window_requests) / window;
    probes_per_cycle = real'(window_probes) / window;
    responses_per_cycle = real'(window_responses) / window;
    data_in_gbps = 64.0 * window_lines_in / window / period_ns;
    data_out_gbps = 64.0 * window_lines_out / window / period_ns;
    $display("FIGURE requests_per_cycle %0.3f", requests_per_cycle);
    $display("FIGURE probes_per_cycle %0.3f", probes_per_cycle);
    $display("FIGURE responses_per_cycle %0.3f", responses_per_cycle);
    $display("FIGURE data_in_gbps %0.3f", data_in_gbps);
    $display("FIGURE data_out_gbps %0.3f", data_out_gbps);
    evict_first_in_gbps = 64.0 * evict_first_lines_in / window / period_ns;
    evict_first_out_gbps = 64.0 * evict_first_lines_out / window / period_ns;
    $display("FIGURE evict_first_data_in_gbps %0.3f", evict_first_in_gbps);
    $display("FIGURE evict_first_data_out_gbps %0.3f", evict_first_out_gbps);
    if (window_requests < window) score.fail($sformatf("%0d requests in %0d cycles, goal one per cycle", window_requests, window));
    if (window_probes < 4 * window) score.fail($sformatf("%0d probes in %0d cycles, goal four per cycle", window_probes, window));
    if (window_responses < 4 * window)
      score.fail($sformatf("%0d responses in %0d cycles, goal four per cycle", window_responses, window));
    if (data_in_gbps < 51.2) score.fail($sformatf("data in %0.3f GB/s, goal 51.2", data_in_gbps));
    if (data_out_gbps < 51.2) score.fail($sformatf("data out %0.3f GB/s, goal 51.2", data_out_gbps));
    if (evict_first_in_gbps < 51.2) score.fail($sformatf("data in %0.3f GB/s with each line after its EVICT, goal 51.2", evict_first_in_gbps));
    if (evict_first_out_gbps < 51.2) score.fail($sformatf("data out %0.3f GB/s with each line after its EVICT, goal 51.2", evict_first_out_gbps));
    forward_gbps = 64.0 * forward_lines_out / forward_cycles / period_ns;
    $display("FIGURE buffer_forward_data_out_gbps %0.3f", forward_gbps);
    if (forward_gbps < 51.2)
      score.fail($sformatf("forwards from the buffer %0.3f GB/s on data out (%0d lines in %0d cycles), goal 51.2",
                           forward_gbps, forward_lines_out, forward_cycles));
  endtask

  // FORWARDS FROM THE BUFFER
  // Each batch puts 120 owners' lines in the buffer first, then reads them one per cycle, each read naming
  // the owner, which answers FWD_EVICTED. The owners' EVICTs follow the reads and drain the lines. A
  // forwarded line keeps its slot until its EVICT, so a stream of forwards alone lasts at most one buffer
  // of lines. The window of each batch runs from 20 to 120 cycles after its first read is taken, while data out
  // carries forwards only.
  task automatic forwards_from_buffer();
    int batches;
    int size;
    int span;
    batches = 8;
    size = 120;
    span = 100;
    for (int b = 0; b < batches; b++) begin
      home_txn reads [$];
      int      taken_before;
      int      first;
      for (int k = 0; k < size; k++) begin
        home_txn  r;
        bit [5:0] owner;
        owner = 6'((17 * k + b) % 64);
        r = forward_read(k % 2 ? READ_UNIQUE : READ_SHARED, fresh_addr(), {owner + 6'd32, 2'(k)}, '0, owner);
        send_line(r.line);
        reads.push_back(r);
      end
      while (data.queue.size() != 0) @(cycle_event);
      wait_cycles(4);

      taken_before = dir.taken;
      foreach (reads[k]) send(reads[k]);
      foreach (reads[k]) send(evict(reads[k].line));
      while (dir.taken == taken_before) @(cycle_event);
      first = cycle;
      forward_start = first + 20;
      forward_end = first + 20 + span;
      forward_cycles += span;
      settle();
      foreach (reads[k])
        if (!reads[k].fwd_out_seen)
          score.fail($sformatf("forward batch %0d: %s was not served from the buffer", b, reads[k].describe()));
    end
  endtask

  // LATENCY
  task automatic test_latency();
    home_txn t;
    max_cycles = 5000;
    clusters.delay_min = 1;
    clusters.delay_max = 1;

    // REQUEST TO FIRST PROBE
    for (int i = 0; i < 8; i++) begin
      bit [63:0] sharers;
      sharers = '0;
      if (i < 4) sharers[i * 16 + 3 + i] = 1'b1;
      else sharers = one_per_quadrant(i, 6'd62);
      t = request(i % 2 ? READ_UNIQUE : READ_SHARED, fresh_addr(), core_of(62), sharers);
      t.measure_probe = 1;
      send(t);
      settle();
    end

    // OWNER FORWARD
    t = request(READ_SHARED, fresh_addr(), core_of(2), 64'h0000_0100_0010_0000, 1, 6'd50);
    t.measure_probe = 1;
    send(t);
    settle();
    t = request(READ_UNIQUE, fresh_addr(), core_of(33), 64'h8000_0000_0000_0010, 1, 6'd17);
    t.measure_probe = 1;
    send(t);
    settle();

    // UPGRADE FROM A SHARER: no data
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h8004_0002_0000_1200, 1, 6'd33);
    t.measure_probe = 1;
    send(t);
    settle();
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0000_0000_0000_1000);
    t.max_cpl_latency = 12;
    send(t);
    settle();

    // UNCACHED READS: no probes, done at once
    t = request(READ_SHARED, fresh_addr(), core_of(7));
    t.max_cpl_latency = 12;
    send(t);
    settle();
    t = request(READ_UNIQUE, fresh_addr(), core_of(7), 64'h0000_0000_0000_0080);
    t.max_cpl_latency = 12;
    send(t);
    settle();

    upgrade_by_copy();

    // FORWARD FROM THE BUFFER, LINE ALREADY THERE
    for (int v = 0; v < 4; v++) begin
      bit [63:0] sharers;
      bit [5:0]  owner;
      owner = 6'(8 + 13 * v);
      sharers = '0;
      if (v == 1) sharers[6'(owner + 17)] = 1'b1;
      if (v >= 2) sharers = one_per_quadrant(v, owner) & ~(64'd1 << 60) & ~(64'd1 << owner);
      t = forward_read(v % 2 ? READ_UNIQUE : READ_SHARED, fresh_addr(), core_of(60 - v), sharers, owner);
      send_line(t.line);
      wait_cycles(16);
      t.measure_line = 1;
      t.measure_probe = 1;
      if (v == 2) t.hold_mask = sharers;
      if (v == 3) t.hold_mask[owner] = 1'b1;
      send(t);
      wait_probes(t, 50);
      if (v >= 2) begin
        wait_cycles(4);
        t.release_edge = cycle + 2;
      end
      wait_for(t, 200, "forward from the buffer");
      send(evict(t.line));
      settle();
    end

    // FORWARD FROM THE BUFFER AMONG COMPLETIONS AND RESTARTS
    // Reads, chains and completions compete for the payload read port, while nothing else uses the
    // data egress, so the forward must still leave within 7 cycles of its last response.
    begin
      home_txn   fwd [$];
      bit [39:0] chain_addr;
      clusters.delay_min = 1;
      clusters.delay_max = 6;
      chain_addr = fresh_addr();
      for (int i = 0; i < 240; i++) begin
        bit [7:0] core;
        core = core_of(random.range(0, 63));
        if (i % 30 == 10) begin
          home_txn r;
          if (core[7:2] == 6'(i / 30 + 1)) core[7:2] = core[7:2] + 6'd20;
          r = forward_read(READ_SHARED, fresh_addr(), core, random_sharers(2, core[7:2]), 6'(i / 30 + 1));
          send_line(r.line);
          r.earliest = cycle + 15;
          r.measure_mixed = 1;
          fwd.push_back(r);
          send(r, cycle + 15);
          send(evict(r.line));
        end else if (i % 4 == 0) begin
          core = free_core(chain_addr);
          send(request(READ_UNIQUE, chain_addr, core, random_sharers(2, core[7:2])));
        end else begin
          send(request(i % 2 ? READ_SHARED : UPGRADE, fresh_addr(), core, random_sharers(3, core[7:2])));
        end
        @(cycle_event);
      end
      settle();
      $display("rsp_to_line under mixed traffic: %0d cycles", score.rsp_to_line_mixed_max);
      if (score.rsp_to_line_mixed_max < 0 || score.rsp_to_line_mixed_max > 7)
        score.fail($sformatf("forward from the buffer %0d cycles after its last response under mixed traffic",
                             score.rsp_to_line_mixed_max));
    end

    $display("FIGURE req_to_probe_cycles %0d", score.req_to_probe_max);
    $display("FIGURE rsp_to_line_cycles %0d", score.rsp_to_line_max);
    if (score.req_to_probe_max < 0 || score.req_to_probe_max > 5)
      score.fail($sformatf("request to probe %0d cycles, goal at most 5", score.req_to_probe_max));
    if (score.rsp_to_line_max < 0 || score.rsp_to_line_max > 7)
      score.fail($sformatf("response to forwarded line %0d cycles, goal at most 7", score.rsp_to_line_max));
  endtask

  task automatic expect_result(home_txn t, bit [3:0] status, bit [1:0] source, int probes, string what);
    wait_for(t, 300, what);
    if (!t.cpl_seen) return;
    if (t.cpl_status != status || t.cpl_source != source)
      score.fail($sformatf("%s: %s completed with status %0d source %0d, expected status %0d source %0d", what,
                           t.describe(), t.cpl_status, t.cpl_source, status, source));
    if (t.n_probes != probes)
      score.fail($sformatf("%s: %s sent %0d probes, expected %0d", what, t.describe(), t.n_probes, probes));
  endtask

  // UPGRADE BY WHAT THE REQUESTER HOLDS
  // The requester holds a copy when its sharer bit is set or the owner field names it. Home then
  // invalidates the sharers and the owner and sends no data. Without a copy the UPGRADE is served as
  // a READ_UNIQUE. Cluster 12 upgrades every time, and quadrant 1 is disabled for the last two.
  task automatic upgrade_by_copy();
    home_txn t;
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0004_0000_0010_1000);
    send(t);
    expect_result(t, home_ref_model::OK, home_ref_model::SOURCE_NONE, 2, "UPGRADE with a sharer copy");
    settle();
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0000_0020_0000_1000, 1, 6'd60);
    send(t);
    expect_result(t, home_ref_model::OK, home_ref_model::SOURCE_NONE, 2, "UPGRADE with a sharer copy and another owner");
    if (!t.probe_seen[60]) score.fail($sformatf("%s sent no INV to owner 60", t.describe()));
    settle();
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0004_0000_4000_0020, 1, 6'd12);
    send(t);
    expect_result(t, home_ref_model::OK, home_ref_model::SOURCE_NONE, 3, "UPGRADE from the owner");
    settle();

    // NO COPY: SERVED AS A READ_UNIQUE
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0000_0100_0010_0000);
    send(t);
    expect_result(t, home_ref_model::OK, home_ref_model::SOURCE_MEMORY, 2, "UPGRADE with no copy and no owner");
    settle();
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0000_0000_0010_0000, 1, 6'd33);
    send(t);
    expect_result(t, home_ref_model::OK, home_ref_model::SOURCE_OWNER, 2, "UPGRADE with no copy and an owner");
    if (t.fwd_probe_edge < 0) score.fail($sformatf("%s sent no FWD_UNIQUE to owner 33", t.describe()));
    settle();
    t = forward_read(UPGRADE, fresh_addr(), core_of(12), 64'h0000_0000_0000_0100, 6'd45);
    send_line(t.line);
    send(t);
    send(evict(t.line));
    expect_result(t, home_ref_model::OK, home_ref_model::SOURCE_BUFFER, 2, "UPGRADE with no copy and an evicting owner");
    if (!t.fwd_out_seen) score.fail($sformatf("%s completed without the owner's line", t.describe()));
    settle();

    // OWNER IN A DISABLED QUADRANT
    apply_config(config_packet(4'b1101, 0, 0, 0, 0, 0));
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0000_0100_0000_0000, 1, 6'd20);
    send(t);
    expect_result(t, home_ref_model::ERR_OWNER_DISABLED, home_ref_model::SOURCE_NONE, 0,
                  "UPGRADE with no copy and a disabled owner");
    settle();
    t = request(UPGRADE, fresh_addr(), core_of(12), 64'h0000_0100_0020_1000, 1, 6'd20);
    send(t);
    expect_result(t, home_ref_model::OK, home_ref_model::SOURCE_NONE, 1, "UPGRADE with a copy and a disabled owner");
    settle();
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 0));
  endtask

  // SAME LINE
  task automatic test_same_line();
    max_cycles = 9000;
    clusters.delay_min = 1;
    clusters.delay_max = 1;

    // OFFSETS FROM THE LAST RESPONSE OF THE REQUEST AHEAD
    for (int offset = -3; offset <= 8; offset++)
      for (int variant = 0; variant < 2; variant++) begin
        bit [39:0] addr;
        home_txn   a;
        home_txn   b;
        home_txn   c;
        int        release_at;
        // Cluster 33 shares the line, so that its UPGRADE is one the directory sends.
        addr = fresh_addr();
        if (variant == 0) dir.prime(addr, 0, 0, 64'h0000_0002_0000_0000);
        a = request(variant == 0 ? READ_SHARED : READ_UNIQUE, addr, core_of(1),
                    variant == 0 ? 64'h0000_0000_0010_0000 : 64'h1000_0100_0010_0000);
        a.hold_mask = '1;
        send(a);
        wait_probes(a, 40);
        release_at = cycle + 6;
        a.release_edge = release_at;
        b = request(variant == 0 ? UPGRADE : READ_SHARED, (variant == 1 && offset % 2 != 0) ? collide(addr, 5) : addr,
                    core_of(33), 64'h0000_0000_0002_0000);
        c = request(READ_SHARED, addr, core_of(50));
        send(b, release_at + offset);
        send(c, release_at + offset);
        settle(400);
        if (b.req_edge - a.last_rsp_edge != offset)
          score.fail($sformatf("bench: offset %0d reached as %0d", offset, b.req_edge - a.last_rsp_edge));
      end

    // HASH COLLISIONS OF DIFFERENT ADDRESSES
    clusters.delay_min = 1;
    clusters.delay_max = 12;
    for (int round = 0; round < 6; round++) begin
      bit [39:0] base;
      base = fresh_addr();
      for (int i = 0; i < 8; i++) begin
        bit [39:0] addr;
        bit [7:0]  core;
        home_txn   t;
        addr = (i == 0 || (round % 2 == 1 && i % 3 == 0)) ? base : collide(base, 3 * i + round + 1);
        core = free_core(addr);
        if (i == 4) begin
          home_line line;
          bit [5:0] cluster;
          cluster = 6'(8 * round + i);
          while (cluster_busy(addr, cluster)) cluster++;
          line = new_line(addr, cluster, random_flips());
          send_line(line, cycle + random.range(0, 20));
          send(evict(line));
        end else begin
          bit [2:0] op;
          op = (i % 3 == 0) ? READ_SHARED : ((i % 3 == 1) ? READ_UNIQUE : UPGRADE);
          t = request(op, addr, core, random_sharers(3, core[7:2]), op != UPGRADE && random.chance(40),
                      6'(core[7:2] + 6'd9));
          t.data_delay = random.range(0, 10);
          send(t);
        end
        if (random.chance(60)) send(request(READ_SHARED, fresh_addr(), 8'(random.range(0, 255)), random_sharers(2, 6'd63)));
      end
      settle();
    end
  endtask

  // EVICTION RACES
  task automatic test_evict_race();
    home_line ahead [128];
    home_txn  cfg;
    int       start;
    max_cycles = 9000;
    clusters.delay_min = 1;
    clusters.delay_max = 3;

    // ONE EVICT AND ITS LINE, -2 TO +2 CYCLES APART
    for (int round = 0; round < 2; round++)
      for (int offset = -2; offset <= 2; offset++) begin
        home_line line;
        home_txn  e;
        int       base;
        line = new_line(fresh_addr(), 6'(10 + 8 * round + offset));
        e = evict(line);
        base = cycle + 6;
        send(e, base);
        send_line(line, base + offset);
        settle(300);
        if (line.sent_edge - e.req_edge != offset)
          score.fail($sformatf("bench: line offset %0d reached as %0d", offset, line.sent_edge - e.req_edge));
      end

    // PAIRS BACK TO BACK, AND FAR APART
    start = cycle + 6;
    for (int i = 0; i < 20; i++) begin
      home_line line;
      line = new_line(fresh_addr(), 6'(20 + i));
      send(evict(line), start + i);
      send_line(line, start + i + (i % 5) - 2);
    end
    settle();
    for (int i = 0; i < 4; i++) begin
      home_line line;
      home_txn  e;
      line = new_line(fresh_addr(), 6'(40 + i));
      e = evict(line);
      if (i % 2 == 0) begin
        send(e);
        send_line(line, cycle + 10 + 20 * i);
      end else begin
        send_line(line);
        send(e, cycle + 10 + 20 * i);
      end
    end
    settle();

    // FORWARD THEN EVICTION OF THE SAME LINE
    for (int v = 0; v < 3; v++) begin
      home_txn r;
      home_txn e;
      bit [5:0] owner;
      owner = 6'(12 + 16 * v);
      r = forward_read(v == 1 ? READ_UNIQUE : READ_SHARED, fresh_addr(), core_of(3 + v), 64'h0000_0400_0000_0000, owner);
      e = evict(r.line);
      if (v == 2) begin
        send_line(r.line);
        wait_cycles(30);
        send(r);
        send(e);
      end else begin
        send(r);
        send(e);
        send_line(r.line, cycle + (v == 0 ? 30 : 3));
      end
      settle();
    end

    // EVICTING OWNER ANSWERS A FORWARD AT ONCE
    // The owner's EVICT is taken and its line is in a slot before the forward reaches it. It answers
    // FWD_EVICTED at once, the read forwards from the slot, and the EVICT behind it drains the slot.
    for (int v = 0; v < 2; v++) begin
      home_txn r;
      home_txn e;
      r = forward_read(v == 0 ? READ_UNIQUE : READ_SHARED, fresh_addr(), core_of(v), v == 0 ? '0 : 64'h0000_0000_0002_0000,
                       6'd2 + 6'(16 * v));
      e = evict(r.line);
      send_line(r.line);
      send(r);
      send(e);
      wait_for(e, 200, "evicting owner");
      if (!r.line.sent || r.line.sent_edge >= r.fwd_probe_edge || e.req_edge >= r.fwd_probe_edge)
        score.fail($sformatf("bench: EVICT at edge %0d and line at edge %0d not both ahead of the forward at edge %0d",
                             e.req_edge, r.line.sent_edge, r.fwd_probe_edge));
      if (r.fwd_rsp_edge < 0 || r.fwd_rsp_edge - r.fwd_probe_edge > clusters.delay_max + 1)
        score.fail($sformatf("evicting owner answered the forward of edge %0d at edge %0d", r.fwd_probe_edge, r.fwd_rsp_edge));
      if (!r.cpl_seen || r.cpl_edge >= e.cpl_edge)
        score.fail($sformatf("%s did not complete ahead of the owner's EVICT", r.describe()));
      settle();
    end

    // LINE AND FWD_EVICTED -2 TO +2 CYCLES APART
    for (int offset = -2; offset <= 2; offset++) begin
      home_txn r;
      int      release_at;
      r = forward_read(READ_UNIQUE, fresh_addr(), core_of(50), 64'h0000_0000_0100_0000, 6'(16 + offset + 2));
      r.hold_mask[r.owner] = 1'b1;
      send(r);
      send(evict(r.line));
      wait_probes(r, 40);
      release_at = cycle + 6;
      r.release_edge = release_at;
      send_line(r.line, release_at + offset);
      settle(300);
      if (r.line.sent_edge - r.fwd_rsp_edge != offset)
        score.fail($sformatf("bench: line offset %0d from FWD_EVICTED reached as %0d", offset,
                             r.line.sent_edge - r.fwd_rsp_edge));
    end

    // ONE ADDRESS FROM TWO CLUSTERS, AND A SAME-HASH ADDRESS, IN THE BUFFER AT ONCE
    for (int v = 0; v < 2; v++) begin
      home_txn  r;
      home_line other;
      home_line alias_line;
      bit [39:0] addr;
      addr = fresh_addr();
      other = new_line(addr, 6'(33 + v));
      alias_line = new_line(collide(addr, 11), 6'(49 + v));
      r = forward_read(READ_SHARED, addr, core_of(2), '0, 6'(49 + v));
      send_line(other);
      send_line(alias_line);
      if (v == 1) send_line(r.line);
      wait_cycles(10);
      send(r);
      send(evict(r.line));
      send(evict(other));
      send(evict(alias_line));
      if (v == 0) send_line(r.line, cycle + 20);
      settle();
    end

    // LINES FAR AHEAD OF THEIR EVICTS, CONFIG QUEUED
    // The buffer fills twice, so the second time every slot is one that a drain has freed.
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 128; i++) begin
        ahead[i] = new_line(fresh_addr(), 6'((i + round) % 64), random_flips());
        send_line(ahead[i]);
      end
      start = cycle;
      while (data.queue.size() != 0 && cycle - start < 600) @(cycle_event);
      if (data.queue.size() != 0)
        score.fail($sformatf("home took only %0d of 128 lines ahead of their EVICTs", 128 - data.queue.size()));
      wait_cycles(40);
      if (data.credits != 0) score.fail($sformatf("%0d data credits outstanding with every slot full", data.credits));
      for (int i = 0; i < 4; i++) send(request(READ_SHARED, fresh_addr(), core_of(i), 64'h0000_0000_0001_0000));
      cfg = config_packet(4'hf, 0, 0, 0, 0, 0);
      apply_config(cfg, 400);
      for (int i = 0; i < 128; i++) send(evict(ahead[i]));
      settle();
      if (data.credits != 8) score.fail($sformatf("data ingress holds %0d credits with the buffer empty", data.credits));
    end

    for (int round = 0; round < 4; round++) parked_evicts(round);
    line_near_park();
    for (int b = 0; b < 6; b++) claim_by_index_bit(b);
    stray_after_claim();
    forward_from_every_entry();
  endtask

  // EIGHT EVICTS PARKED AT ONCE
  // The first address is kept clear of fresh_addr, and the other seven differ from it in one bit each, on seven
  // different hash bits. Three clusters share the eight, so every line that comes in meets parked keys of its own
  // cluster and keys one bit from its own address. A second cluster evicts each of the eight addresses as well, behind
  // the parked EVICT, and its line arrives first, while the parked row still waits. One more EVICT finds the rows
  // full and waits unparked.
  task automatic parked_evicts(int round);
    int        flip [8] = '{0, 0, 5, 13, 16, 26, 31, 39};
    int        order [8];
    home_line  parked [8];
    home_line  other [8];
    home_line  spare;
    bit [39:0] base;
    int        at;
    base = fresh_addr() | {12'h000, 14'h2a5, 14'h0000};
    for (int i = 0; i < 8; i++) begin
      parked[i] = new_line(i == 0 ? base : base ^ (40'd1 << flip[i]), 6'(36 + i % 3));
      send(evict(parked[i]));
    end
    for (int i = 0; i < 8; i++) begin
      other[i] = new_line(parked[i].addr, 6'(44 + i % 3));
      send(evict(other[i]));
    end
    spare = new_line(fresh_addr(), 6'd36);
    send(evict(spare));
    wait_cycles(30);

    // Arrival order: reversed with gaps, or even rows back to back and then odd ones
    for (int i = 0; i < 8; i++) order[i] = round < 2 ? 7 - i : (i < 4 ? 2 * i : 2 * (i - 4) + 1);

    // Each line is of the other kind than the one before it, and the next round of the same order swaps the kinds
    at = cycle + 2;
    for (int i = 0; i < 16; i++) begin
      home_line line;
      line = i < 8 ? other[order[i]] : parked[order[i - 8]];
      line.clean = (i + round) % 2;
      send_line(line, at);
      at += round < 2 ? 4 + i % 3 : (i % 8 < 4 ? 1 : 3);
    end
    spare.clean = round % 2 == 0;
    send_line(spare, at + 2);
    settle(600);
  endtask

  // A LINE AROUND THE SEARCH OF ITS EVICT
  // The line follows its EVICT by 0 to 12 cycles, which covers the compare cycle, the park cycle and the parked wait.
  // The line just ahead of it is of the other kind, so a kind captured in the wrong cycle shows on the drain.
  task automatic line_near_park();
    for (int offset = 0; offset <= 12; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        home_line ahead;
        home_line line;
        home_txn  e;
        int       base;
        ahead = new_line(fresh_addr(), 6'(50 + kind));
        ahead.clean = !kind;
        line = new_line(fresh_addr(), 6'd52);
        line.clean = kind;
        e = evict(line);
        base = cycle + 6;
        send_line(ahead, base - 3);
        send(e, base);
        send_line(line, base + offset);
        send(evict(ahead), base + offset + 6);
        settle(300);
        if (line.sent_edge - e.req_edge != offset)
          score.fail($sformatf("bench: line %0d cycles after its EVICT reached as %0d", offset,
                               line.sent_edge - e.req_edge));
      end
  endtask

  // CLAIMS FOR ENTRIES WITH ONE INDEX BIT SET
  // Reads hold the lowest entries. The first eight entries with bit b of their index set are freed first and taken by
  // EVICTs that park, and then the rest are freed and taken by EVICTs that find the rows full and wait unparked, among
  // them every entry the first eight would name with bit b clear. The claims of the parked eight must leave the
  // others waiting for their own lines.
  task automatic claim_by_index_bit(int b);
    home_txn  holders [$];
    home_line parked [$];
    home_line waiting [$];
    int       count;
    int       picked;
    bit [63:0] first;
    first = '0;
    picked = 0;
    for (int e = 0; e < 64 && picked < 8; e++)
      if (e[b]) begin
        first[e] = 1'b1;
        picked++;
        count = e + 1;
      end
    for (int i = 0; i < count; i++) begin
      home_txn t;
      t = request(READ_SHARED, fresh_addr(), core_of(i % 16), 64'd1 << (16 + i % 16));
      t.hold_mask[16 + i % 16] = 1'b1;
      holders.push_back(t);
      send(t);
    end
    foreach (holders[i]) wait_probes(holders[i], 300);
    foreach (holders[i])
      if (holders[i].entry != i)
        score.fail($sformatf("bench: %s holds entry %0d, not %0d", holders[i].describe(), holders[i].entry, i));

    // Parked eight
    foreach (holders[i]) if (first[i]) holders[i].release_edge = cycle + 2;
    foreach (holders[i]) if (first[i]) wait_for(holders[i], 200, "read holding an entry");
    wait_cycles(6);
    for (int i = 0; i < 8; i++) begin
      parked.push_back(new_line(fresh_addr(), 6'(40 + i)));
      send(evict(parked[i]));
    end
    wait_cycles(30);

    // Unparked rest
    foreach (holders[i]) if (!first[i]) holders[i].release_edge = cycle + 2;
    foreach (holders[i]) wait_for(holders[i], 200, "read holding an entry");
    wait_cycles(6);
    for (int i = 0; i < count - 8; i++) begin
      waiting.push_back(new_line(fresh_addr(), 6'(48 + i % 16)));
      send(evict(waiting[i]));
    end
    wait_cycles(30);
    foreach (parked[i]) send_line(parked[i], cycle + 2 + 2 * i);
    wait_cycles(40);
    foreach (waiting[i]) send_line(waiting[i], cycle + 2 + i);
    settle(600);
  endtask

  // STRAY FWD_EVICTED TO THE ENTRY OF A CLAIMED EVICT
  // Reads hold the entries below k, so the EVICT takes entry k, parks and gets its line from the wait rows. After its
  // WB_DONE the same cluster has a new line of the address in a slot, and a stray FWD_EVICTED names the free entry k.
  // Home must drop it. An entry that still looked parked and short of a line would search, find the new line and drain
  // it for the old EVICT. Every seventh entry is tried, with a long timeout so that the reads wait without expiring.
  task automatic stray_after_claim();
    home_txn holders [$];
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 255));
    for (int k = 0; k < 64; k += 7) begin
      home_line first;
      home_line again;
      home_txn  e;
      bit [5:0] cluster;
      cluster = 6'(32 + k % 32);
      while (holders.size() < k) begin
        home_txn t;
        int      i;
        i = holders.size();
        t = request(READ_SHARED, fresh_addr(), core_of(i % 16), 64'd1 << (16 + i % 16));
        t.hold_mask[16 + i % 16] = 1'b1;
        holders.push_back(t);
        send(t);
        wait_probes(t, 40);
        if (t.entry != i) score.fail($sformatf("bench: %s holds entry %0d, not %0d", t.describe(), t.entry, i));
      end

      first = new_line(fresh_addr(), cluster);
      e = evict(first);
      send(e);
      wait_cycles(20);
      send_line(first);
      wait_for(e, 100, "parked EVICT");

      again = new_line(first.addr, cluster);
      send_line(again);
      wait_cycles(8);
      clusters.inject(int'(cluster[5:4]), k, 2'd2, cluster, cycle + 2);
      wait_cycles(20);
      if (again.drained) score.fail($sformatf("%s drained after a stray FWD_EVICTED for free entry %0d", again.describe(), k));
      e = evict(again);
      send(e);
      wait_for(e, 100, "EVICT after a stray FWD_EVICTED");
    end
    foreach (holders[i]) holders[i].release_edge = cycle + 2;
    settle();
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 64));
  endtask

  // A FORWARD FROM THE BUFFER OUT OF EVERY ENTRY
  // Sixty-four reads fill the tracker in order, and each owner answers FWD_EVICTED while one sharer keeps its INV
  // answer back. Every entry therefore stores the slot that its search found and reads it back when the sharer
  // answers. The lines enter the buffer in a shuffled order, so a slot number does not follow its entry number.
  task automatic forward_from_every_entry();
    home_txn reads [64];
    int      start;
    for (int k = 0; k < 64; k++) begin
      bit [5:0]  owner;
      bit [5:0]  sharer;
      bit [63:0] sharers;
      owner = 6'((5 * k + 3) % 64);
      sharer = owner ^ 6'd33;
      sharers = 64'd1 << sharer;
      reads[k] = forward_read(k % 2 ? READ_UNIQUE : READ_SHARED, fresh_addr(), core_of(int'(owner ^ 6'd18)), sharers, owner);
      reads[k].hold_mask = sharers;
    end
    for (int j = 0; j < 64; j++) send_line(reads[(23 * j + 5) % 64].line);
    while (data.queue.size() != 0) @(cycle_event);
    wait_cycles(4);

    foreach (reads[k]) send(reads[k]);
    foreach (reads[k]) wait_probes(reads[k], 300);
    start = cycle;
    foreach (reads[k])
      while (reads[k].fwd_rsp_edge < 0 && cycle - start < 100) @(cycle_event);
    foreach (reads[k]) begin
      if (reads[k].entry != k)
        score.fail($sformatf("bench: %s holds entry %0d, not %0d", reads[k].describe(), reads[k].entry, k));
      if (reads[k].fwd_rsp_edge < 0)
        score.fail($sformatf("bench: no FWD_EVICTED for %s while its sharer was held", reads[k].describe()));
    end

    foreach (reads[k]) reads[k].release_edge = cycle + 2;
    foreach (reads[k]) wait_for(reads[k], 300, "read held by its sharer");
    foreach (reads[k]) begin
      if (!reads[k].fwd_out_seen)
        score.fail($sformatf("entry %0d: %s was not served from the buffer", k, reads[k].describe()));
      if (reads[k].fwd_rsp_edge >= reads[k].last_rsp_edge)
        score.fail($sformatf("bench: FWD_EVICTED was the last response of %s", reads[k].describe()));
    end
    foreach (reads[k]) send(evict(reads[k].line));
    settle();
  endtask

  // ECC
  function automatic int position_of(int codeword_bit);
    home_secded::build();
    if (codeword_bit < 64) return home_secded::data_position[codeword_bit];
    if (codeword_bit < 71) return 1 << (codeword_bit - 64);
    return 0;
  endfunction

  task automatic ecc_line(bit [575:0] flips, int index, bit forward);
    bit [5:0] cluster;
    cluster = 6'(index % 64);
    if (forward) begin
      home_txn r;
      r = forward_read(READ_UNIQUE, fresh_addr(), core_of((index + 32) % 64), '0, cluster);
      r.line.fill(random.bits512(), flips);
      send_line(r.line);
      send(r);
      send(evict(r.line));
    end else begin
      home_line line;
      line = new_line(fresh_addr(), cluster, flips);
      send_line(line);
      send(evict(line));
    end
  endtask

  task automatic test_ecc();
    int index;
    max_cycles = 6000;
    clusters.delay_min = 1;
    clusters.delay_max = 3;
    index = 0;

    // SINGLE ERRORS AT EVERY BIT OF EVERY WORD
    for (int b = 0; b < 72; b++) begin
      bit [575:0] flips;
      flips = '0;
      for (int k = 0; k < 8; k++) flips |= bit_mask(k, (b + 9 * k) % 72);
      ecc_line(flips, index, b % 9 == 4);
      index++;
    end
    settle();

    // DOUBLE ERRORS IN EACH WORD AND CHECK BYTE
    for (int k = 0; k < 8; k++) begin
      bit [575:0] flips;
      int         first;
      int         second;
      first = random.range(0, 63);
      second = (first + random.range(1, 63)) % 64;
      flips = '0;
      flips |= bit_mask(k, first);
      flips |= bit_mask(k, second);
      ecc_line(flips, index, k == 3);
      index++;
      first = random.range(64, 71);
      second = 64 + (first - 64 + random.range(1, 7)) % 8;
      flips = '0;
      flips |= bit_mask(k, first);
      flips |= bit_mask(k, second);
      ecc_line(flips, index, 0);
      index++;
      flips = '0;
      flips |= bit_mask(k, random.range(0, 63));
      flips |= bit_mask(k, random.range(64, 71));
      ecc_line(flips, index, 0);
      index++;
      flips = '0;
      for (int j = 0; j < 8; j++) flips |= bit_mask(j, random.range(0, 71));
      flips ^= bit_mask(k, (k * 11 + 5) % 72);
      flips ^= bit_mask(k, (k * 11 + 40) % 72);
      ecc_line(flips, index, k == 6);
      index++;
    end
    settle();

    // THREE ERRORS IN ONE WORD, SYNDROME ABOVE 71 OR NOT
    for (int i = 0; i < 16; i++) begin
      bit [575:0] flips;
      int         bits [3];
      int         syndrome;
      int         word;
      word = i % 8;
      do begin
        bits[0] = random.range(0, 71);
        bits[1] = random.range(0, 71);
        bits[2] = random.range(0, 71);
        syndrome = position_of(bits[0]) ^ position_of(bits[1]) ^ position_of(bits[2]);
      end while (bits[0] == bits[1] || bits[1] == bits[2] || bits[0] == bits[2] || ((syndrome > 71) != (i < 8)));
      flips = '0;
      for (int j = 0; j < 3; j++) flips |= bit_mask(word, bits[j]);
      ecc_line(flips, index, i == 2 || i == 12);
      index++;
    end
    settle();
  endtask

  // CREDITS
  task automatic test_credits();
    home_txn fwd [$];
    home_txn drains [$];
    int      start;
    bit      done;
    max_cycles = 9000;
    clusters.delay_min = 1;
    clusters.delay_max = 4;

    // COMPLETION CREDITS WITHHELD
    cpl_sink.withhold = 1;
    for (int i = 0; i < 30; i++)
      send(request(READ_SHARED, fresh_addr(), core_of(i), i % 3 == 0 ? random_sharers(3, 6'(i)) : '0));
    wait_cycles(150);
    expect_saturated(cpl_sink, 16, "completion starvation");
    cpl_sink.withhold = 0;
    settle();

    // PROBE CREDITS WITHHELD ON ONE PORT
    for (int q = 0; q < 4; q++) begin
      probe_sink[q].withhold = 1;
      for (int i = 0; i < 24; i++) begin
        bit [7:0] core;
        core = core_of(random.range(0, 63));
        send(request(READ_UNIQUE, fresh_addr(), core, one_per_quadrant(i, core[7:2])));
      end
      wait_cycles(150);
      expect_saturated(probe_sink[q], 16, "probe starvation");
      for (int p = 0; p < 4; p++)
        if (p != q && probe_sink[p].transfers == 0) score.fail($sformatf("probe port %0d idle", p));
      probe_sink[q].withhold = 0;
      settle();
    end

    // FORWARD CREDITS WITHHELD WHILE DRAINS FLOW
    forward_sink.withhold = 1;
    for (int i = 0; i < 12; i++) begin
      home_txn r;
      r = forward_read(READ_SHARED, fresh_addr(), core_of(40 + i), '0, 6'(i));
      send_line(r.line);
      fwd.push_back(r);
    end
    wait_cycles(20);
    foreach (fwd[i]) send(fwd[i]);
    wait_cycles(60);
    for (int i = 0; i < 20; i++) begin
      home_line line;
      home_txn  e;
      line = new_line(fresh_addr(), 6'(20 + i));
      e = evict(line);
      send_line(line);
      send(e);
      drains.push_back(e);
    end
    start = cycle;
    do begin
      @(cycle_event);
      done = 1;
      foreach (drains[i]) if (!drains[i].cpl_seen) done = 0;
    end while (!done && cycle - start < 300);
    if (!done) score.fail("drains stalled while forward credits were withheld");
    expect_saturated(forward_sink, 8, "forward starvation");
    forward_sink.withhold = 0;
    foreach (fwd[i]) send(evict(fwd[i].line));
    settle();

    // DRAIN CREDITS WITHHELD WHILE FORWARDS FLOW
    // The lines are in before their EVICTs, so the EVICTs beyond the drain credits and the drain queue
    // find their lines while the queue is full.
    fwd.delete();
    drains.delete();
    drain_sink.withhold = 1;
    for (int i = 0; i < 20; i++) begin
      home_line line;
      line = new_line(fresh_addr(), 6'(30 + i));
      send_line(line);
      drains.push_back(evict(line));
    end
    wait_cycles(40);
    foreach (drains[i]) send(drains[i]);
    wait_cycles(60);
    for (int i = 0; i < 10; i++) begin
      home_txn r;
      r = forward_read(READ_UNIQUE, fresh_addr(), core_of(i), '0, 6'(50 + i));
      send_line(r.line);
      fwd.push_back(r);
    end
    wait_cycles(20);
    foreach (fwd[i]) send(fwd[i]);
    start = cycle;
    do begin
      @(cycle_event);
      done = 1;
      foreach (fwd[i]) if (!fwd[i].cpl_seen) done = 0;
    end while (!done && cycle - start < 300);
    if (!done) score.fail("forwards stalled while drain credits were withheld");
    expect_saturated(drain_sink, 8, "drain starvation");
    begin
      int finished;
      finished = 0;
      foreach (drains[i]) if (drains[i].cpl_seen) finished++;
      if (finished > 8) score.fail($sformatf("%0d EVICTs completed on 8 drain credits", finished));
    end
    drain_sink.withhold = 0;
    foreach (fwd[i]) send(evict(fwd[i].line));
    settle();

    // FORWARD FIRST WHEN BOTH CLASSES GET A CREDIT IN ONE CYCLE
    fwd.delete();
    forward_sink.withhold = 1;
    drain_sink.withhold = 1;
    for (int i = 0; i < 9; i++) begin
      home_txn  r;
      home_line line;
      r = forward_read(READ_UNIQUE, fresh_addr(), core_of(i + 20), '0, 6'(i));
      send_line(r.line);
      fwd.push_back(r);
      line = new_line(fresh_addr(), 6'(40 + i));
      send_line(line);
      send(evict(line));
    end
    wait_cycles(20);
    foreach (fwd[i]) send(fwd[i]);
    start = cycle;
    while ((forward_sink.held < 8 || drain_sink.held < 8) && cycle - start < 300) @(cycle_event);
    wait_cycles(40);
    expect_saturated(forward_sink, 8, "forward before drain");
    expect_saturated(drain_sink, 8, "forward before drain");
    begin
      int forwards_before;
      int drains_before;
      forwards_before = forward_sink.transfers;
      drains_before = drain_sink.transfers;
      forward_sink.withhold = 0;
      drain_sink.withhold = 0;
      start = cycle;
      while (forward_sink.transfers == forwards_before && drain_sink.transfers == drains_before && cycle - start < 50)
        @(cycle_event);
      if (forward_sink.transfers == forwards_before)
        score.fail("a drain left before the forward that got its credit in the same cycle");
    end
    foreach (fwd[i]) send(evict(fwd[i].line));
    settle();

    // TRACKER FULL, THEN ANSWERED
    // All four responses of an entry in one cycle first, then port by port with the port that answers
    // last rotating, so that a response counted for the wrong entry completes an entry early.
    fill_and_answer(-1);
    if (clusters.four_to_one == 0) score.fail("bench: no cycle with four responses to one entry");
    for (int rotation = 0; rotation < 4; rotation++) fill_and_answer(rotation);

    // EVERY EGRESS WITHHELD, THEN RETURNED IN ONE CYCLE
    for (int i = 0; i < 8; i++) sink_of(i).withhold = 1;
    build_pool(4);
    for (int i = 0; i < 40; i++) random_request(0, 0, 50);
    wait_cycles(150);
    release_deferred(1);
    release_credits();
    settle();
  endtask

  // Every entry holds a read with one INV per quadrant, with a few more requests queued behind the
  // full tracker. Responses wait for release at base, or at base plus a step per answering port.
  task automatic fill_and_answer(int rotation);
    home_txn   held [$];
    home_txn   extra [$];
    bit [63:0] entries;
    int        base;
    for (int i = 0; i < 64; i++) begin
      home_txn  t;
      bit [7:0] core;
      core = core_of(random.range(0, 63));
      t = request(i % 2 ? READ_UNIQUE : READ_SHARED, fresh_addr(), core, one_per_quadrant(i + rotation, core[7:2]));
      t.hold_mask = '1;
      held.push_back(t);
      send(t);
    end
    for (int i = 0; i < 4; i++) begin
      bit [7:0] core;
      core = core_of(random.range(0, 63));
      extra.push_back(request(UPGRADE, fresh_addr(), core, one_per_quadrant(i, core[7:2])));
      send(extra[i]);
    end
    foreach (held[i]) wait_probes(held[i], 300);
    entries = '0;
    foreach (held[i]) if (held[i].entry >= 0 && held[i].entry < 64) entries[held[i].entry] = 1'b1;
    if (entries != '1) score.fail($sformatf("bench: 64 held reads use entries %h", entries));

    // NOTHING MORE TAKEN WHILE EVERY ENTRY WAITS
    wait_cycles(4);
    begin
      int ready_cycles;
      ready_cycles = 0;
      for (int i = 0; i < 30; i++) begin
        if (req_ready !== 1'b0) ready_cycles++;
        @(cycle_event);
      end
      if (ready_cycles != 0)
        score.fail($sformatf("req_ready high in %0d of 30 cycles with every tracker entry waiting for responses", ready_cycles));
    end
    foreach (held[i]) if (held[i].cpl_seen) score.fail($sformatf("%s completed without its responses", held[i].describe()));

    base = cycle + 4;
    foreach (held[i]) held[i].release_edge = base;
    if (rotation >= 0)
      foreach (clusters.pending[i]) begin
        home_response r;
        r = clusters.pending[i];
        if (r.txn != null && r.txn.hold_mask != 0 && r.txn.release_edge == base)
          r.hold_until = base + 40 * ((r.port + r.txn.entry + rotation) % 4);
      end
    settle();
  endtask

  // TIMEOUT
  task automatic test_timeout();
    home_txn  late;
    home_txn  a;
    home_txn  b;
    home_txn  c;
    home_txn  r;
    home_txn  e;
    home_line line;
    bit [39:0] addr;
    max_cycles = 16000;
    clusters.delay_min = 1;
    clusters.delay_max = 3;
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 2));

    // ONE RESPONSE NEVER COMES IN TIME
    late = request(READ_UNIQUE, fresh_addr(), core_of(3), 64'h0000_0008_0004_0000);
    late.hold_mask[35] = 1'b1;
    late.expect_timeout = 1;
    send(late);
    wait_for(late, 150, "timeout");

    // ENTRIES CHURN WHILE THE LATE RESPONSE IS OWED
    for (int i = 0; i < 150; i++) begin
      bit [63:0] sharers;
      sharers = '0;
      sharers[(i * 5 + 16) % 64] = 1'b1;
      send(request(READ_SHARED, fresh_addr(), core_of((i * 5 + 1) % 64), sharers));
    end
    settle();
    late.release_edge = cycle + 1;
    settle();

    // STRAY RESPONSES: THE SAME ENTRY AGAIN AND FREE ENTRIES
    clusters.inject(1, late.entry, 2'd0, 6'd18, cycle + 2);
    clusters.inject(2, 0, 2'd0, 6'd33, cycle + 3);
    clusters.inject(3, 95, 2'd1, 6'd50, cycle + 4);
    clusters.inject(0, 47, 2'd2, 6'd2, cycle + 4);
    wait_cycles(20);
    for (int i = 0; i < 40; i++) begin
      bit [7:0] core;
      core = core_of(random.range(0, 63));
      send(request(READ_UNIQUE, fresh_addr(), core, random_sharers(4, core[7:2])));
    end
    settle();

    // CHAIN BEHIND A TIMED-OUT ENTRY
    addr = fresh_addr();
    a = request(READ_UNIQUE, addr, core_of(5), 64'h0000_0000_0010_0000);
    a.hold_mask = '1;
    a.expect_timeout = 1;
    b = request(READ_SHARED, addr, core_of(22), 64'h0000_0100_0000_0000);
    c = request(UPGRADE, collide(addr, 9), core_of(41), 64'h1000_0000_0000_0020);
    send(a);
    send(b);
    send(c);
    wait_for(c, 300, "chain after timeout");
    a.release_edge = cycle + 1;
    settle();

    // PROBE QUEUED PAST THE TIMEOUT
    // Sixteen reads use up the credits of the withheld port 1, so the second probe of the next read waits in the
    // quadrant 1 queue while the read times out. That probe still leaves once the credits return, so the entry must
    // stay out of the pool until it is answered, and the read after it takes another entry.
    probe_sink[1].withhold = 1;
    for (int i = 0; i < 16; i++) begin
      home_txn t;
      t = request(READ_SHARED, fresh_addr(), core_of(32 + i), 64'd1 << (16 + i));
      send(t);
      wait_for(t, 100, "read on withheld port 1");
    end
    a = request(READ_UNIQUE, fresh_addr(), core_of(40), (64'd1 << 6) | (64'd1 << 23));
    a.expect_timeout = 1;
    send(a);
    wait_for(a, 100, "timeout with a probe queued");
    b = request(READ_SHARED, fresh_addr(), core_of(41), 64'd1 << 9);
    send(b);
    wait_for(b, 100, "read after a timeout with a probe queued");
    probe_sink[1].withhold = 0;
    settle();

    // THREE UNITS
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 3));
    a = request(READ_SHARED, fresh_addr(), core_of(61), 64'h0000_0001_0000_0002);
    a.hold_mask[32] = 1'b1;
    a.expect_timeout = 1;
    send(a);
    wait_for(a, 200, "timeout at three units");
    a.release_edge = cycle + 5;
    settle();

    // OWNER IN A DISABLED QUADRANT
    apply_config(config_packet(4'b1011, 0, 0, 0, 0, 64));
    addr = fresh_addr();
    send(request(READ_SHARED, addr, core_of(3), 64'h0004_0000_0010_0020, 1, 6'd40));
    send(request(READ_UNIQUE, collide(addr, 13), core_of(7), 64'h0004_0010_0000_0020, 1, 6'd21));
    send(request(UPGRADE, fresh_addr(), core_of(3), 64'h1000_0100_0010_0000, 1, 6'd40));
    r = forward_read(READ_UNIQUE, fresh_addr(), core_of(8), '0, 6'd45);
    send_line(r.line);
    send(r);
    send(evict(r.line));
    settle();
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 0));
    for (int i = 0; i < 10; i++) send(request(READ_SHARED, fresh_addr(), core_of(i), 64'h0000_1100_0000_0000));
    settle();

    // EVERY ENTRY TIMES OUT WAITING FOR RESPONSES, SHORTEST TIMEOUT
    timeout_fill(1);

    // A WAIT FOR A LINE NEVER TIMES OUT
    // Entries whose responses are all in wait five timeout periods for their lines and then complete
    // normally, so no line is left in a slot that nothing drains.
    begin
      home_txn  waiting [$];
      home_line lines [$];
      int       period;
      apply_config(config_packet(4'hf, 0, 0, 0, 0, 6));
      period = 16 * 6;

      // EVICT ACTIVE LONG BEFORE ITS LINE
      line = new_line(fresh_addr(), 6'd30);
      e = evict(line);
      send(e);
      wait_cycles(5 * period);
      if (e.cpl_seen) score.fail($sformatf("%s completed with status %0d before its line was sent", e.describe(), e.cpl_status));
      send_line(line);
      wait_for(e, 100, "EVICT whose line came late");
      settle();

      // FORWARD ANSWERED FWD_EVICTED LONG BEFORE THE OWNER'S LINE
      r = forward_read(READ_SHARED, fresh_addr(), core_of(9), 64'h0000_0000_0100_0000, 6'd44);
      e = evict(r.line);
      send(r);
      send(e);
      wait_cycles(5 * period);
      if (r.n_rsp != r.n_expected) score.fail($sformatf("bench: %s has %0d of %0d responses", r.describe(), r.n_rsp, r.n_expected));
      if (r.cpl_seen) score.fail($sformatf("%s completed with status %0d before the owner's line was sent", r.describe(), r.cpl_status));
      send_line(r.line);
      wait_for(e, 100, "forward whose line came late");
      settle();

      // EVERY ENTRY WAITS FOR A LINE
      // EVICTs and reads answered FWD_EVICTED alternate, and the owners' EVICTs queue behind the full
      // tracker. The lines come long after any timeout would have fired.
      for (int i = 0; i < 64; i++) begin
        if (i % 2 == 0) begin
          line = new_line(fresh_addr(), 6'(i), random_flips());
          waiting.push_back(evict(line));
          lines.push_back(line);
        end else begin
          r = forward_read(i % 4 == 1 ? READ_SHARED : READ_UNIQUE, fresh_addr(), core_of((i + 32) % 64),
                           i % 8 == 3 ? one_per_quadrant(i, 6'((i + 32) % 64)) : '0, 6'(i));
          waiting.push_back(r);
          lines.push_back(r.line);
        end
        send(waiting[i]);
      end
      foreach (waiting[i]) if (waiting[i].op != EVICT) send(evict(waiting[i].line));
      foreach (waiting[i]) wait_probes(waiting[i], 300);
      wait_cycles(5 * period);
      foreach (waiting[i])
        if (waiting[i].cpl_seen)
          score.fail($sformatf("%s completed with status %0d before its line was sent", waiting[i].describe(),
                               waiting[i].cpl_status));
      foreach (lines[i]) send_line(lines[i]);
      settle();
      begin
        int normal;
        normal = 0;
        foreach (waiting[i])
          if (waiting[i].cpl_seen && waiting[i].cpl_status == (waiting[i].op == EVICT ? 4'd1 : 4'd0)) normal++;
        if (normal != 64) score.fail($sformatf("%0d of 64 entries waiting for a line completed normally", normal));
      end
    end

    chain_past_timeout();
    chain_behind_line_wait();

    // LONGEST TIMEOUT
    timeout_fill(255);
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 64));
  endtask

  // A CHAIN MUCH LONGER THAN THE TIMEOUT
  // Twelve clusters read one line in turn. Every probe is answered 20 cycles after it leaves, so each
  // request in the chain is done about 25 cycles after it becomes active, and the last one is taken
  // some 300 cycles before it completes. The timeout field is 3 (32 to 64 cycles), because with 2
  // the earliest legal expiry, 16 cycles after activation, comes before the answers. A thirteenth
  // read at the end of the chain has one sharer that never answers in time, so it must time out in
  // the window that starts when its predecessor is done.
  task automatic chain_past_timeout();
    home_txn   chain [$];
    home_txn   last;
    bit [39:0] addr;
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 3));
    clusters.delay_min = 20;
    clusters.delay_max = 20;
    addr = fresh_addr();
    for (int i = 0; i < 12; i++) begin
      home_txn t;
      t = request(READ_UNIQUE, addr, core_of(2 + 4 * i), 64'd1 << (3 + 4 * i));
      chain.push_back(t);
      send(t);
    end
    last = request(READ_UNIQUE, addr, core_of(50), 64'd1 << 51);
    last.hold_mask[51] = 1'b1;
    last.expect_timeout = 1;
    send(last);
    wait_for(last, 800, "timeout at the end of a chain");
    $display("chain past the timeout: read at the end taken at edge %0d, %s, ERR_TIMEOUT at edge %0d",
             last.req_edge, score.describe_activation(last), last.cpl_edge);
    last.release_edge = cycle + 1;
    settle();
    foreach (chain[i]) begin
      bit [1:0] source;
      source = i == 0 ? home_ref_model::SOURCE_MEMORY : home_ref_model::SOURCE_OWNER;
      if (!chain[i].cpl_seen || chain[i].cpl_status != home_ref_model::OK || chain[i].cpl_source != source)
        score.fail($sformatf("chain past the timeout: %s completed with status %0d source %0d, expected status 0 source %0d",
                             chain[i].describe(), chain[i].cpl_status, chain[i].cpl_source, source));
      if (i > 0 && chain[i].cpl_edge <= chain[i - 1].cpl_edge)
        score.fail($sformatf("chain past the timeout: %s completed at edge %0d, not after %s at edge %0d",
                             chain[i].describe(), chain[i].cpl_edge, chain[i - 1].describe(), chain[i - 1].cpl_edge));
    end
    if (chain[11].cpl_edge - chain[11].req_edge < 3 * 64)
      score.fail($sformatf("bench: the last request of the chain took only %0d cycles", chain[11].cpl_edge - chain[11].req_edge));
    $display("chain past the timeout: last request taken at edge %0d, completed at edge %0d",
             chain[11].req_edge, chain[11].cpl_edge);
    clusters.delay_min = 1;
    clusters.delay_max = 3;
  endtask

  // A CHAIN BEHIND A READ THAT WAITS FOR ITS LINE
  // The owner answers FWD_EVICTED 48 cycles before its line arrives. A read of the same hash waits
  // behind that read, which is done only once it has the line, so the timeout of 6 units (80 to 112
  // cycles) starts after the line. The waiting read's one sharer answers after its ERR_TIMEOUT.
  task automatic chain_behind_line_wait();
    home_txn r;
    home_txn behind;
    int      start;
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 6));
    r = forward_read(READ_SHARED, fresh_addr(), core_of(9), '0, 6'd44);
    behind = request(READ_UNIQUE, collide(r.addr, 11), core_of(12), 64'd1 << 27);
    behind.hold_mask[27] = 1'b1;
    behind.expect_timeout = 1;
    send(r);
    send(behind);
    send(evict(r.line));
    start = cycle;
    while ((r.req_edge < 0 || r.n_rsp < r.n_expected) && cycle - start < 200) @(cycle_event);
    wait_cycles(48);
    if (r.cpl_seen) score.fail($sformatf("%s completed with status %0d before the owner's line was sent", r.describe(), r.cpl_status));
    send_line(r.line);
    wait_for(behind, 400, "timeout behind a read that waited for its line");
    $display("chain behind a line wait: FWD_EVICTED at edge %0d, line in at edge %0d, read behind %s, ERR_TIMEOUT at edge %0d",
             r.fwd_rsp_edge, r.line.sent_edge, score.describe_activation(behind), behind.cpl_edge);
    behind.release_edge = cycle + 1;
    settle();
  endtask

  // Every entry holds a request whose responses come only after its timeout, so each must time out
  // in its own window and stay out of the free pool until the late responses arrive.
  task automatic timeout_fill(int units);
    home_txn held [$];
    apply_config(config_packet(4'hf, 0, 0, 0, 0, units));
    for (int i = 0; i < 64; i++) begin
      home_txn  t;
      bit [7:0] core;
      bit [5:0] owner;
      core = core_of(random.range(0, 63));
      owner = core[7:2] + 6'(random.range(1, 63));
      if (i % 4 == 3)
        t = request(UPGRADE, fresh_addr(), core, one_per_quadrant(i, core[7:2]));
      else
        t = request(i % 4 == 1 ? READ_SHARED : READ_UNIQUE, fresh_addr(), core, random_sharers(4, core[7:2]), i % 2 == 0,
                    owner);
      if (t.owner_valid == 0 && t.sharers == 0) t.sharers[6'(core[7:2] + 6'd1)] = 1'b1;
      t.hold_mask = '1;
      t.expect_timeout = 1;
      held.push_back(t);
      send(t);
    end
    foreach (held[i]) wait_for(held[i], 16 * units + 300, "timeout in a full tracker");
    foreach (held[i]) held[i].release_edge = cycle + 1 + i % 8;
    settle();
  endtask

  // CONFIG
  task automatic saturate_probes(int q, int limit, bit [3:0] enables);
    probe_sink[q].withhold = 1;
    for (int i = 0; i < limit + 6; i++) begin
      bit [7:0]  core;
      bit [63:0] sharers;
      core = core_of(random.range(0, 63));
      sharers = one_per_quadrant(i, core[7:2]);
      send(request(READ_UNIQUE, fresh_addr(), core, sharers));
    end
    wait_cycles(80);
    expect_saturated(probe_sink[q], limit, "probe limit");
    probe_sink[q].withhold = 0;
    settle();
  endtask

  task automatic saturate_data(bit forward, int limit);
    home_txn fwd [$];
    if (forward) forward_sink.withhold = 1;
    else drain_sink.withhold = 1;
    for (int i = 0; i < limit + 3; i++) begin
      if (forward) begin
        home_txn r;
        r = forward_read(READ_SHARED, fresh_addr(), core_of(i + 30), '0, 6'(i));
        send_line(r.line);
        send(r);
        fwd.push_back(r);
      end else begin
        home_line line;
        line = new_line(fresh_addr(), 6'(i + 10));
        send_line(line);
        send(evict(line));
      end
    end
    wait_cycles(80);
    expect_saturated(forward ? forward_sink : drain_sink, limit, "data limit");
    forward_sink.withhold = 0;
    drain_sink.withhold = 0;
    foreach (fwd[i]) send(evict(fwd[i].line));
    settle();
  endtask

  task automatic timeout_once(int units);
    home_txn t;
    t = request(READ_UNIQUE, fresh_addr(), core_of(6), 64'h0000_0002_0000_0000);
    t.hold_mask = '1;
    t.expect_timeout = 1;
    send(t);
    wait_for(t, 16 * units + 100, "timeout");
    t.release_edge = cycle + 3;
    settle();
  endtask

  task automatic test_config();
    home_txn cfg;
    max_cycles = 9000;
    clusters.delay_min = 2;
    clusters.delay_max = 12;
    build_pool(6);

    // CONFIG UNDER TRAFFIC WHILE PROBE CREDITS ARE OUT
    for (int i = 0; i < 40; i++) random_request(0, 0, 40);
    cfg = config_packet(4'hf, 3, 2, 1, 2, 4);
    send(cfg);
    for (int i = 0; i < 30; i++) random_request(0, 0, 40);
    while (cfg.req_edge < 0) @(cycle_event);
    probe_sink[0].withhold = 1;
    wait_cycles(80);
    probe_sink[0].withhold = 0;
    release_deferred(1);
    settle();
    if (!cfg.cpl_seen) score.fail("CONFIG never completed");

    // NEW LIMITS REACHED EXACTLY
    saturate_probes(1, 3, 4'hf);
    cpl_sink.withhold = 1;
    for (int i = 0; i < 6; i++) send(request(READ_SHARED, fresh_addr(), core_of(i)));
    wait_cycles(60);
    expect_saturated(cpl_sink, 2, "completion limit");
    cpl_sink.withhold = 0;
    settle();
    saturate_data(1, 1);
    saturate_data(0, 2);
    timeout_once(4);

    // ZERO FIELDS KEEP THEIR VALUES, ENABLES ARE ALWAYS WRITTEN
    apply_config(config_packet(4'b0101, 0, 0, 0, 0, 0));
    saturate_probes(2, 3, 4'b0101);
    timeout_once(4);
    for (int i = 0; i < 20; i++) random_request(0, 0, 40);
    release_deferred(1);
    settle();

    // DEFAULTS BACK, UNDER TRAFFIC
    for (int i = 0; i < 20; i++) random_request(0, 0, 40);
    apply_config(config_packet(4'hf, 16, 16, 8, 8, 64));
    release_deferred(1);
    settle();
    saturate_probes(3, 16, 4'hf);
    saturate_data(0, 8);

    // CONFIG HELD BY ONE EGRESS CREDIT
    // One port or class keeps its credits after its traffic has finished, so the CONFIG waits for
    // nothing else. It must not apply before the credits are back, and the new limit holds after it.
    for (int i = 0; i < 7; i++) begin
      home_credit_sink sink;
      home_txn         work [$];
      sink = sink_of(i);
      sink.withhold = 1;
      for (int k = 0; k < 3; k++) begin
        bit [7:0]  core;
        bit [63:0] sharers;
        core = core_of(40 + k);
        if (i < 4) begin
          sharers = '0;
          sharers[i * 16 + 3 + 4 * k] = 1'b1;
          work.push_back(request(k == 1 ? UPGRADE : READ_SHARED, fresh_addr(), core, sharers));
        end else if (i == 4) begin
          work.push_back(request(READ_UNIQUE, fresh_addr(), core));
        end else if (i == 5) begin
          home_txn r;
          r = forward_read(READ_SHARED, fresh_addr(), core, '0, 6'(10 + k));
          send_line(r.line);
          work.push_back(r);
          work.push_back(evict(r.line));
        end else begin
          home_line line;
          line = new_line(fresh_addr(), 6'(20 + k));
          send_line(line);
          work.push_back(evict(line));
        end
      end
      wait_cycles(10);
      foreach (work[k]) send(work[k]);
      foreach (work[k]) wait_for(work[k], 300, "traffic ahead of the CONFIG");
      if (sink.held == 0) score.fail($sformatf("bench: no %s credit held for the CONFIG", sink.name));
      cfg = config_packet(4'hf, i < 4 ? 5 : 0, i == 4 ? 6 : 0, i == 5 ? 3 : 0, i == 6 ? 4 : 0, 0);
      send(cfg);
      wait_cycles(100);
      if (cfg.cpl_seen) score.fail($sformatf("CONFIG applied while %0d %s credits were held", sink.held, sink.name));
      sink.withhold = 0;
      wait_for(cfg, 200, "CONFIG after the credits came back");
      if (i < 4) saturate_probes(i, 5, 4'hf);
      else if (i == 4) begin
        cpl_sink.withhold = 1;
        for (int k = 0; k < 9; k++) send(request(READ_SHARED, fresh_addr(), core_of(k)));
        wait_cycles(60);
        expect_saturated(cpl_sink, 6, "completion limit after a held CONFIG");
        cpl_sink.withhold = 0;
        settle();
      end else saturate_data(i == 5, i == 5 ? 3 : 4);
    end
    apply_config(config_packet(4'hf, 16, 16, 8, 8, 64));
    two_configs_in_flight();

    disable_dead_quadrant(0);
    disable_dead_quadrant(20);
  endtask

  // TWO CONFIGS IN FLIGHT
  // Completion and quadrant-0 probe credits come back 40 cycles after each transfer. The first CONFIG
  // waits for the credit of the read ahead of it, and the second is offered all through that wait and
  // taken once the first has applied. The read between them runs under the first CONFIG's limits, one
  // completion credit and two probe credits, while the second, which brings back 16 and 16, is in
  // flight. It must send its six quadrant-0 probes two at a time and wait for the credit of the first
  // CONFIG_DONE.
  task automatic two_configs_in_flight();
    home_txn ahead;
    home_txn first;
    home_txn second;
    home_txn read;
    ahead = request(READ_SHARED, fresh_addr(), core_of(12));
    first = config_packet(4'hf, 2, 1, 0, 0, 0);
    read = request(READ_UNIQUE, fresh_addr(), core_of(40), 64'h0000_0000_0000_7e00);
    second = config_packet(4'hf, 16, 16, 0, 0, 0);
    probe_sink[0].delay = 40;
    cpl_sink.delay = 40;
    send(ahead);
    send(first);
    send(read);
    send(second);
    wait_for(second, 600, "second CONFIG in flight");
    $display("two CONFIGs: taken at edges %0d and %0d, CONFIG_DONE at %0d and %0d; read taken at %0d, first probe at %0d",
             first.req_edge, second.req_edge, first.cpl_edge, second.cpl_edge, read.req_edge, read.first_probe_edge);
    if (read.first_probe_edge < second.req_edge)
      score.fail($sformatf("bench: the read sent its first probe at edge %0d, before the second CONFIG was taken at edge %0d",
                           read.first_probe_edge, second.req_edge));
    if (read.cpl_edge < first.cpl_edge + cpl_sink.delay)
      score.fail($sformatf("%s completed at edge %0d without the credit of the CONFIG_DONE at edge %0d", read.describe(),
                           read.cpl_edge, first.cpl_edge));
    probe_sink[0].delay = 2;
    cpl_sink.delay = 2;
    settle();
    saturate_probes(0, 16, 4'hf);
  endtask

  // CONFIG THAT DISABLES A QUADRANT WITH A DEAD CLUSTER
  // Cluster 20 stops answering and the mesh stop of quadrant 1 keeps its credits, so the read that
  // probes cluster 20 times out. With stuck reads behind it, the last of them time out with their
  // quadrant-1 probes still queued. A CONFIG that disables quadrant 1 waits neither for that queue
  // nor for its credits, and the queued probes are never sent. Requests then complete on the other
  // three quadrants, and credit pulses on the disabled port are ignored. Quadrant 1 comes back with
  // its full credit count.
  task automatic disable_dead_quadrant(int stuck_reads);
    home_txn dead;
    home_txn cfg;
    home_txn stuck [$];
    home_txn later [$];
    int      timed_out;
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 4));
    probe_sink[1].withhold = 1;
    dead = request(READ_UNIQUE, fresh_addr(), core_of(3), (64'd1 << 20) | (64'd1 << 40));
    dead.hold_mask[20] = 1'b1;
    dead.expect_timeout = 1;
    send(dead);
    for (int i = 0; i < stuck_reads; i++) begin
      bit [63:0] sharers;
      sharers = '0;
      sharers[16 + (i % 16 == 4 ? 7 : i % 16)] = 1'b1;
      sharers[48 + i % 16] = 1'b1;
      stuck.push_back(request(READ_UNIQUE, fresh_addr(), core_of(i % 16), sharers));
      send(stuck[i]);
    end
    cfg = config_packet(4'b1101, 0, 0, 0, 0, 0);
    send(cfg);
    wait_for(cfg, 600, "CONFIG disabling a quadrant with a dead cluster");
    if (!cfg.cpl_seen) begin
      probe_sink[1].withhold = 0;
      dead.release_edge = cycle + 1;
      wait_for(cfg, 600, "CONFIG disabling a quadrant, credits and the dead cluster's answer back");
    end
    if (!dead.cpl_seen || dead.cpl_status != home_ref_model::ERR_TIMEOUT)
      score.fail($sformatf("%s probing a dead cluster did not time out", dead.describe()));
    timed_out = 0;
    foreach (stuck[i]) begin
      bit owed;
      owed = stuck[i].n_probes < stuck[i].n_expected;
      if (stuck[i].cpl_seen && stuck[i].cpl_status == home_ref_model::ERR_TIMEOUT) timed_out++;
      if (!stuck[i].cpl_seen || stuck[i].cpl_status != (owed ? home_ref_model::ERR_TIMEOUT : home_ref_model::OK))
        score.fail($sformatf("%s with %0d of %0d probes sent completed with status %0d", stuck[i].describe(),
                             stuck[i].n_probes, stuck[i].n_expected, stuck[i].cpl_status));
    end
    $display("dead quadrant: %0d reads timed out with a probe queued, CONFIG_DONE at edge %0d", timed_out, cfg.cpl_edge);
    if (stuck_reads > 0 && timed_out == 0) score.fail("bench: no read was left with a queued quadrant-1 probe");

    // TRAFFIC WITH QUADRANT 1 DISABLED
    probe_sink[1].stray = 16;
    for (int i = 0; i < 24; i++) begin
      bit [7:0]  core;
      bit [63:0] sharers;
      core = core_of(random.range(0, 63));
      sharers = one_per_quadrant(i, core[7:2]);
      if (i % 6 != 5) sharers[31:16] = '0;
      later.push_back(request(READ_UNIQUE, fresh_addr(), core, sharers));
      send(later[i]);
    end
    settle();
    foreach (later[i])
      if (!later[i].cpl_seen || later[i].cpl_status != home_ref_model::OK)
        score.fail($sformatf("%s with quadrant 1 disabled completed with status %0d", later[i].describe(),
                             later[i].cpl_status));

    // CLUSTER 20 ANSWERS LATE, QUADRANT 1 BACK WITH ITS MESH STOP EMPTY
    dead.release_edge = cycle + 1;
    settle();
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 64));
    saturate_probes(1, 16, 4'hf);
  endtask

  // RESET
  task automatic test_reset();
    home_txn  first;
    home_txn  victim;
    home_line line;
    home_line stale [4];
    int       start;
    max_cycles = 8000;
    clusters.delay_min = 1;
    clusters.delay_max = 10;
    build_pool(4);
    for (int round = 0; round < 3; round++) begin
      // TRAFFIC IN FLIGHT
      for (int i = 0; i < 50; i++) begin
        random_request(0, 0, 50);
        if (i % 2 == 0) @(cycle_event);
      end
      wait_cycles(20);

      // LINES LEFT IN SLOTS AT THE RESET
      for (int i = 0; i < 4; i++) begin
        stale[i] = new_line(fresh_addr(), 6'(60 + i));
        send_line(stale[i]);
      end

      // RESET WITH A REQUEST OFFERED
      deferred_line.delete();
      deferred_count.delete();
      start = cycle;
      while ((dir.queue.size() != 0 || !stale[3].sent) && cycle - start < 500) @(cycle_event);
      first = request(READ_UNIQUE, fresh_addr(), core_of(7), 64'h0000_0200_0040_0000);
      if (round == 1) begin
        // reset just after the edge that takes a request
        victim = request(READ_SHARED, fresh_addr(), core_of(8), 64'h0000_0000_0000_0002);
        send(victim);
        send(first);
        while (victim.req_edge < 0) @(cycle_event);
        #(period_ns * 0.15);
      end else begin
        // reset in the middle of a cycle with the request offered
        send(first);
        @(cycle_event);
        @(negedge clk_home);
        #(period_ns * (round == 0 ? 0.05 : 0.3));
      end
      // home_drained rises with the release, 5 cycles after it, or 20 after it
      drain_hold = round != 0;
      rst_home_n = 1'b0;
      wait_cycles(round + 3);
      @(negedge clk_home);
      rst_home_n = 1'b1;
      if (round != 0) begin
        wait_cycles(round == 1 ? 5 : 20);
        drain_hold = 0;
      end
      start = cycle;
      while (!up && cycle - start < 30) @(cycle_event);

      // TRAFFIC AT ONCE AFTER HOME_UP
      // In the first round home_drained falls again, which home ignores while home_up is high.
      line = new_line(fresh_addr(), 6'd9);
      send_line(line);
      send(evict(line));
      if (round == 0) drain_hold = 1;

      // SLOTS FROM BEFORE THE RESET ARE GONE: new lines of the same address and cluster are used
      for (int i = 0; i < 4; i++) begin
        if (i < 2) begin
          line = new_line(stale[i].addr, stale[i].cluster);
          send(evict(line));
          send_line(line, cycle + 20);
        end else begin
          home_txn r;
          r = forward_read(READ_SHARED, stale[i].addr, core_of(5 + i), '0, stale[i].cluster);
          send(r);
          send(evict(r.line));
          send_line(r.line, cycle + 30);
        end
      end
      settle();
      drain_hold = 0;
      if (!first.cpl_seen) score.fail("the request offered across the reset was never completed");
    end

    // RESET WITH EVERY ENTRY OWING A RESPONSE
    // After the reset every entry is free, so stray FWD_EVICTED responses to each of them are dropped,
    // even while the lines of the lost reads sit in the buffer. New EVICTs then reuse the entries.
    // The chip would hold home_drained low until such responses were gone. Here they stand for
    // responses that name free entries.
    begin
      home_txn  held [$];
      home_line lines [$];
      for (int i = 0; i < 64; i++) begin
        home_txn t;
        t = request(i % 2 ? READ_UNIQUE : READ_SHARED, fresh_addr(), core_of((i + 21) % 64), '0, 1, 6'(i));
        t.hold_mask = '1;
        held.push_back(t);
        send(t);
      end
      foreach (held[i]) wait_probes(held[i], 300);
      wait_cycles(8);
      rst_home_n = 1'b0;
      wait_cycles(3);
      @(negedge clk_home);
      rst_home_n = 1'b1;
      start = cycle;
      while (!up && cycle - start < 30) @(cycle_event);

      foreach (held[i]) begin
        line = new_line(held[i].addr, held[i].owner, random_flips());
        lines.push_back(line);
        send_line(line);
      end
      for (int e = 0; e < 128; e++) clusters.inject(e % 4, e, e < 64 ? 2'd2 : 2'(e % 3), 6'(e % 64), cycle + 2 + e / 4);
      wait_cycles(120);
      foreach (lines[i]) send(evict(lines[i]));
      for (int i = 0; i < 16; i++) send(request(READ_SHARED, fresh_addr(), core_of(i), 64'h0001_0000_0100_0000));
      settle();
    end

    reset_with_counts_owed();
    reset_with_probe_owed();
  endtask

  // COUNTS AFTER A RESET WITH RESPONSES OWED
  // Every entry owes a response when home is reset. After a short timeout is set, one EVICT and 63 reads of its line
  // from the other clusters take every entry again, the reads chained behind the EVICT, and the line comes long after
  // the timeout. A waiting read owes nothing, so none may time out, and each completes from memory after the EVICT.
  task automatic reset_with_counts_owed();
    home_txn  held [$];
    home_txn  reads [$];
    home_line line;
    for (int i = 0; i < 64; i++) begin
      home_txn t;
      t = request(READ_UNIQUE, fresh_addr(), core_of(i), 64'd1 << ((i + 16) % 64));
      t.hold_mask = '1;
      held.push_back(t);
      send(t);
    end
    foreach (held[i]) wait_probes(held[i], 300);
    wait_cycles(4);
    reset_home(3);

    apply_config(config_packet(4'hf, 0, 0, 0, 0, 2), 200);
    line = new_line(fresh_addr(), 6'd63);
    send(evict(line));
    for (int c = 0; c < 63; c++) begin
      home_txn r;
      r = request(READ_SHARED, line.addr, core_of(c));
      reads.push_back(r);
      send(r);
    end
    wait_cycles(150);
    send_line(line);
    settle();
    foreach (reads[i])
      if (!reads[i].cpl_seen || reads[i].cpl_status != 0)
        score.fail($sformatf("%s behind an EVICT after the reset did not complete OK", reads[i].describe()));
  endtask

  task automatic reset_home(int cycles);
    int start;
    rst_home_n = 1'b0;
    wait_cycles(cycles);
    @(negedge clk_home);
    rst_home_n = 1'b1;
    start = cycle;
    while (!up && cycle - start < 30) @(cycle_event);
  endtask

  // RESPONSE OWED ACROSS A RESET
  // Cluster 44 holds its INV_ACK for entry e through a 10-cycle reset of home and sends it 12 cycles
  // after the release, and the mesh stop drops it while home_up is low. In the first variant the
  // chip keeps home_drained low until 16 cycles after the release, so the stale INV_ACK is dropped,
  // and the first request after home_up, which takes entry e again, must wait for its own INV_ACK.
  // In the second variant home_drained is high at once and the stale INV_ACK comes after home_up.
  // Home counts it for the new request in entry e, which completes before its own INV_ACK. That is
  // the hazard that home_drained removes, and every design shows it.
  task automatic reset_with_probe_owed();
    for (int v = 0; v < 2; v++) begin
      home_txn owed;
      home_txn target;
      home_txn held [$];
      int      entry;
      int      start;
      int      stale_edge;
      bit      delivered;

      // Entry e is the first taken after a reset, and likely the first again after the next one.
      reset_home(3);
      owed = request(READ_UNIQUE, fresh_addr(), core_of(7), 64'd1 << 44);
      owed.hold_mask[44] = 1'b1;
      send(owed);
      wait_probes(owed, 40);
      entry = owed.entry;
      wait_cycles(5);

      drain_hold = v == 0;
      rst_home_n = 1'b0;
      wait_cycles(10);
      @(negedge clk_home);
      rst_home_n = 1'b1;
      start = cycle;
      stale_edge = start + 13;
      delivered = 0;
      target = null;
      while (cycle - start < 60) begin
        if (up && held.size() == 0) begin
          home_txn t;
          t = request(READ_UNIQUE, fresh_addr(), core_of(11), 64'd1 << 52);
          t.hold_mask[52] = 1'b1;
          held.push_back(t);
          send(t);
        end
        if (v == 0 && cycle == stale_edge - 1) begin
          if (up) begin
            clusters.inject(2, entry, 2'd0, 6'd44, stale_edge);
            delivered = 1;
          end else begin
            $display("%0d: mesh stop drops the stale INV_ACK for entry %0d while home_up is low", stale_edge, entry);
          end
        end
        if (v == 0 && cycle == start + 16) drain_hold = 0;
        if (held.size() != 0 && (v == 1 || cycle > start + 16))
          if (held[0].entry >= 0) break;
        @(cycle_event);
      end
      if (held.size() == 0) begin
        score.fail("bench: no request taken after the reset");
        drain_hold = 0;
        settle();
        continue;
      end

      // MORE REQUESTS UNTIL ONE TAKES ENTRY e
      if (held[0].entry == entry) target = held[0];
      while (target == null && held.size() < 64) begin
        home_txn t;
        t = request(READ_UNIQUE, fresh_addr(), core_of(12 + held.size() % 32), 64'd1 << 52);
        t.hold_mask[52] = 1'b1;
        held.push_back(t);
        send(t);
        wait_probes(t, 40);
        if (t.entry == entry) target = t;
      end
      if (target == null) begin
        score.fail($sformatf("bench: no request took entry %0d after the reset", entry));
      end else if (v == 1) begin
        stale_edge = cycle + 3;
        clusters.inject(2, entry, 2'd0, 6'd44, stale_edge, target);
        delivered = 1;
      end

      // THE OWN INV_ACK COMES 30 CYCLES LATER
      foreach (held[i]) held[i].release_edge = cycle + 30;
      if (target != null) begin
        wait_for(target, 200, "request in the entry of a stale response");
        if (v == 1) begin
          if (target.cpl_edge <= stale_edge || target.cpl_edge >= target.release_edge)
            score.fail($sformatf("%s completed at edge %0d, expected between the stale INV_ACK at edge %0d and its own at edge %0d",
                                 target.describe(), target.cpl_edge, stale_edge, target.release_edge));
          else
            $display("home_drained high at once: %s in entry %0d completed at edge %0d on the stale INV_ACK of edge %0d, ahead of its own at edge %0d or later",
                     target.describe(), entry, target.cpl_edge, stale_edge, target.release_edge);
        end else if (delivered) begin
          score.fail($sformatf("the stale INV_ACK for entry %0d reached home, which raised home_up with home_drained low",
                               entry));
        end
      end
      settle();
    end
  endtask

  // OWNERSHIP
  task automatic test_ownership();
    home_txn r1;
    home_txn r2;
    home_txn e;
    bit [39:0] addr;
    max_cycles = 9000;
    clusters.delay_min = 1;
    clusters.delay_max = 3;

    // OWNERSHIP PASSES WITH THE DATA DELAYED
    // A cluster asks again only once it has given the line up, and each forward that reaches a new
    // owner before its data is held until the data arrives. The middle round mixes in READ_SHARED,
    // which leaves the owner as owner and makes the next READ_UNIQUE invalidate the reader.
    for (int round = 0; round < 3; round++) begin
      home_txn  sent [$];
      bit [5:0] cluster [3];
      addr = fresh_addr();
      cluster = '{6'(5 + round), 6'(37 + round), 6'(53 + round)};
      dir.prime(addr, 1, 6'(20 + round), '0);
      for (int i = 0; i < 6; i++) begin
        home_txn  t;
        bit [5:0] me;
        me = (round == 1) ? cluster[i % 3] : cluster[i % 2];
        wait_given_up(sent, me, addr, 600);
        t = request(round == 1 && i % 2 == 1 ? READ_SHARED : READ_UNIQUE, addr, core_of(me),
                    round == 2 ? 64'h0800_0000_0000_0000 : '0);
        t.data_delay = 30 + 10 * round;
        send(t);
        sent.push_back(t);
      end
      settle(2000);
    end
    if (clusters.holds < 10) score.fail($sformatf("bench: clusters held only %0d forwards", clusters.holds));

    // SHARER ANSWERS AN INV WHILE ITS OWN READ WAITS FOR DATA
    // The read of cluster 4 is invalidated while outstanding, uses its data once and asks again.
    addr = fresh_addr();
    r1 = request(READ_SHARED, addr, core_of(4), '0, 1, 6'd24);
    r1.data_delay = 50;
    r2 = request(UPGRADE, addr, core_of(44), 64'h0000_0000_0000_0010);
    send(r1);
    send(r2);
    if (r2.op != READ_UNIQUE || r2.owner != 24 || !r2.sharers[4])
      score.fail("bench: the directory sent an UPGRADE from a cluster that is no sharer");
    wait_for(r2, 300, "INV to a cluster whose read waits for data");
    if (r2.last_rsp_edge >= r1.fwd_rsp_edge + r1.data_delay)
      score.fail($sformatf("bench: cluster 4 held the INV until its data at edge %0d", r1.fwd_rsp_edge + r1.data_delay));
    begin
      home_txn sent [$];
      sent.push_back(r1);
      sent.push_back(r2);
      wait_given_up(sent, 6'd4, addr, 300);
    end
    send(request(READ_UNIQUE, addr, core_of(4)));
    settle(2000);

    // OWNER WITH AN UPGRADE OUTSTANDING ANSWERS A FORWARD AT ONCE
    // Cluster 2 owns the line and cluster 3 shares it. Cluster 1 reads it, and cluster 2 upgrades
    // behind that read before the forward reaches it. Cluster 2 answers from its owned copy, so the
    // read completes from the owner and the UPGRADE then invalidates clusters 1 and 3.
    begin
      home_txn reader;
      home_txn upgrade;
      addr = fresh_addr();
      dir.prime(addr, 1, 6'd2, 64'h0000_0000_0000_0008);
      reader = request(READ_SHARED, addr, core_of(1));
      reader.data_delay = 40;
      upgrade = request(UPGRADE, addr, core_of(2));
      send(reader);
      send(upgrade);
      if (upgrade.op != UPGRADE || !upgrade.upgrade_owned || reader.owner != 2)
        score.fail("bench: the directory did not send the owner's UPGRADE");
      wait_for(upgrade, 400, "owner upgrade behind a read");
      if (upgrade.req_edge >= reader.fwd_probe_edge)
        score.fail($sformatf("bench: UPGRADE taken at edge %0d, after the forward at edge %0d", upgrade.req_edge,
                             reader.fwd_probe_edge));
      if (reader.fwd_rsp_edge < 0 || reader.fwd_rsp_edge - reader.fwd_probe_edge > clusters.delay_max + 1)
        score.fail($sformatf("owner answered the forward of edge %0d at edge %0d", reader.fwd_probe_edge,
                             reader.fwd_rsp_edge));
      if (upgrade.expect_mask != 64'h0000_0000_0000_000a)
        score.fail($sformatf("bench: UPGRADE invalidates %h", upgrade.expect_mask));
      settle(2000);
    end

    // SHARER WHOSE UPGRADE WAS REFUSED ANSWERS AN INV AT ONCE
    // Cluster 2 upgrades and home invalidates sharer 3. Cluster 3 asks to upgrade before the INV
    // arrives, the directory, which no longer lists it, sends READ_UNIQUE naming owner 2, and the
    // INV to cluster 3 is answered while that request waits behind the UPGRADE.
    begin
      home_txn upgrade;
      home_txn refused;
      addr = fresh_addr();
      dir.prime(addr, 1, 6'd2, 64'h0000_0000_0000_0008);
      upgrade = request(UPGRADE, addr, core_of(2));
      refused = request(UPGRADE, addr, core_of(3));
      send(upgrade);
      send(refused);
      if (refused.op != READ_UNIQUE || !refused.owner_valid || refused.owner != 2)
        score.fail("bench: the directory sent an UPGRADE from a cluster it no longer lists");
      wait_for(refused, 400, "sharer upgrade refused");
      if (refused.req_edge >= upgrade.first_probe_edge)
        score.fail($sformatf("bench: READ_UNIQUE taken at edge %0d, after the INV at edge %0d", refused.req_edge,
                             upgrade.first_probe_edge));
      if (upgrade.last_rsp_edge - upgrade.first_probe_edge > clusters.delay_max + 1)
        score.fail($sformatf("INV of edge %0d answered at edge %0d", upgrade.first_probe_edge, upgrade.last_rsp_edge));
      settle(2000);
    end

    // NEW OWNER HOLDS A FORWARD THAT OVERTAKES ITS DATA
    // Cluster 0 takes the line from owner 2 and completes while the data is still on its way.
    // Cluster 1's READ_SHARED names cluster 0, whose forward waits for the data.
    begin
      home_txn taker;
      home_txn reader;
      int      arrival;
      addr = fresh_addr();
      taker = request(READ_UNIQUE, addr, core_of(0), '0, 1, 6'd2);
      taker.data_delay = 60;
      reader = request(READ_SHARED, addr, core_of(1));
      send(taker);
      send(reader);
      if (!reader.owner_valid || reader.owner != 0) score.fail("bench: the directory did not name the new owner");
      wait_for(reader, 400, "forward ahead of the data");
      arrival = taker.fwd_rsp_edge + taker.data_delay;
      if (taker.cpl_edge >= arrival || reader.fwd_probe_edge >= arrival)
        score.fail($sformatf("bench: completion at edge %0d and forward at edge %0d not ahead of the data at edge %0d",
                             taker.cpl_edge, reader.fwd_probe_edge, arrival));
      if (reader.fwd_rsp_edge <= arrival || reader.fwd_rsp_edge > arrival + clusters.delay_max + 2)
        score.fail($sformatf("bench: forward answered at edge %0d, data arrived at edge %0d", reader.fwd_rsp_edge, arrival));
      settle(2000);
    end

    // FORWARD FROM THE BUFFER HELD BACK BY FORWARD CREDITS
    forward_sink.withhold = 1;
    for (int i = 0; i < 8; i++) begin
      home_txn f;
      f = forward_read(READ_SHARED, fresh_addr(), core_of(50 + i), '0, 6'(30 + i));
      send_line(f.line);
      send(f);
      send(evict(f.line));
    end
    while (forward_sink.held < 8 && !score.all_complete()) @(cycle_event);
    addr = fresh_addr();
    r1 = forward_read(READ_UNIQUE, addr, core_of(6), '0, 6'd26);
    r2 = request(READ_UNIQUE, addr, core_of(46), '0, 1, 6'd6);
    r2.data_delay = 20;
    e = evict(r1.line);
    send_line(r1.line);
    send(r1);
    send(r2);
    send(e);
    wait_cycles(80);
    if (r1.cpl_seen) score.fail("forward from the buffer completed while its credit was withheld");
    forward_sink.withhold = 0;
    settle(2000);

    // A short timeout turns any wait that never ends into an ERR_TIMEOUT.
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 8));
    two_sharers_upgrade();
    owner_evicts_under_forward();
    apply_config(config_packet(4'hf, 0, 0, 0, 0, 64));
  endtask

  // TWO SHARERS UPGRADE ONE LINE
  // Clusters 9 and 26 share the line and both upgrade. The UPGRADE of cluster 9 is taken first and
  // invalidates cluster 26, whose request follows either as the directory sends it after that lookup
  // (READ_UNIQUE naming owner 9) or as a stale UPGRADE naming owner 9 and no copy. Either way cluster
  // 26 must get the line from cluster 9, which gives it up.
  task automatic two_sharers_upgrade();
    for (int v = 0; v < 2; v++) begin
      home_txn   first;
      home_txn   second;
      bit [39:0] addr;
      string     what;
      what = v == 0 ? "second upgrade sent as READ_UNIQUE" : "second upgrade stale";
      addr = fresh_addr();
      dir.prime(addr, 0, 0, (64'd1 << 9) | (64'd1 << 26));
      first = request(UPGRADE, addr, core_of(9));
      second = request(UPGRADE, addr, core_of(26));
      second.data_delay = 20;
      if (v == 1) begin
        second.as_built = 1;
        second.owner_valid = 1;
        second.owner = 6'd9;
      end
      send(first);
      send(second);
      if (first.op != UPGRADE || first.owner_valid || first.sharers != ((64'd1 << 9) | (64'd1 << 26)))
        score.fail("bench: the directory changed the first UPGRADE");
      if (second.op != (v == 0 ? READ_UNIQUE : UPGRADE) || !second.owner_valid || second.owner != 9 || second.sharers != 0)
        score.fail($sformatf("bench: %s sent as opcode %0d owner %0d/%0d sharers %h", what, second.op,
                             second.owner_valid, second.owner, second.sharers));
      expect_result(first, home_ref_model::OK, home_ref_model::SOURCE_NONE, 1, "first of two upgrades");
      expect_result(second, home_ref_model::OK, home_ref_model::SOURCE_OWNER, 1, what);
      if (second.req_edge < 0 || second.req_edge >= first.first_probe_edge)
        score.fail($sformatf("bench: %s taken at edge %0d, not ahead of the INV at edge %0d", what, second.req_edge,
                             first.first_probe_edge));
      if (!second.probe_seen[9] || second.fwd_rsp_edge < 0 || second.fwd_evicted_rsp)
        score.fail($sformatf("%s: cluster 9 was not asked for the line and did not give it up", what));
      settle(2000);
    end
  endtask

  // OWNER EVICTS WHILE A FORWARD TO IT IS IN FLIGHT
  // Cluster 30 owns the line and evicts it just after home forwards cluster 14's read to it, so its
  // EVICT is taken after the forward and it answers FWD_EVICTED at once. It asks for the line again
  // only after its WB_DONE.
  task automatic owner_evicts_under_forward();
    for (int v = 0; v < 2; v++) begin
      home_txn   reader;
      home_txn   e;
      home_txn   again;
      home_line  line;
      bit [39:0] addr;
      int        start;
      addr = fresh_addr();
      dir.prime(addr, 1, 6'd30, '0);
      line = new_line(addr, 6'd30);
      reader = request(v == 0 ? READ_SHARED : READ_UNIQUE, addr, core_of(14));
      reader.fwd_evicted = 1;
      reader.line = line;
      send(reader);
      start = cycle;
      while (reader.fwd_probe_edge < 0 && cycle - start < 50) @(cycle_event);
      e = evict(line);
      send(e);
      send_line(line, cycle + 4);
      expect_result(reader, home_ref_model::OK, home_ref_model::SOURCE_BUFFER, 1, "read whose owner evicts");
      wait_for(e, 300, "EVICT behind a forward");
      if (e.cpl_seen && e.cpl_status != home_ref_model::WB_DONE)
        score.fail($sformatf("%s completed with status %0d", e.describe(), e.cpl_status));
      if (e.req_edge <= reader.fwd_probe_edge)
        score.fail($sformatf("bench: EVICT taken at edge %0d, not after the forward at edge %0d", e.req_edge,
                             reader.fwd_probe_edge));
      if (reader.fwd_rsp_edge < 0 || reader.fwd_rsp_edge - reader.fwd_probe_edge > clusters.delay_max + 1)
        score.fail($sformatf("evicting owner answered the forward of edge %0d at edge %0d", reader.fwd_probe_edge,
                             reader.fwd_rsp_edge));
      again = request(READ_UNIQUE, addr, core_of(30));
      send(again);
      expect_result(again, home_ref_model::OK, v == 0 ? home_ref_model::SOURCE_MEMORY : home_ref_model::SOURCE_OWNER, 1,
                    "owner asking again after WB_DONE");
      settle(2000);
    end
  endtask

  // DIRECTED CASES FROM A FRESH HOME
  // A case that follows another test in the same run first resets home, and its edges then count from the same
  // distance to home_up as in a run of its own.
  task automatic fresh_home();
    if (score.history.size() != 0 || data.lines_in != 0) reset_home(6);
    origin = up_edge - first_up_edge;
  endtask

  function automatic int edge_at(int n);
    return origin + n;
  endfunction

  // STRAY FWD_EVICTED PAST THE TRACKER
  // The tracker has 64 entries, so a FWD_EVICTED that names entry 64 or more must be dropped and change nothing.
  // Each round holds an EVICT in entry 0 with its line kept back, sends strays while it waits, and then lets the
  // line in. Another line of the same address follows, from a cluster that has not sent its EVICT yet. That line
  // must wait in its slot until its own EVICT claims it. In the first rounds it comes from cluster 0, and in the
  // last ones from another cluster, with a CONFIG taken behind it that must still apply.
  task automatic test_stray();
    int stray_entry [8] = '{64, 65, 127, 96, 100, 71, 64, 120};
    max_cycles = 6000;
    clusters.delay_min = 1;
    clusters.delay_max = 2;
    fresh_home();
    for (int round = 0; round < 8; round++) begin
      bit        other;
      bit [39:0] addr;
      bit [5:0]  evicting;
      bit [5:0]  second_cluster;
      home_line  first;
      home_line  second;
      home_txn   e;
      home_txn   again;
      int        base;
      int        port;
      other = round >= 6;
      addr = round == 0 ? 40'h49_436a_3980 : fresh_addr();
      evicting = round == 0 ? 6'd15 : 6'(9 + 7 * round);
      second_cluster = other ? 6'(33 + round) : 6'd0;
      base = round == 0 ? edge_at(15) : cycle + 6;
      port = round % 4;

      // EVICT IN ENTRY 0, ITS LINE 18 CYCLES LATER
      first = new_line(addr, evicting);
      first.clean = 0;
      e = request(EVICT, addr, round == 0 ? 8'd60 : core_of(evicting));
      send(e, base);
      send_line(first, base + 18);

      // STRAYS WHILE IT WAITS: one, two in one cycle, or one on every port in turn
      clusters.inject(port, stray_entry[round], 2'd2, evicting, base + 10);
      if (round % 3 == 1) clusters.inject((port + 2) % 4, stray_entry[round] + 1, 2'd2, 6'(round), base + 10);
      if (round % 3 == 2)
        for (int q = 1; q < 4; q++) clusters.inject((port + q) % 4, 64 + 8 * q + round, 2'd2, 6'(16 * q), base + 10 + q);

      // A SECOND LINE OF THE ADDRESS, ITS EVICT NOT YET SENT
      second = new_line(addr, second_cluster);
      send_line(second, base + 35);
      wait_for(e, 200, "EVICT with a stray FWD_EVICTED");
      while (!second.sent && cycle < base + 200) @(cycle_event);
      wait_cycles(30);
      if (!first.drained || first.drain_edge < first.sent_edge)
        score.fail($sformatf("stray round %0d: %s was not drained for its EVICT", round, first.describe()));
      if (second.drained)
        score.fail($sformatf("stray round %0d: %s drained at edge %0d, before its EVICT was sent", round,
                             second.describe(), second.drain_edge));

      if (other) begin
        home_txn cfg;
        cfg = config_packet(4'hf, 0, 0, 0, 0, 0);
        send(cfg);
        wait_for(cfg, 200, "CONFIG after a stray FWD_EVICTED");
      end

      again = request(EVICT, addr, core_of(second_cluster));
      send(again);
      wait_for(again, 200, "EVICT of the second line");
      if (!second.drained)
        score.fail($sformatf("stray round %0d: %s was not drained for its own EVICT", round, second.describe()));
      settle(400);
      if (round == 0)
        $display("stray: EVICT taken at edge %0d, its line in at %0d and drained at %0d, WB_DONE at %0d; second line in at %0d, drained at %0d",
                 e.req_edge - origin, first.sent_edge - origin, first.drain_edge - origin, e.cpl_edge - origin,
                 second.sent_edge - origin, second.drain_edge - origin);
    end
  endtask

  // COMPLETIONS IN FINISH ORDER
  // A read with no owner and no sharer finishes as it becomes active, so reads of different hashes taken back
  // to back finish in take order and must complete in that order. A low completion credit limit, with credits
  // returned at once or held for 100 cycles, backs the completions up while their entries are freed and taken again.
  task automatic test_order();
    int reversed;
    int pairs;
    max_cycles = 15000;
    fresh_home();
    reversed = 0;
    pairs = 0;
    for (int round = 0; round < 24; round++) begin
      home_txn reads [$];
      int      limit;
      limit = 2 + 29 * round / 23;
      cpl_sink.delay = round % 2 == 1 ? 100 : 1;
      apply_config(config_packet(4'hf, 0, limit, 0, 0, 0));
      for (int i = 0; i < 24; i++) begin
        reads.push_back(request(READ_UNIQUE, fresh_addr(), 8'(24 * round + i)));
        send(reads[i]);
      end
      settle();
      for (int i = 1; i < 24; i++) begin
        pairs++;
        if (reads[i].cpl_seen && reads[i - 1].cpl_seen && reads[i].cpl_edge > reads[i - 1].cpl_edge) continue;
        reversed++;
        if (reversed <= 8)
          score.fail($sformatf("order, limit %0d: read taken at edge %0d completed at edge %0d, the one taken at %0d at edge %0d",
                               limit, reads[i].req_edge, reads[i].cpl_edge, reads[i - 1].req_edge, reads[i - 1].cpl_edge));
      end
    end
    $display("order: %0d of %0d adjacent pairs out of take order", reversed, pairs);
    if (reversed != 0) score.fail($sformatf("%0d of %0d completions out of finish order", reversed, pairs));
    cpl_sink.delay = 2;
    apply_config(config_packet(4'hf, 0, 16, 0, 0, 0));
  endtask

  // A FORWARD'S COMPLETION AMONG A STREAM OF COMPLETIONS
  // Cluster 6 has its line of Y in the buffer and its EVICT held back. Cluster 7 reads Y naming owner 6, which
  // answers FWD_EVICTED, and the owner's EVICT follows the read. Then the directory offers one read of another
  // line every cycle, each completing at once from memory. The forward's completion comes from the buffer's done
  // queue and must not wait behind that stream, and neither may the owner's drain.
  task automatic test_starve();
    home_txn r;
    home_txn e;
    home_txn stream [$];
    int      stop;
    int      late;
    int      window_start;
    int      window_completions;
    max_cycles = 8000;
    clusters.delay_min = 1;
    clusters.delay_max = 1;
    fresh_home();

    r = forward_read(READ_UNIQUE, fresh_addr(), 8'd28, '0, 6'd6);
    send_line(r.line);
    while (!r.line.sent) @(cycle_event);
    wait_cycles(4);
    e = evict(r.line);
    send(r);
    send(e);
    for (int i = 0; i < 3000; i++) begin
      stream.push_back(request(READ_UNIQUE, fresh_addr(), 8'(i)));
      send(stream[i]);
    end
    while (stream[2999].req_edge < 0) @(cycle_event);
    stop = stream[2999].req_edge;
    settle();

    $display("starve: FWD_EVICTED at edge %0d, FORWARD at %0d, completion at %0d; owner's drain at %0d, WB_DONE at %0d; stream taken from %0d to %0d",
             r.fwd_rsp_edge - origin, r.fwd_out_edge - origin, r.cpl_edge - origin, e.drain_edge - origin,
             e.cpl_edge - origin, stream[0].req_edge - origin, stop - origin);
    if (!r.fwd_out_seen)
      score.fail($sformatf("starve: %s was not served from the buffer", r.describe()));
    else if (!r.cpl_seen || r.cpl_edge > r.fwd_out_edge + 40)
      score.fail($sformatf("starve: %s completed at edge %0d, %0d cycles after its FORWARD line", r.describe(),
                           r.cpl_edge, r.cpl_edge - r.fwd_out_edge));
    if (!e.cpl_seen || e.cpl_status != home_ref_model::WB_DONE || e.cpl_edge > stop)
      score.fail($sformatf("starve: owner's %s drained at edge %0d and completed at edge %0d, stream over at %0d",
                           e.describe(), e.drain_edge, e.cpl_edge, stop));

    // FINISH ORDER AGAINST THE STREAM
    late = 0;
    foreach (stream[i])
      if (r.fwd_out_seen && stream[i].req_edge > r.fwd_out_edge && stream[i].cpl_edge < r.cpl_edge) late++;
    if (late != 0)
      score.fail($sformatf("starve: %0d reads taken after the FORWARD line at edge %0d completed before its completion",
                           late, r.fwd_out_edge));

    // SUSTAINED RATE: the stream is taken and completed at one per cycle
    if (stop - stream[0].req_edge > 3000)
      score.fail($sformatf("starve: 3000 reads took %0d cycles to be taken", stop - stream[0].req_edge + 1));
    window_start = stream[200].req_edge;
    window_completions = 0;
    foreach (stream[i]) if (stream[i].cpl_edge >= window_start && stream[i].cpl_edge < window_start + 2000) window_completions++;
    $display("starve: %0d completions of the stream in the 2000 cycles from edge %0d", window_completions,
             window_start - origin);
    if (window_completions < 1980)
      score.fail($sformatf("starve: %0d stream completions in 2000 cycles, goal one per cycle", window_completions));
  endtask

  // EVICTIONS IN A STREAM OF READS
  // The directory offers one request per cycle, an EVICT and a READ_UNIQUE in turn, 3000 in all. Each EVICT comes
  // from the next cluster in turn with fewer than two evictions outstanding, and its line follows the take by a fixed
  // number of cycles. The reads name no owner and no sharer, so each completes from memory at once. When every
  // cluster already has two evictions outstanding, a read goes in the place of the EVICT, so the stream keeps its rate.
  // A request is built two edges before it is offered, so the outstanding counts it sees are one cycle old.
  // With one EVICT every second cycle, about L/2 of them wait for their lines at once. Past about 16 cycles the 8 wait
  // rows overflow, and the rest must search again when their lines arrive.
  task automatic test_evict_stream();
    int delays [7] = '{0, 5, 9, 14, 25, 30, 40};
    max_cycles = 60000;
    clusters.delay_min = 1;
    clusters.delay_max = 1;
    foreach (delays[i]) evict_stream(delays[i]);
  endtask

  task automatic evict_stream(int delay);
    int      wait_limit;              // cycles from the take of an EVICT to its WB_DONE
    home_txn stream [$];
    home_txn evicts [$];
    home_txn reads [$];
    home_txn outstanding [64][$];
    int      turn;
    int      span;
    int      done;
    int      longest;
    int      total;
    int      over;
    int      lines_off;
    int      missing;
    int      waits [$];               // per EVICT in take order, -1 without WB_DONE
    int      overflow;                // EVICTs waiting for lines beyond the wait rows
    real     early_mean;
    real     late_mean;
    fresh_home();
    turn = 0;

    // WAIT LIMIT
    // The limit is the lag, 50 cycles from the line to WB_DONE as at the short lags, and two rounds of re-searches.
    // About L/2 EVICTs wait for their lines at once, and those beyond the 8 wait rows must search again. All of them
    // can be ahead of one re-search in the round, and completions can take the read port three times before each
    // re-search, so a round costs up to 4 cycles for each. A hit that finds the drain queue full retries in the next
    // round, where it goes ahead of the claims. The 50 cycles cover the drain queue, the buffer read, the done queue
    // and the completions ahead in finish order, which stay few because a job issues only into done-queue room.
    overflow = (delay + 1) / 2 - 8 > 0 ? (delay + 1) / 2 - 8 : 0;
    wait_limit = delay + 50 + 8 * overflow > 64 ? delay + 50 + 8 * overflow : 64;

    // STREAM
    for (int i = 0; i < 3000; i++) begin
      home_txn t;
      int      cluster;
      int      at;
      while (dir.queue.size() > 1) @(cycle_event);
      at = cycle + 2;
      cluster = -1;
      for (int k = 0; k < 64 && cluster < 0 && i % 2 == 0; k++) begin
        int c;
        int held;
        c = (turn + k) % 64;
        held = 0;
        foreach (outstanding[c][j]) if (!outstanding[c][j].cpl_seen) held++;
        if (held < 2) cluster = c;
      end
      if (cluster >= 0) begin
        home_line line;
        line = new_line(fresh_addr(), 6'(cluster));
        t = evict(line);
        // line_delay 0 would put the line one edge after the take, so the line is offered with its EVICT instead
        if (delay == 0) send_line(line, at);
        else t.line_delay = delay;
        outstanding[cluster].push_back(t);
        evicts.push_back(t);
        turn = (cluster + 1) % 64;
      end else begin
        t = request(READ_UNIQUE, fresh_addr(), 8'(i));
        reads.push_back(t);
      end
      send(t, at);
      stream.push_back(t);
      @(cycle_event);
    end
    while (stream[$].req_edge < 0) @(cycle_event);
    settle();

    // EVICT TO WB_DONE
    done = 0;
    longest = 0;
    total = 0;
    over = 0;
    lines_off = 0;
    foreach (evicts[i]) begin
      home_txn e;
      int      cycles;
      e = evicts[i];
      if (e.line == null || e.line.sent_edge - e.req_edge != delay) lines_off++;
      if (!e.cpl_seen || e.cpl_status != home_ref_model::WB_DONE) begin
        over++;
        waits.push_back(-1);
        if (over <= 8)
          score.fail($sformatf("evict stream, lines %0d cycles after their EVICT: %s taken at edge %0d has no WB_DONE",
                               delay, e.describe(), e.req_edge));
        continue;
      end
      cycles = e.cpl_edge - e.req_edge;
      waits.push_back(cycles);
      done++;
      total += cycles;
      if (cycles > longest) longest = cycles;
      if (cycles > wait_limit) begin
        over++;
        if (over <= 8)
          score.fail($sformatf("evict stream, lines %0d cycles after their EVICT: %s taken at edge %0d waited %0d cycles for WB_DONE, limit %0d",
                               delay, e.describe(), e.req_edge, cycles, wait_limit));
      end
    end

    // LEVEL THROUGH THE STREAM
    // At one request a cycle the completion output has no spare cycle, so a delay that builds up is not worked off
    // while the stream goes on. The mean wait of the last 500 EVICTs may exceed that of EVICTs 250 to 749 by at most
    // 4 cycles, which is two more WB_DONEs ahead at one every second cycle.
    early_mean = mean_wait(waits, 250, 750);
    late_mean = mean_wait(waits, waits.size() - 500, waits.size());
    if (waits.size() < 1000)
      score.fail($sformatf("evict stream, lines %0d cycles after their EVICT: %0d EVICTs in the stream, 1000 needed",
                           delay, waits.size()));
    else if (late_mean > early_mean + 4.0)
      score.fail($sformatf("evict stream, lines %0d cycles after their EVICT: mean wait for WB_DONE %0.1f cycles over the last 500 EVICTs against %0.1f over EVICTs 250 to 749",
                           delay, late_mean, early_mean));

    span = stream[$].req_edge - stream[0].req_edge + 1;
    $display("evict stream, lines %0d cycles after their EVICT: %0d EVICTs, WB_DONE at most %0d and on average %0.1f cycles after the take, %0d over %0d, mean %0.1f early and %0.1f late; %0d requests in %0d cycles, %0.3f per cycle; %0d lines off the offset",
             delay, evicts.size(), longest, done == 0 ? 0.0 : real'(total) / done, over, wait_limit, early_mean,
             late_mean, stream.size(), span, real'(stream.size()) / span, lines_off);

    // RATE AND READS
    if (span > 3100)
      score.fail($sformatf("evict stream, lines %0d cycles after their EVICT: %0d requests took %0d cycles to be taken, limit 3100",
                           delay, stream.size(), span));
    missing = 0;
    foreach (reads[i]) if (!reads[i].cpl_seen) missing++;
    if (missing != 0)
      score.fail($sformatf("evict stream, lines %0d cycles after their EVICT: %0d of %0d reads did not complete", delay,
                           missing, reads.size()));
  endtask

  function automatic real mean_wait(int waits [$], int first, int last);
    int sum;
    int count;
    sum = 0;
    count = 0;
    for (int i = first < 0 ? 0 : first; i < last && i < waits.size(); i++) begin
      if (waits[i] < 0) continue;
      sum += waits[i];
      count++;
    end
    return count == 0 ? 0.0 : real'(sum) / count;
  endfunction

  // A RE-SEARCH AMONG A STREAM OF COMPLETIONS
  // Eight EVICTs fill the wait rows and keep their lines back. A ninth EVICT is taken inside a stream of one read a
  // cycle, each read completing from memory at once, so completions want the payload read port in every cycle. The
  // ninth finds the rows full and waits unparked, and when its line arrives it must search again through the port,
  // where completions may go ahead of it only three times. Its WB_DONE must then follow the line within 54 cycles,
  // while the stream still runs. The line lag steps from 12 to 19 cycles, each well after the first search of the
  // EVICT, so the re-search starts at eight successive points of the stream.
  task automatic test_search_again();
    max_cycles = 8000;
    clusters.delay_min = 1;
    clusters.delay_max = 1;
    fresh_home();
    for (int lag = 12; lag < 20; lag++) search_again(lag);
  endtask

  task automatic search_again(int lag);
    // The re-search waits at most 4 cycles for the port, and the 50 cycles that evict_stream allows from the line to
    // WB_DONE at the short lags cover the rest.
    localparam int WAIT_LIMIT = 54;     // cycles from the line to WB_DONE
    home_line parked [8];
    home_line line;
    home_txn  e;
    home_txn  stream [$];
    int       last;
    int       between;

    // WAIT ROWS FULL
    for (int i = 0; i < 8; i++) begin
      parked[i] = new_line(fresh_addr(), 6'(40 + i));
      send(evict(parked[i]));
    end
    wait_cycles(30);

    // READ STREAM WITH THE NINTH EVICT
    line = new_line(fresh_addr(), 6'd48);
    e = evict(line);
    e.line_delay = lag;
    for (int i = 0; i < 300; i++) begin
      if (i == 60) send(e);
      stream.push_back(request(READ_UNIQUE, fresh_addr(), 8'(i)));
      send(stream[i]);
    end
    while (stream[$].req_edge < 0) @(cycle_event);
    last = stream[$].req_edge;
    wait_for(e, 400, "EVICT beyond the wait rows");
    foreach (parked[i]) send_line(parked[i]);
    settle();

    between = 0;
    foreach (stream[i]) if (stream[i].cpl_edge > line.sent_edge && stream[i].cpl_edge <= e.cpl_edge) between++;
    $display("search again, line %0d cycles after its EVICT: EVICT taken at edge %0d, line in at %0d, drained at %0d, WB_DONE at %0d (%0d cycles after the line, %0d reads completed between); stream taken until %0d",
             lag, e.req_edge - origin, line.sent_edge - origin, line.drain_edge - origin, e.cpl_edge - origin,
             e.cpl_edge - line.sent_edge, between, last - origin);
    if (!line.sent || line.sent_edge - e.req_edge != lag)
      score.fail($sformatf("bench: line of %s %0d cycles after the take, not %0d", e.describe(),
                           line.sent_edge - e.req_edge, lag));
    if (last < line.sent_edge + WAIT_LIMIT + 20)
      score.fail($sformatf("bench: read stream over at edge %0d, line in at %0d", last, line.sent_edge));
    if (!e.cpl_seen || e.cpl_status != home_ref_model::WB_DONE || e.cpl_edge - line.sent_edge > WAIT_LIMIT)
      score.fail($sformatf("search again, line %0d cycles after its EVICT: %s completed at edge %0d, %0d cycles after its line, limit %0d",
                           lag, e.describe(), e.cpl_edge, e.cpl_edge - line.sent_edge, WAIT_LIMIT));
  endtask

  // LATE LINES BEHIND SLOW DRAINS
  // The directory offers 2,000 EVICTs to distinct lines as fast as home takes them, each from the next cluster in
  // turn with fewer than two evictions outstanding, and each line follows the take by a fixed lag of 14 to 30
  // cycles. The drain neighbour returns each credit 15 to 17 cycles after its transfer, so the drain queue stays full
  // and the tracker fills with EVICTs. The wait rows then overflow, and an EVICT that cannot park must search again
  // when its line arrives, between claims from the wait rows that take every drain place that frees.
  task automatic test_slow_drain();
    int lags [4]   = '{14, 15, 16, 30};
    int delays [4] = '{15, 16, 17, 16};
    max_cycles = 40000;
    clusters.delay_min = 1;
    clusters.delay_max = 1;
    foreach (lags[i]) slow_drain(lags[i], delays[i]);
  endtask

  task automatic slow_drain(int lag, int credit_delay);
    // With 64 EVICTs ahead of it and eight drains per 19 cycles, an EVICT waits about 150 cycles. The limit leaves
    // room for the uneven service of the design, whose longest wait here is about 700 cycles.
    localparam int WAIT_LIMIT = 1200;   // cycles from the take of an EVICT to its WB_DONE
    home_txn evicts [$];
    home_txn outstanding [64][$];
    int      turn;
    int      span;
    int      done;
    int      longest;
    int      total;
    int      over;
    int      lines_off;
    fresh_home();
    drain_sink.delay = credit_delay;
    turn = 0;

    // STREAM
    for (int i = 0; i < 2000; i++) begin
      home_txn  t;
      home_line line;
      int       cluster;
      cluster = -1;
      while (cluster < 0) begin
        while (dir.queue.size() > 1) @(cycle_event);
        for (int k = 0; k < 64 && cluster < 0; k++) begin
          int c;
          int held;
          c = (turn + k) % 64;
          held = 0;
          foreach (outstanding[c][j]) if (!outstanding[c][j].cpl_seen) held++;
          if (held < 2) cluster = c;
        end
        if (cluster < 0) @(cycle_event);
      end
      line = new_line(fresh_addr(), 6'(cluster));
      t = evict(line);
      t.line_delay = lag;
      outstanding[cluster].push_back(t);
      evicts.push_back(t);
      turn = (cluster + 1) % 64;
      send(t, cycle + 2);
      @(cycle_event);
    end
    while (evicts[$].req_edge < 0) @(cycle_event);
    settle(8000);
    drain_sink.delay = 2;

    // EVICT TO WB_DONE
    done = 0;
    longest = 0;
    total = 0;
    over = 0;
    lines_off = 0;
    foreach (evicts[i]) begin
      home_txn e;
      int      cycles;
      e = evicts[i];
      if (e.line == null || e.line.sent_edge - e.req_edge != lag) lines_off++;
      if (!e.cpl_seen || e.cpl_status != home_ref_model::WB_DONE) begin
        over++;
        if (over <= 8)
          score.fail($sformatf("slow drain, lines %0d cycles late, credits back after %0d: %s taken at edge %0d has no WB_DONE",
                               lag, credit_delay, e.describe(), e.req_edge));
        continue;
      end
      cycles = e.cpl_edge - e.req_edge;
      done++;
      total += cycles;
      if (cycles > longest) longest = cycles;
      if (cycles > WAIT_LIMIT) begin
        over++;
        if (over <= 8)
          score.fail($sformatf("slow drain, lines %0d cycles late, credits back after %0d: %s taken at edge %0d waited %0d cycles for WB_DONE, limit %0d",
                               lag, credit_delay, e.describe(), e.req_edge, cycles, WAIT_LIMIT));
      end
    end
    span = evicts[$].req_edge - evicts[0].req_edge + 1;
    $display("slow drain, lines %0d cycles late, credits back after %0d: %0d EVICTs, WB_DONE at most %0d and on average %0.1f cycles after the take, %0d over %0d; taken in %0d cycles, %0.3f per cycle; %0d lines off the lag",
             lag, credit_delay, evicts.size(), longest, done == 0 ? 0.0 : real'(total) / done, over, WAIT_LIMIT, span,
             real'(evicts.size()) / span, lines_off);
  endtask

  // OLD OWNER'S EVICT AFTER A UNIQUE FORWARD
  // Cluster 1 owns X dirty and has evicted it. Its line (version 1) is in the buffer while its EVICT is still on
  // the way, and a READ_UNIQUE from cluster 59 names it as owner, so cluster 1 answers FWD_EVICTED and home
  // forwards version 1 from the slot with the ownership. Cluster 59 writes version 2 and evicts it at once. The old
  // owner's EVICT must then drain its slot as DRAIN_CLEAN, so memory keeps version 2 for a READ_SHARED that
  // follows. Rounds vary the request (READ_UNIQUE, UPGRADE from a cluster without a copy, READ_SHARED), the order
  // of the two EVICTs and how the forward starts. A READ_SHARED hands nothing on, so the old owner drains dirty.
  task automatic test_handover();
    max_cycles = 6000;
    clusters.delay_min = 2;
    clusters.delay_max = 2;
    fresh_home();
    for (int round = 0; round < 10; round++) handover_round(round);
  endtask

  task automatic handover_round(int round);
    bit [2:0]  op;
    bit        old_first;
    bit        line_late;
    bit        sharer_late;
    bit [39:0] addr;
    home_line  old_line;
    home_line  write_back;
    home_line  latest;
    home_txn   r;
    home_txn   old_evict;
    home_txn   new_evict;
    home_txn   reader;
    int        base;
    int        at;
    op = round < 6 ? (round % 3 == 2 ? UPGRADE : READ_UNIQUE) : (round < 8 ? READ_SHARED : UPGRADE);
    old_first = round % 2 == 1;
    line_late = round == 3 || round == 7;
    sharer_late = round == 4 || round == 9;
    addr = round == 0 ? 40'h40_397d_4e7e : fresh_addr();
    base = round == 0 ? edge_at(15) : cycle + 6;

    // CLUSTER 1'S LINE IN THE BUFFER, READ FROM CLUSTER 59 NAMING OWNER 1
    r = forward_read(op, addr, round == 0 ? 8'd239 : core_of(59), sharer_late ? 64'd1 << 20 : '0, 6'd1);
    old_line = r.line;
    old_line.clean = 0;
    if (sharer_late) r.hold_mask[20] = 1'b1;
    send_line(old_line, line_late ? base + 12 : base);
    send(r, base);
    if (sharer_late) begin
      wait_probes(r, 40);
      r.release_edge = cycle + 12;
    end
    wait_for(r, 200, "read served from the old owner's slot");
    if (!r.fwd_out_seen) score.fail($sformatf("handover round %0d: %s was not served from the buffer", round, r.describe()));

    // NEW OWNER WRITES BACK AT ONCE, OLD OWNER'S EVICT ARRIVES, THEN A READER
    at = cycle + 2;
    old_evict = request(EVICT, addr, round == 0 ? 8'd6 : core_of(1));
    new_evict = null;
    latest = old_line;
    if (op != READ_SHARED) begin
      write_back = new_line(addr, 6'd59);
      write_back.clean = 0;
      latest = write_back;
      new_evict = request(EVICT, addr, round == 0 ? 8'd237 : core_of(59));
      send_line(write_back, old_first ? at + 1 : at);
    end
    if (old_first) send(old_evict, at);
    if (new_evict != null) send(new_evict, old_first ? at + 1 : at);
    if (!old_first) send(old_evict, at + 1);
    reader = request(READ_SHARED, addr, round == 0 ? 8'd172 : core_of(43));
    send(reader, at + 2);
    if (reader.owner_valid || reader.sharers != 0)
      score.fail($sformatf("bench: handover round %0d reader names owner %0d/%0d sharers %h", round,
                           reader.owner_valid, reader.owner, reader.sharers));
    settle(400);

    if (round == 0)
      $display("handover: line and read in at edges %0d and %0d, FWD_EVICTED at %0d, FORWARD at %0d, completion at %0d; new owner's drain at %0d, old owner's at %0d, reader taken at %0d and completed at %0d",
               old_line.sent_edge - origin, r.req_edge - origin, r.fwd_rsp_edge - origin, r.fwd_out_edge - origin,
               r.cpl_edge - origin, write_back.drain_edge - origin, old_line.drain_edge - origin,
               reader.req_edge - origin, reader.cpl_edge - origin);
    if (!data.memory_holds(addr) || data.memory[addr] != latest.expect_data)
      score.fail($sformatf("handover round %0d: memory does not hold %s after both drains", round,
                           op == READ_SHARED ? "the old owner's line" : "the new owner's write-back"));
    if (!reader.cpl_seen || !reader.memory_read || reader.memory_data != latest.expect_data)
      score.fail($sformatf("handover round %0d: %s read %s from memory", round, reader.describe(),
                           !reader.memory_read ? "nothing" :
                           (reader.memory_data == old_line.expect_data ? "the old owner's line" : "another line")));
  endtask

  // RANDOM
  task automatic test_random();
    int n;
    max_cycles = 12000;
    n = 650;
    clusters.delay_min = 1;
    clusters.delay_max = (seed % 2 == 1) ? 20 : 6;
    clusters.any_port_percent = 25;
    build_pool(seed % 2 == 1 ? 10 : 4);
    for (int i = 0; i < n; i++) begin
      random_request(1, 1, seed % 2 == 1 ? 30 : 10);
      stir_credits(seed % 2 == 1 ? 1 : 2, 30);
      if (random.chance(50)) wait_cycles(random.range(1, 3));
    end
    release_deferred(1);
    release_credits();
    settle(6000);
  endtask

  // RUN
  initial begin
    random = new(1);
    score = new;
    clusters = new(score, random);
    data = new(score, random);
    dir = new(score);
    for (int q = 0; q < 4; q++) probe_sink[q] = new($sformatf("probe port %0d", q), score, 16);
    cpl_sink = new("completion", score, 16);
    forward_sink = new("data forward class", score, 8);
    drain_sink = new("data drain class", score, 8);
    for (int q = 0; q < 4; q++) score.probe_sink[q] = probe_sink[q];
    score.cpl_sink = cpl_sink;
    score.forward_sink = forward_sink;
    score.drain_sink = drain_sink;
    foreach (prb_data[q]) prb_data[q] = '0;
    foreach (rsp_data[q]) rsp_data[q] = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(seed);
    clusters.random = random;
    data.random = random;

    // POWER-ON RESET
    rst_home_n = 1'b0;
    wait_cycles(6);
    @(negedge clk_home);
    rst_home_n = 1'b1;
    while (!up) begin
      if (cycle > 40) begin
        score.fail("home_up never rose after the first reset");
        finish_run();
      end
      @(cycle_event);
    end

    // +test takes one name, or several separated by commas that run one after another
    begin
      string names [$];
      int    from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[i]) begin
        if (i > 0) begin
          settle();
          test_start = cycle;
        end
        current_test = names[i];
        run_test(names[i]);
      end
    end

    settle();
    final_checks();
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "same_line":  test_same_line();
      "evict_race": test_evict_race();
      "ecc":        test_ecc();
      "credits":    test_credits();
      "timeout":    test_timeout();
      "config":     test_config();
      "reset":      test_reset();
      "ownership":  test_ownership();
      "random":     test_random();
      "stray":      test_stray();
      "order":      test_order();
      "starve":     test_starve();
      "handover":   test_handover();
      "evict_stream": test_evict_stream();
      "slow_drain":   test_slow_drain();
      "search_again": test_search_again();
      default:      score.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // END OF RUN
  function automatic void summary();
    int by_status [16];
    int by_source [4];
    int probes;
    int forwards;
    int chained;
    foreach (score.history[i]) begin
      home_txn t;
      t = score.history[i];
      if (t.cpl_seen) by_status[t.cpl_status]++;
      if (t.cpl_seen && t.cpl_status == 0) by_source[t.cpl_source]++;
      probes += t.n_probes;
      if (t.fwd_out_seen) forwards++;
      if (t.pred != null) chained++;
    end
    $display("summary: %0d requests since the last reset, %0d chained, %0d probes, %0d forwards from the buffer",
             score.history.size(), chained, probes, forwards);
    $display("summary: OK %0d (none %0d owner %0d buffer %0d memory %0d), WB_DONE %0d, CONFIG_DONE %0d, timeout %0d, owner disabled %0d, opcode %0d",
             by_status[0], by_source[0], by_source[1], by_source[2], by_source[3], by_status[1], by_status[2],
             by_status[8], by_status[9], by_status[10]);
    $display("summary: %0d lines in, %0d drained, %0d responses, %0d forwards held by clusters, %0d upgrades sent as READ_UNIQUE",
             data.lines_in, data.lines_out, clusters.responses, clusters.holds, dir.refused);
  endfunction

  task automatic final_checks();
    wait_cycles(20);
    score.final_check();
    for (int q = 0; q < 4; q++)
      if (clusters.credits[q] != 8)
        score.fail($sformatf("response port %0d holds %0d credits at the end, expected 8", q, clusters.credits[q]));
    if (data.credits != 8)
      score.fail($sformatf("data ingress holds %0d credits at the end, expected 8", data.credits));
  endtask

  task automatic finish_run();
    summary();
    $display("FIGURE cycles %0d", cycle);
    if (score.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", score.errors, test_name);
    $finish;
  endtask

endmodule
