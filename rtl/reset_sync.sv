// Reset synchronizer: asynchronous assert, synchronous release, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q <= stage_q;
    end
  end

  // scan controls the reset directly
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
