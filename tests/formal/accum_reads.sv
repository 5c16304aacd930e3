// accum_ctrl writes an entry back three cycles after reading it, with no reset edge between
module accum_reads (
  input logic       clk,
  input logic       rst_n,
  input logic       occ_start,
  input logic       vector_full,
  input logic       vector_assembling,
  input logic [3:0] vector_subband,
  input logic [3:0] vector_exponent,
  input logic [3:0] lane_outside
);

  logic [1:0] acc_rd_valid;
  logic [1:0] acc_wr_valid;

  accum_ctrl u_accum (
    .clk, .rst_n, .occ_start, .vector_full, .vector_assembling, .vector_subband, .vector_exponent,
    .vector_take(), .row_upper(), .column_upper(), .lane_row(), .lane_column(), .lane_enable(),
    .load_product_shift(), .product_shift(), .load_add_controls(), .entry_shift(), .halve_product(),
    .zero_entry(), .lane_outside, .acc_rd_valid, .acc_rd_bank(), .acc_rd_addr(), .acc_wr_valid,
    .acc_wr_bank(), .acc_wr_addr(), .pass_idle(), .acc_idle(), .set_written(), .set_exp()
  );

  logic [3:1] read_q = '0;
  logic [3:1] reset_q = '0;

  always_ff @(posedge clk) begin
    read_q <= {read_q[2:1], acc_rd_valid == 2'b11};
    reset_q <= {reset_q[2:1], !rst_n};
  end

  // The write cycle is the one in which the lanes add the entry read for it. Its scale detector
  // result is registered in that edge and used one cycle later under stage_valid_q[4].
  always @(*) begin
    if (acc_wr_valid != 2'b00) begin
      assert (acc_wr_valid == 2'b11 && read_q[3] && reset_q == 3'b000);
    end
  end

endmodule
