// qf_engine beside the wideband write pointer of the mutant whose w_valid has no reset
module engine_wide_shadow (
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

  qf_engine #(
    .ENGINE_LANES(3)
  ) u_engine (
    .clk, .rst_n, .scan_en(1'b0), .engine_start, .cfg_layout, .cfg_num_subbands, .set_written, .set_exp,
    .eng_rd_valid(), .eng_rd_bank(), .eng_rd_addr(), .eng_rd_data, .eng_wr_valid(), .eng_wr_bank(),
    .eng_wr_addr(), .eng_wr_data(), .beam_valid, .beam_l, .beam_m, .res_valid(), .res_kind(), .res_k(),
    .res_subband(), .res_re(), .res_im(), .eng_done(), .eng_mask(), .eng_emax(), .eng_ew()
  );

  // The mutant's copy of the w_valid cone, as in rtl/qf_engine.sv with the reset of w_valid
  // removed. Everything it reads lies outside the cone, so it is taken from the engine.
  logic [5:1] mutant_valid = '0;
  logic       mutant_last = 1'b0;
  logic [3:0] mutant_bank = '0;
  logic [6:0] mutant_addr = '0;

  always_ff @(posedge clk) begin
    mutant_valid <= {mutant_valid[4:1], u_engine.wide_issue};
    if (!rst_n) begin
      mutant_last <= 1'b0;
    end else begin
      mutant_last <= mutant_valid[5] && u_engine.w_last[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_bank <= 4'd8;
      mutant_addr <= 7'd118;
    end else if (u_engine.state == 4'd2) begin
      mutant_bank <= 4'd8;
      mutant_addr <= 7'd118;
    end else if (mutant_last) begin
      mutant_bank <= (mutant_bank == 4'd9) ? 4'd0 : mutant_bank + 4'd1;
      mutant_addr <= (mutant_bank == 4'd9) ? mutant_addr + 7'd1 : mutant_addr;
    end
  end

  // clk cycles since the last reset edge, held at 15
  logic [3:0] since_reset = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 4'd0;
    end else if (since_reset != 4'd15) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  // a setup at least eight cycles after the last reset edge, after which the pointers must agree
  logic synced = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (u_engine.state == 4'd2 && since_reset >= 4'd8) begin
      synced <= 1'b1;
    end
  end

  logic [10:0] mutant_row;

  assign mutant_row = 11'(mutant_addr) * 11'd10 + 11'(mutant_bank);

  always @(*) begin
    // core_start.sv checks this at the top level
    if (since_reset < 4'd12 && engine_start) begin
      assume (set_written == 9'd0);
    end

    if (since_reset >= 4'd5) begin
      assert (mutant_valid == u_engine.w_valid);
    end
    if (since_reset >= 4'd6) begin
      assert (mutant_last == u_engine.w6_last);
    end
    if (since_reset >= 4'd8 && u_engine.w_valid != 5'd0) begin
      assert (synced);
    end
    if (synced) begin
      assert (mutant_bank == u_engine.write_bank && mutant_addr == u_engine.write_addr);
    end
    // earlier writes of the mutant land in the wideband set
    if (since_reset < 4'd8 && mutant_last) begin
      assert (mutant_bank < 4'd10 && mutant_row >= 11'd1188 && mutant_row <= 11'd1221);
    end
  end

endmodule
