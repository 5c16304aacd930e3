// Two-flop synchronizer for a single-bit level
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
      q <= 1'b0;
    end else begin
      stage_q <= d;
      q <= stage_q;
    end
  end

endmodule
