// qf_engine beside the mutant whose wideband valid pipeline has no reset
module engine_wide_valid (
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

  // clk cycles since the last reset edge, held at 15
  logic [3:0] since_reset = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 4'd0;
    end else if (since_reset != 4'd15) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  // a setup at least eight cycles after the last reset edge, after which the pointers agree
  logic synced = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (u_engine.state == 4'd2 && since_reset >= 4'd8) begin
      synced <= 1'b1;
    end
  end

  logic [10:0] row;

  assign row = 11'(wr_addr[1][6:0]) * 11'd10 + 11'(wr_bank[1][3:0]);

  always @(*) begin
    // core_start.sv proves this at the top level
    if (since_reset < 4'd12 && engine_start) begin
      assume (set_written == 9'd0);
    end

    // Ports
    assert (rd_valid[0] == rd_valid[1] && rd_bank[0] == rd_bank[1] && rd_addr[0] == rd_addr[1]);
    assert (res_valid[0] == res_valid[1] && res_kind[0] == res_kind[1] && res_k[0] == res_k[1]);
    assert (res_subband[0] == res_subband[1] && res_re[0] == res_re[1] && res_im[0] == res_im[1]);
    assert (done[0] == done[1] && mask[0] == mask[1] && emax[0] == emax[1] && ew[0] == ew[1]);
    if (since_reset >= 4'd8) begin
      assert (wr_valid[0] == wr_valid[1]);
      if (wr_valid[0] != 2'd0) begin
        assert (wr_bank[0] == wr_bank[1] && wr_addr[0] == wr_addr[1] && wr_data[0] == wr_data[1]);
      end
    end else if (wr_valid[1] != 2'd0) begin
      // earlier writes of the mutant land in the wideband set, in both rows alike
      assert (wr_valid[1] == 2'b11 && wr_bank[1][7:4] == wr_bank[1][3:0] && wr_addr[1][13:7] == wr_addr[1][6:0]);
      assert (wr_bank[1][3:0] < 4'd10 && row >= 11'd1188 && row <= 11'd1221);
    end

    // Lemmas
    if (since_reset >= 4'd5) begin
      assert (u_mutant.w_valid == u_engine.w_valid);
    end
    if (since_reset >= 4'd6) begin
      assert (u_mutant.w6_last == u_engine.w6_last);
    end
    if (since_reset >= 4'd8 && u_engine.w_valid != 5'd0) begin
      assert (synced);
    end
    if (synced) begin
      assert (u_mutant.write_bank == u_engine.write_bank && u_mutant.write_addr == u_engine.write_addr);
    end
    if (since_reset >= 4'd8 && (u_engine.w6_last || (u_engine.w_valid[5] && !u_engine.w_first[5]))) begin
      for (int p = 0; p < 8; p++) begin
        assert (u_mutant.wide_acc[p] == u_engine.wide_acc[p]);
      end
    end
  end

endmodule
