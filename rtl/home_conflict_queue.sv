// Conflict queue: sharer vectors of waiting requests in the single-port memory.
module home_conflict_queue (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [6:0]  write_entry,
  input  logic [63:0] write_sharers,
  input  logic        read_valid,
  input  logic [6:0]  read_entry,
  output logic [63:0] read_sharers
);

  // PORT SHARING
  // The tracker never starts a read while a waiting request writes, so the write always goes in the cycle after its link.
  logic       chip_enable;
  logic [6:0] address;

  assign chip_enable = write_valid | read_valid;
  assign address     = write_valid ? write_entry : read_entry;

  home_sram_1p_128x64 u_cq (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (write_sharers),
    .read_data    (read_sharers)
  );

endmodule
