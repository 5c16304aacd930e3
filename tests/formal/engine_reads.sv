// The unmutated qf_engine takes bank data only for its own reads and keeps the lane clock on through
// every accumulation
module engine_reads (
  input logic         clk,
  input logic         rst_n,
  input logic         engine_start,
  input logic [1:0]   cfg_layout,
  input logic [3:0]   cfg_num_subbands,
  input logic [8:0]   set_written,
  input logic [53:0]  set_exp,
  input logic [127:0] eng_rd_data,
  input logic         beam_valid,
  input logic [5:0]   beam_l,
  input logic [3:0]   beam_m
);

  localparam int TAG_STAGES = 13;

  logic [1:0]   eng_rd_valid;
  logic [7:0]   eng_rd_bank;
  logic [13:0]  eng_rd_addr;
  logic [1:0]   eng_wr_valid;
  logic [7:0]   eng_wr_bank;
  logic [13:0]  eng_wr_addr;
  logic [127:0] eng_wr_data;

  qf_engine #(
    .ENGINE_LANES(3)
  ) u_engine (
    .clk, .rst_n, .scan_en(1'b0), .engine_start, .cfg_layout, .cfg_num_subbands, .set_written, .set_exp,
    .eng_rd_valid, .eng_rd_bank, .eng_rd_addr, .eng_rd_data, .eng_wr_valid, .eng_wr_bank, .eng_wr_addr,
    .eng_wr_data, .beam_valid, .beam_l, .beam_m, .res_valid(), .res_kind(), .res_k(), .res_subband(),
    .res_re(), .res_im(), .eng_done(), .eng_mask(), .eng_emax(), .eng_ew()
  );

  logic [TAG_STAGES:1] tag_valid;
  logic                tag_first;
  logic                tag_last;
  logic                lane_clock_on;
  logic [5:1]          w_valid;
  logic                class_source;

  assign tag_valid = u_engine.tag_valid;
  assign tag_first = u_engine.tag_first;
  assign tag_last = u_engine.tag_last;
  assign lane_clock_on = u_engine.lane_clock_on;
  assign w_valid = u_engine.w_valid;
  assign class_source = u_engine.s_class_source[5];

  // Accumulations
  // One is open from the edge that adds its first term (stage 12) to the edge that registers its
  // result (stage 13).
  logic open_q = 1'b0;
  logic closing;

  assign closing = tag_valid[TAG_STAGES] && tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= (open_q && !closing) || (tag_valid[TAG_STAGES - 1] && tag_first);
    end
  end

  // Reads three cycles back
  logic [3:1] read_q = '0;
  logic [3:1] reset_q = '0;

  always_ff @(posedge clk) begin
    read_q <= {read_q[2:1], eng_rd_valid[0] && eng_rd_valid[1]};
    reset_q <= {reset_q[2:1], !rst_n};
  end

  always @(*) begin
    if (rst_n) begin
      // the lane gate never holds the lanes while an accumulation is open
      assert (lane_clock_on || !open_q);
      // every term joins an open accumulation or opens one
      assert (!tag_valid[TAG_STAGES - 1] || tag_first || open_q);
      // no empty stage between the terms of one accumulation
      assert (!open_q || closing || tag_valid[TAG_STAGES - 1]);
    end

    // bank data is taken three cycles after its read request, with no reset edge between
    if (w_valid[5] || (tag_valid[5] && !class_source)) begin
      assert (read_q[3] && reset_q == 3'b000);
    end
  end

endmodule
