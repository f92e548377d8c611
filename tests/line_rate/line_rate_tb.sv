// Line-rate testbench: a stream of EVICTs whose lines follow them by a fixed lag, with every drain and WB_DONE checked.
`timescale 1ns / 1ps

module line_rate_tb;

  parameter int TRACKER_ENTRIES = 64;

  localparam real PERIOD        = 1.25;
  localparam int  EVICTS        = 3000;
  localparam int  WINDOW        = 250;
  localparam int  WINDOWS       = EVICTS / WINDOW;
  localparam real LINE_GBPS     = 51.2;       // one 64-byte line per cycle at 800 MHz
  localparam int  DATA_CREDITS  = 8;
  localparam int  DRAIN_CREDITS = 8;
  localparam int  TAIL_CYCLES   = 64;
  localparam int  CYCLE_LIMIT   = 50000;
  localparam int  ERROR_PRINTS  = 20;
  localparam int  SLOW_CYCLES   = 1000;     // WB_DONE later than this after its EVICT is counted as slow

  localparam logic [39:0] ADDRESS_BASE    = 40'h5a_0000_0000;
  localparam logic [2:0]  OP_EVICT        = 3'd3;
  localparam logic [3:0]  STATUS_WB_DONE  = 4'd1;
  localparam logic [1:0]  OUT_DRAIN_DIRTY = 2'd1;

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
  logic [15:0]  scan_out;

  hagfish_home #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (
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
    .snp_prb0_credit (1'b0),
    .snp_prb1_valid  (prb_valid[1]),
    .snp_prb1_data   (prb_data[1]),
    .snp_prb1_credit (1'b0),
    .snp_prb2_valid  (prb_valid[2]),
    .snp_prb2_data   (prb_data[2]),
    .snp_prb2_credit (1'b0),
    .snp_prb3_valid  (prb_valid[3]),
    .snp_prb3_data   (prb_data[3]),
    .snp_prb3_credit (1'b0),
    .snp_rsp0_valid  (1'b0),
    .snp_rsp0_data   (48'd0),
    .snp_rsp0_credit (rsp_credit[0]),
    .snp_rsp1_valid  (1'b0),
    .snp_rsp1_data   (48'd0),
    .snp_rsp1_credit (rsp_credit[1]),
    .snp_rsp2_valid  (1'b0),
    .snp_rsp2_data   (48'd0),
    .snp_rsp2_credit (rsp_credit[2]),
    .snp_rsp3_valid  (1'b0),
    .snp_rsp3_data   (48'd0),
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
    .home_drained    (1'b1),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2.0) clk_home = ~clk_home;

  // STREAM CONTENTS
  function automatic logic [39:0] address_of(input int index);
    return ADDRESS_BASE + 40'(index);
  endfunction

  function automatic logic [5:0] cluster_of(input int index);
    return 6'(index % 64);
  endfunction

  function automatic logic [7:0] core_of(input int index);
    return {cluster_of(index), 2'((index / 64) % 4)};
  endfunction

  function automatic logic [7:0] tag_of(input int index);
    return 8'(index);
  endfunction

  function automatic int index_of(input logic [39:0] address);
    logic [39:0] offset;
    offset = address - ADDRESS_BASE;
    return (address >= ADDRESS_BASE && offset < 40'(EVICTS)) ? int'(offset) : -1;
  endfunction

  function automatic logic [159:0] evict_request(input int index);
    logic [159:0] request;
    request         = '0;
    request[2:0]    = OP_EVICT;
    request[42:3]   = address_of(index);
    request[50:43]  = core_of(index);
    request[58:51]  = tag_of(index);
    return request;
  endfunction

  // Check bit j covers the data bits whose codeword position has bit j set, and c[7] makes the 72 bits even.
  function automatic logic [7:0] check_byte(input logic [63:0] data);
    logic [7:0] check;
    int         data_bit;
    check    = '0;
    data_bit = 0;
    for (int position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 7; j++) begin
          if (((position >> j) & 1) != 0) begin
            check[j] = check[j] ^ data[data_bit];
          end
        end
        data_bit++;
      end
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic logic [575:0] line_of(input int index);
    logic [575:0] line;
    logic [63:0]  word;
    for (int k = 0; k < 8; k++) begin
      word                 = (64'(index) * 8 + 64'(k) + 1) * 64'h9e37_79b9_7f4a_7c15;
      line[64*k +: 64]     = word;
      line[512 + 8*k +: 8] = check_byte(word);
    end
    return line;
  endfunction

  function automatic logic [63:0] line_header(input int index);
    return {16'd0, cluster_of(index), address_of(index), 2'd0};
  endfunction

  // RUN STATE
  int lag;
  int sustained_from;
  int mean_from;
  int mean_to;
  int cycle;
  int errors;
  int next_evict;
  int next_line;
  int drains;
  int completions;
  int data_credits;
  int drains_outstanding;
  int late_lines;
  int max_late;
  int finish_cycle;
  int wb_done_max;
  int slow_evicts;
  int take_cycle [EVICTS];
  int line_cycle [EVICTS];
  int drain_cycle [EVICTS];
  int done_cycle [EVICTS];

  logic [3:0] cpl_return;                    // bit 0 is driven in the current cycle
  logic [3:0] drain_return;
  logic [3:0] forward_return;

  task automatic error(input string message);
    if (errors < ERROR_PRINTS) begin
      $display("line_rate: FAIL cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // OUTPUT CHECKS
  task automatic check_line_out();
    int index;
    index = index_of(dat_out_hdr[41:2]);
    if (index < 0) begin
      error($sformatf("drain of unknown line %h", dat_out_hdr[41:2]));
    end else if (line_cycle[index] < 0) begin
      error($sformatf("drain of line %0d before it was sent", index));
    end else if (drain_cycle[index] >= 0) begin
      error($sformatf("second drain of line %0d", index));
    end else begin
      if (dat_out_hdr[1:0] != OUT_DRAIN_DIRTY || dat_out_hdr[58] != 1'b1) begin
        error($sformatf("line %0d leaves with kind %0d class %0d", index, dat_out_hdr[1:0], dat_out_hdr[58]));
      end
      if (dat_out_hdr[49:42] != {2'b00, cluster_of(index)}) begin
        error($sformatf("line %0d drained to %h, expected %h", index, dat_out_hdr[49:42], {2'b00, cluster_of(index)}));
      end
      if (dat_out_hdr[57:50] != 8'd0 || dat_out_hdr[59] != 1'b0 || dat_out_hdr[63:60] != 4'd0) begin
        error($sformatf("line %0d drain header %h has tag, poison or spare bits set", index, dat_out_hdr));
      end
      if (dat_out_data != line_of(index)) begin
        error($sformatf("line %0d drained with the wrong data", index));
      end
      drain_cycle[index] = cycle;
      drains++;
    end
  endtask

  task automatic check_completion();
    int index;
    index = index_of(cpl_data[61:22]);
    if (index < 0) begin
      error($sformatf("completion %h for an unknown line", cpl_data));
    end else if (take_cycle[index] < 0) begin
      error($sformatf("completion for line %0d before its EVICT", index));
    end else if (done_cycle[index] >= 0) begin
      error($sformatf("second completion for EVICT %0d", index));
    end else begin
      if (cpl_data[3:0] != STATUS_WB_DONE || cpl_data[5:4] != 2'd0 || cpl_data[63:62] != 2'd0) begin
        error($sformatf("EVICT %0d completes with %h", index, cpl_data));
      end
      if (cpl_data[13:6] != core_of(index) || cpl_data[21:14] != tag_of(index)) begin
        error($sformatf("EVICT %0d completes with core %h tag %h", index, cpl_data[13:6], cpl_data[21:14]));
      end
      if (drain_cycle[index] < 0 || drain_cycle[index] >= cycle) begin
        error($sformatf("WB_DONE of EVICT %0d does not follow its drain", index));
      end
      done_cycle[index] = cycle;
      completions++;
    end
  endtask

  // ONE CYCLE
  // Outputs are read and inputs driven at the falling edge, so the bench never races the gated clocks at the rising edge.
  task automatic step();

    // Egress credits, 2 cycles after each transfer
    cpl_credit         = cpl_return[0];
    dat_out_credit     = {drain_return[0], forward_return[0]};
    drains_outstanding = drains_outstanding - int'(drain_return[0]);
    cpl_return         = cpl_return >> 1;
    drain_return       = drain_return >> 1;
    forward_return     = forward_return >> 1;

    if (dat_out_valid) begin
      check_line_out();
      if (dat_out_hdr[58]) begin
        drain_return[1] = 1'b1;
        drains_outstanding++;
      end else begin
        forward_return[1] = 1'b1;
      end
      if (drains_outstanding > DRAIN_CREDITS) begin
        error("more drains outstanding than drain credits");
      end
    end

    if (cpl_valid) begin
      check_completion();
      cpl_return[1] = 1'b1;
    end

    if (|prb_valid) begin
      error($sformatf("probe sent on ports %b", prb_valid));
    end

    // Directory
    req_valid = next_evict < EVICTS;
    req_data  = req_valid ? evict_request(next_evict) : '0;
    if (req_valid && req_ready) begin
      take_cycle[next_evict] = cycle;
      next_evict++;
    end

    // Lines, each due lag cycles after its EVICT, sent only with a credit in hand
    dat_in_valid = 1'b0;
    if (next_line < next_evict && take_cycle[next_line] + lag <= cycle && data_credits > 0) begin
      dat_in_valid = 1'b1;
      dat_in_hdr   = line_header(next_line);
      dat_in_data  = line_of(next_line);
      data_credits--;
      line_cycle[next_line] = cycle;
      if (cycle > take_cycle[next_line] + lag) begin
        late_lines++;
        if (cycle - take_cycle[next_line] - lag > max_late) begin
          max_late = cycle - take_cycle[next_line] - lag;
        end
      end
      next_line++;
    end

    // A credit granted in this cycle can be used from the next one.
    if (dat_in_credit) begin
      data_credits++;
      if (data_credits > DATA_CREDITS) begin
        error("home granted more than 8 data credits");
      end
    end

  endtask

  // SPANS
  // A span runs from the cycle EVICT first is taken to the cycle EVICT last is taken, and a span that ends with the
  // stream ends one cycle after its last EVICT.
  function automatic int bound(input int evict);
    return (evict < EVICTS) ? take_cycle[evict] : take_cycle[EVICTS - 1] + 1;
  endfunction

  function automatic int lines_between(input bit drained, input int first, input int last);
    int count;
    int stamp;
    count = 0;
    for (int i = 0; i < EVICTS; i++) begin
      stamp = drained ? drain_cycle[i] : line_cycle[i];
      if (stamp >= first && stamp < last) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_span(input string label, input int first, input int last);
    int  start;
    int  cycles;
    real scale;
    start  = bound(first);
    cycles = bound(last) - start;
    scale  = LINE_GBPS / real'(cycles);
    $display("line_rate: %s evicts %0d-%0d cycles %0d evict_gbps %.3f in_gbps %.3f out_gbps %.3f", label, first, last,
             cycles, scale * real'(last - first), scale * real'(lines_between(1'b0, start, start + cycles)),
             scale * real'(lines_between(1'b1, start, start + cycles)));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("lag=%d", lag)) begin
      $display("line_rate: FAIL no +lag given");
      $finish;
    end
    if (!$value$plusargs("sustained_from=%d", sustained_from)) begin
      sustained_from = (TRACKER_ENTRIES > 64) ? 1000 : 750;
    end
    if (!$value$plusargs("mean_from=%d", mean_from)) begin
      mean_from = 600;
    end
    if (!$value$plusargs("mean_to=%d", mean_to)) begin
      mean_to = 2700;
    end

    cycle              = 0;
    errors             = 0;
    next_evict         = 0;
    next_line          = 0;
    drains             = 0;
    completions        = 0;
    data_credits       = 0;
    drains_outstanding = 0;
    late_lines         = 0;
    max_late           = 0;
    finish_cycle       = -1;
    cpl_return         = '0;
    drain_return       = '0;
    forward_return     = '0;
    for (int i = 0; i < EVICTS; i++) begin
      take_cycle[i]  = -1;
      line_cycle[i]  = -1;
      drain_cycle[i] = -1;
      done_cycle[i]  = -1;
    end

    // Encoder against the code table of the interface
    if (check_byte(64'h0) != 8'h00 || check_byte(64'h1) != 8'h83 || check_byte(64'h8000_0000_0000_0000) != 8'hc7 ||
        check_byte(64'h0123_4567_89ab_cdef) != 8'h9c || check_byte(64'hffff_ffff_ffff_ffff) != 8'hff) begin
      error("check byte encoder disagrees with the code table");
    end

    // Reset and home_up
    repeat (4) @(negedge clk_home);
    rst_home_n = 1'b1;
    while (!home_up) begin
      @(negedge clk_home);
      cycle++;
      if (cycle > 100) begin
        $display("line_rate: FAIL home_up did not rise");
        $finish;
      end
    end
    cycle = 0;

    // Stream
    while (errors < ERROR_PRINTS) begin
      step();
      if (finish_cycle < 0 && next_evict == EVICTS && drains == EVICTS && completions == EVICTS) begin
        finish_cycle = cycle;
      end
      if (finish_cycle >= 0 && cycle >= finish_cycle + TAIL_CYCLES) begin
        break;
      end
      if (cycle >= CYCLE_LIMIT) begin
        error($sformatf("run did not finish: %0d EVICTs taken, %0d lines sent, %0d drains, %0d WB_DONE", next_evict,
                        next_line, drains, completions));
        break;
      end
      @(negedge clk_home);
      cycle++;
    end

    // Credits all back after the tail
    if (errors == 0 && data_credits != DATA_CREDITS) begin
      error($sformatf("%0d data credits in hand after the run, expected %0d", data_credits, DATA_CREDITS));
    end
    if (errors == 0 && drains_outstanding != 0) begin
      error($sformatf("%0d drain credits not returned after the run", drains_outstanding));
    end

    // Figures
    wb_done_max = 0;
    slow_evicts = 0;
    for (int i = 0; i < EVICTS; i++) begin
      if (done_cycle[i] - take_cycle[i] > wb_done_max) begin
        wb_done_max = done_cycle[i] - take_cycle[i];
      end
      if (done_cycle[i] - take_cycle[i] > SLOW_CYCLES) begin
        slow_evicts++;
      end
    end
    if (errors == 0) begin
      $display("line_rate: entries %0d lag %0d", TRACKER_ENTRIES, lag);
      for (int w = 0; w < WINDOWS; w++) begin
        report_span($sformatf("window %0d", w), w * WINDOW, (w + 1) * WINDOW);
      end
      report_span("sustained", sustained_from, EVICTS);
      report_span("mean", mean_from, mean_to);
      $display("line_rate: late_lines %0d max_late_cycles %0d", late_lines, max_late);
      $display("line_rate: wb_done_max_cycles %0d slow_evicts %0d", wb_done_max, slow_evicts);
      $display("line_rate: finish_cycle %0d", finish_cycle);
      $display("line_rate: PASS");
    end else begin
      $display("line_rate: FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
