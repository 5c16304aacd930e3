// engine_lane_pair with clk toggling in every step, so that the induction counts half cycles
module engine_lane_gate (
  input wire         rst_n,
  input wire         engine_start,
  input wire [1:0]   cfg_layout,
  input wire [3:0]   cfg_num_subbands,
  input wire [8:0]   set_written,
  input wire [53:0]  set_exp,
  input wire [127:0] eng_rd_data,
  input wire         beam_valid,
  input wire [5:0]   beam_l,
  input wire [3:0]   beam_m
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  engine_lane_pair pair (
    .clk(clk), .rst_n(rst_n), .engine_start(engine_start), .cfg_layout(cfg_layout),
    .cfg_num_subbands(cfg_num_subbands), .set_written(set_written), .set_exp(set_exp),
    .eng_rd_data(eng_rd_data), .beam_valid(beam_valid), .beam_l(beam_l), .beam_m(beam_m)
  );

endmodule
