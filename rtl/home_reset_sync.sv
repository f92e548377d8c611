// Reset synchroniser with asynchronous assertion and two-flop release.
module home_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  // RELEASE STAGES
  // These two flops keep their asynchronous clear and stay off the scan chains.
  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // TEST BYPASS
  assign rst_n_sync = test_mode ? rst_n_async : release_stage[1];

endmodule
