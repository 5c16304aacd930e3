// qf_engine beside the mutant whose lane clock gate is always open
module engine_lane_pair (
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

  localparam int LANES = 3;
  localparam int PAIRS = 2;
  localparam int CLASS_ENTRIES = 24;

  // Both engines
  logic [1:0]   rd_valid [2];
  logic [7:0]   rd_bank [2];
  logic [13:0]  rd_addr [2];
  logic [1:0]   wr_valid [2];
  logic [7:0]   wr_bank [2];
  logic [13:0]  wr_addr [2];
  logic [127:0] wr_data [2];
  logic         res_valid [2];
  logic [3:0]   res_kind [2];
  logic [1:0]   res_k [2];
  logic [3:0]   res_subband [2];
  logic [41:0]  res_re [2];
  logic [41:0]  res_im [2];
  logic         done [2];
  logic [8:0]   mask [2];
  logic [5:0]   emax [2];
  logic [5:0]   ew [2];

  qf_engine #(
    .ENGINE_LANES(LANES)
  ) u_engine (
    .clk, .rst_n, .scan_en(1'b0), .engine_start, .cfg_layout, .cfg_num_subbands, .set_written, .set_exp,
    .eng_rd_valid(rd_valid[0]), .eng_rd_bank(rd_bank[0]), .eng_rd_addr(rd_addr[0]), .eng_rd_data,
    .eng_wr_valid(wr_valid[0]), .eng_wr_bank(wr_bank[0]), .eng_wr_addr(wr_addr[0]),
    .eng_wr_data(wr_data[0]), .beam_valid, .beam_l, .beam_m, .res_valid(res_valid[0]),
    .res_kind(res_kind[0]), .res_k(res_k[0]), .res_subband(res_subband[0]), .res_re(res_re[0]),
    .res_im(res_im[0]), .eng_done(done[0]), .eng_mask(mask[0]), .eng_emax(emax[0]), .eng_ew(ew[0])
  );

  qf_engine_mutant #(
    .ENGINE_LANES(LANES)
  ) u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .engine_start, .cfg_layout, .cfg_num_subbands, .set_written, .set_exp,
    .eng_rd_valid(rd_valid[1]), .eng_rd_bank(rd_bank[1]), .eng_rd_addr(rd_addr[1]), .eng_rd_data,
    .eng_wr_valid(wr_valid[1]), .eng_wr_bank(wr_bank[1]), .eng_wr_addr(wr_addr[1]),
    .eng_wr_data(wr_data[1]), .beam_valid, .beam_l, .beam_m, .res_valid(res_valid[1]),
    .res_kind(res_kind[1]), .res_k(res_k[1]), .res_subband(res_subband[1]), .res_re(res_re[1]),
    .res_im(res_im[1]), .eng_done(done[1]), .eng_mask(mask[1]), .eng_emax(emax[1]), .eng_ew(ew[1])
  );

  logic [13:1] tag_valid;

  assign tag_valid = u_engine.tag_valid;

  // Accumulations of the unmutated engine, as in engine_reads.sv, and its stage 13 valid bit one
  // cycle on
  logic open_q = 1'b0;
  logic live_q = 1'b0;
  logic closing;

  assign closing = tag_valid[13] && u_engine.tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      live_q <= 1'b0;
    end else begin
      open_q <= (open_q && !closing) || (tag_valid[12] && u_engine.tag_first);
      live_q <= tag_valid[13];
    end
  end

  // engine_reads.sv proves these of the unmutated engine alone
  always @(*) begin
    if (rst_n) begin
      assume (!tag_valid[12] || u_engine.tag_first || open_q);
      assume (!open_q || closing || tag_valid[12]);
    end
  end

  // Ports
  always @(*) begin
    assert (rd_valid[0] == rd_valid[1] && rd_bank[0] == rd_bank[1] && rd_addr[0] == rd_addr[1]);
    assert (wr_valid[0] == wr_valid[1] && wr_bank[0] == wr_bank[1] && wr_addr[0] == wr_addr[1]);
    assert (wr_data[0] == wr_data[1]);
    assert (res_valid[0] == res_valid[1] && res_kind[0] == res_kind[1] && res_k[0] == res_k[1]);
    assert (res_subband[0] == res_subband[1]);
    assert (done[0] == done[1] && mask[0] == mask[1] && emax[0] == emax[1] && ew[0] == ew[1]);
    if (res_valid[0]) begin
      assert (res_re[0] == res_re[1] && res_im[0] == res_im[1]);
    end
  end

  // Lemmas
  // Each lane register is compared only while the tag stage that it belongs to is valid.
  always @(*) begin
    assert (u_engine.trace == u_mutant.trace);
    for (int e = 0; e < CLASS_ENTRIES; e++) begin
      assert (u_engine.class_re[e] == u_mutant.class_re[e] && u_engine.class_im[e] == u_mutant.class_im[e]);
    end

    for (int n = 2; n <= 5; n++) begin
      if (tag_valid[n]) begin
        assert (u_engine.p_use[n] == u_mutant.p_use[n] && u_engine.p_cross[n] == u_mutant.p_cross[n]
                && u_engine.p_double[n] == u_mutant.p_double[n]);
      end
    end
    for (int n = 3; n <= 5; n++) begin
      for (int k = 0; k < LANES; k++) begin
        if (tag_valid[n]) begin
          assert (u_engine.p_phase0[n][k] == u_mutant.p_phase0[n][k]
                  && u_engine.p_phase1[n][k] == u_mutant.p_phase1[n][k]);
        end
      end
    end

    for (int k = 0; k < LANES; k++) begin
      if (tag_valid[6]) begin
        assert (u_engine.op_re[k] == u_mutant.op_re[k] && u_engine.op_im[k] == u_mutant.op_im[k]);
        assert (u_engine.op_u[k] == u_mutant.op_u[k] && u_engine.op_v[k] == u_mutant.op_v[k]);
        assert (u_engine.op_w[k] == u_mutant.op_w[k] && u_engine.op_x[k] == u_mutant.op_x[k]);
      end
      for (int i = 0; i < 4; i++) begin
        if (tag_valid[7]) begin
          assert (u_engine.slice_re[k][i] == u_mutant.slice_re[k][i]
                  && u_engine.slice_im[k][i] == u_mutant.slice_im[k][i]);
        end
      end
      if (tag_valid[8]) begin
        assert (u_engine.part_re_high[k] == u_mutant.part_re_high[k]
                && u_engine.part_re_low[k] == u_mutant.part_re_low[k]);
        assert (u_engine.part_im_high[k] == u_mutant.part_im_high[k]
                && u_engine.part_im_low[k] == u_mutant.part_im_low[k]);
      end
      if (tag_valid[9]) begin
        assert (u_engine.product_re[k] == u_mutant.product_re[k]
                && u_engine.product_im[k] == u_mutant.product_im[k]);
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (tag_valid[10]) begin
        assert (u_engine.pair_re[p] == u_mutant.pair_re[p] && u_engine.pair_im[p] == u_mutant.pair_im[p]);
      end
    end
    if (tag_valid[11]) begin
      assert (u_engine.tree_re == u_mutant.tree_re && u_engine.tree_im == u_mutant.tree_im);
    end
    if (tag_valid[12]) begin
      assert (u_engine.term_re == u_mutant.term_re && u_engine.term_im == u_mutant.term_im);
      assert (u_engine.term_carry_re == u_mutant.term_carry_re
              && u_engine.term_carry_im == u_mutant.term_carry_im);
    end
    if (tag_valid[13]) begin
      assert (u_engine.acc_low_re == u_mutant.acc_low_re && u_engine.acc_low_im == u_mutant.acc_low_im);
      assert (u_engine.acc_carry_re == u_mutant.acc_carry_re
              && u_engine.acc_carry_im == u_mutant.acc_carry_im);
      assert (u_engine.term_high_re == u_mutant.term_high_re
              && u_engine.term_high_im == u_mutant.term_high_im);
      assert (u_engine.start_high == u_mutant.start_high && u_engine.high_first == u_mutant.high_first);
    end
    if (live_q) begin
      assert (u_engine.acc_high_re == u_mutant.acc_high_re && u_engine.acc_high_im == u_mutant.acc_high_im);
      assert (u_engine.low_re == u_mutant.low_re && u_engine.low_im == u_mutant.low_im);
    end

    // a term that does not open its accumulation follows the one before it without a gap
    if (open_q) begin
      assert (tag_valid[13]);
    end
    if (tag_valid[13]) begin
      assert (u_engine.high_first == u_engine.tag[13][14]);
    end
    if (tag_valid[13] && !u_engine.tag[13][14]) begin
      assert (live_q);
    end
    if (u_engine.res_valid_q) begin
      assert (live_q);
    end
  end

endmodule
