// No engine start finds a written set within twelve clk cycles of a core reset edge
module core_start (
  input logic         clk,
  input logic         rst_n,
  input logic         ce_valid,
  input logic [159:0] ce_data,
  input logic [8:0]   ce_prb,
  input logic [1:0]   ce_ant,
  input logic [1:0]   ce_group,
  input logic [3:0]   ce_exp,
  input logic         ce_first,
  input logic         ce_last,
  input logic         rpt_ready,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         ring_in_valid,
  input logic [15:0]  ring_in_data,
  input logic         ring_in_first,
  input logic         ring_out_ready
);

  // core_rst_n, u_seq.engine_start and u_accum_ctrl.set_written are made ports of winchcombe by
  // the proof script
  logic       core_rst_n;
  logic       engine_start;
  logic [8:0] set_written;

  winchcombe dut (
    .clk(clk), .rst_n(rst_n), .ce_valid(ce_valid), .ce_ready(), .ce_data(ce_data), .ce_prb(ce_prb),
    .ce_ant(ce_ant), .ce_group(ce_group), .ce_exp(ce_exp), .ce_first(ce_first), .ce_last(ce_last),
    .rpt_valid(), .rpt_ready(rpt_ready), .rpt_data(), .rpt_first(), .rpt_last(), .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_ready(), .ring_in_data(ring_in_data),
    .ring_in_first(ring_in_first), .ring_out_valid(), .ring_out_ready(ring_out_ready), .ring_out_data(),
    .ring_out_first(), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(),
    .core_rst_n(core_rst_n), .\u_seq.engine_start (engine_start), .\u_accum_ctrl.set_written (set_written)
  );

  // clk toggles in every step, so the induction counts clk cycles, and ring_clk is free
  logic clk_before = 1'b0;
  logic stepped = 1'b0;

  always @($global_clock) begin
    clk_before <= clk;
    stepped <= 1'b1;
  end

  // The run starts with a core reset. Every 12 cycles that end within 12 cycles of a reset edge
  // contain that edge, so an induction over 24 steps needs no bound on the run.
  logic [3:0] since_reset = '0;
  logic       first_edge_seen = 1'b0;

  always @(posedge clk) begin
    first_edge_seen <= 1'b1;
    if (!core_rst_n) begin
      since_reset <= 4'd0;
    end else if (since_reset != 4'd15) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  always @(*) begin
    if (stepped) begin
      assume (clk != clk_before);
    end
    if (!first_edge_seen) begin
      assume (!rst_n);
    end
    if (first_edge_seen && since_reset < 4'd12 && engine_start) begin
      assert (set_written == 9'd0);
    end
  end

endmodule
