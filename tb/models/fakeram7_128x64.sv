// Behavioural model of the single-port 128x64 SRAM macro.
module fakeram7_128x64 (
  input  logic        clk,
  output logic [63:0] rd_out,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in
);

  logic [63:0] memory [128];

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
