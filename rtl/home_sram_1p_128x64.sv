// Single-port 128x64 SRAM macro behind its own clock gate.
module home_sram_1p_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // CLOCK GATE
  logic macro_clk;

  home_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .rd_out  (read_data),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data)
  );

endmodule
