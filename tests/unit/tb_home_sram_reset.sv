// Unit testbench for the macro wrappers with their models and the reset synchroniser.
`timescale 1ns / 1ps

module tb_home_sram_reset;

  logic        clk;
  logic        test_enable;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        chip_enable;
  logic        single_write_enable;
  logic [6:0]  single_address;
  logic [63:0] single_write_data;
  logic [63:0] single_read_data;
  logic        rst_n_async;
  logic        test_mode;
  logic        rst_n_sync;

  home_sram_2p_128x64 dut_2p (
    .clk           (clk),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  home_sram_1p_128x64 dut_1p (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (single_write_enable),
    .address      (single_address),
    .write_data   (single_write_data),
    .read_data    (single_read_data)
  );

  home_reset_sync dut_reset (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  function automatic logic [63:0] pattern(input int address, input int round);
    return {32'(address * 32'h9e37_79b9 + round), 32'(round * 32'h85eb_ca6b + address)};
  endfunction

  initial begin
    errors              = 0;
    test_enable         = 1'b0;
    write_enable        = 1'b0;
    write_address       = '0;
    write_data          = '0;
    read_enable         = 1'b0;
    read_address        = '0;
    chip_enable         = 1'b0;
    single_write_enable = 1'b0;
    single_address      = '0;
    single_write_data   = '0;
    rst_n_async         = 1'b1;
    test_mode           = 1'b0;

    // TWO-PORT: FILL
    @(negedge clk);
    for (int a = 0; a < 128; a++) begin
      write_enable  = 1'b1;
      write_address = 7'(a);
      write_data    = pattern(a, 0);
      @(negedge clk);
    end
    write_enable = 1'b0;

    // TWO-PORT: READ BACK ONE CYCLE AFTER THE SAMPLING EDGE
    for (int a = 0; a < 128; a++) begin
      read_enable  = 1'b1;
      read_address = 7'(a);
      @(negedge clk);
      check(read_data === pattern(a, 0), $sformatf("2p read of %0d", a));
    end

    // TWO-PORT: READ AND WRITE OF ONE ADDRESS ON ONE EDGE
    read_enable   = 1'b1;
    read_address  = 7'd17;
    write_enable  = 1'b1;
    write_address = 7'd17;
    write_data    = pattern(17, 1);
    @(negedge clk);
    check(read_data === pattern(17, 0), "2p read during write returned new data");
    write_enable = 1'b0;
    @(negedge clk);
    check(read_data === pattern(17, 1), "2p write after read during write");

    // TWO-PORT: OUTPUT HOLDS WITHOUT A READ, ALSO WITH THE GATES FORCED OPEN
    read_address = 7'd3;
    @(negedge clk);
    read_enable  = 1'b0;
    read_address = 7'd4;
    @(negedge clk);
    @(negedge clk);
    check(read_data === pattern(3, 0), "2p output changed without a read");
    test_enable = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(read_data === pattern(3, 0), "2p output changed without a read in test");
    check(dut_2p.u_macro.memory[4] === pattern(4, 0), "2p write without write_enable in test");
    test_enable = 1'b0;

    // SINGLE-PORT: WRITE, READ, HOLD
    for (int a = 0; a < 128; a++) begin
      chip_enable         = 1'b1;
      single_write_enable = 1'b1;
      single_address      = 7'(a);
      single_write_data   = pattern(a, 2);
      @(negedge clk);
    end
    single_write_enable = 1'b0;
    for (int a = 127; a >= 0; a--) begin
      single_address = 7'(a);
      @(negedge clk);
      check(single_read_data === pattern(a, 2), $sformatf("1p read of %0d", a));
    end
    chip_enable    = 1'b0;
    single_address = 7'd9;
    @(negedge clk);
    @(negedge clk);
    check(single_read_data === pattern(0, 2), "1p output changed without chip_enable");
    single_write_enable = 1'b1;
    single_write_data   = 64'hdead;
    @(negedge clk);
    single_write_enable = 1'b0;
    chip_enable         = 1'b1;
    @(negedge clk);
    check(single_read_data === pattern(9, 2), "1p write without chip_enable");
    chip_enable = 1'b0;

    // RESET: ASYNCHRONOUS ASSERTION
    @(negedge clk);
    check(rst_n_sync === 1'b1, "reset output low before assertion");
    #2;
    rst_n_async = 1'b0;
    #1;
    check(rst_n_sync === 1'b0, "reset output did not fall at once");

    // RESET: RELEASE ON THE SECOND RISING EDGE
    @(negedge clk);
    rst_n_async = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_sync === 1'b0, "reset released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_sync === 1'b1, "reset not released after two edges");

    // RESET: TEST MODE BYPASS
    test_mode = 1'b1;
    @(negedge clk);
    rst_n_async = 1'b0;
    #1;
    check(rst_n_sync === 1'b0, "test mode assertion");
    @(negedge clk);
    rst_n_async = 1'b1;
    #1;
    check(rst_n_sync === 1'b1, "test mode release not immediate");
    test_mode = 1'b0;
    #1;
    check(rst_n_sync === 1'b0, "synchroniser stages not cleared by the bypassed reset");
    @(posedge clk);
    @(posedge clk);
    #1;
    check(rst_n_sync === 1'b1, "reset not released after leaving test mode");

    if (errors == 0) begin
      $display("PASS tb_home_sram_reset");
    end else begin
      $display("FAIL tb_home_sram_reset (%0d errors)", errors);
    end
    $finish;
  end

endmodule
