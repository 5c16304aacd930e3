// Occasion sequencer: occasion count, engine start once the last pass has drained, busy flags
module seq_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occ_start,
  input  logic        occ_end,
  input  logic        acc_idle,
  input  logic        report_done,
  output logic        engine_start,
  output logic        occ_busy,
  output logic        core_busy,
  output logic [15:0] occ_number
);

  logic [15:0] occ_count;
  logic        occ_open;
  logic        engine_wait;
  logic [1:0]  settle;

  assign core_busy = occ_open || occ_busy;

  // acc_idle is sampled from the fourth cycle after occ_end, so a vector completed by the last beat
  // has reached the accumulation side before its idle flag is trusted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_count <= 16'd0;
      occ_number <= 16'd0;
      occ_open <= 1'b0;
      occ_busy <= 1'b0;
      engine_wait <= 1'b0;
      settle <= 2'd0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      if (occ_start) begin
        occ_number <= occ_count;
        occ_count <= occ_count + 16'd1;
        occ_open <= 1'b1;
      end
      if (occ_end) begin
        occ_open <= 1'b0;
        occ_busy <= 1'b1;
        engine_wait <= 1'b1;
        settle <= 2'd0;
      end else if (engine_wait) begin
        if (settle != 2'd3) begin
          settle <= settle + 2'd1;
        end else if (acc_idle) begin
          engine_wait <= 1'b0;
          engine_start <= 1'b1;
        end
      end
      if (report_done) begin
        occ_busy <= 1'b0;
      end
    end
  end

endmodule
