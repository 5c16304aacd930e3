// The unmutated qf_engine writes every wideband word in a run before it reads it
module engine_wideband (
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
  input logic [3:0]   beam_m,
  input logic [3:0]   probe_bank,
  input logic [6:0]   probe_addr
);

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

  logic                setup;

  assign setup = (u_engine.state == 4'd2);

  // Wideband probe
  // probe_bank and probe_addr name any one word of the wideband set (row index 1188 to 1221).
  // taken in the first clk edge and held
  logic [3:0] probe_bank_q = '0;
  logic [6:0] probe_addr_q = '0;
  logic       probe_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (!probe_taken) begin
      probe_bank_q <= probe_bank;
      probe_addr_q <= probe_addr;
      probe_taken <= 1'b1;
    end
  end

  logic [10:0] probe_row;
  logic        probe_written_q = 1'b0;

  assign probe_row = 11'(probe_addr) * 11'd10 + 11'(probe_bank);

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      probe_written_q <= 1'b0;
    end else if (eng_wr_valid[0] && eng_wr_bank[3:0] == probe_bank_q && eng_wr_addr[6:0] == probe_addr_q) begin
      probe_written_q <= 1'b1;
    end
  end

  always @(*) begin
    if (!probe_taken) begin
      assume (probe_bank < 4'd10 && probe_row >= 11'd1188 && probe_row <= 11'd1221);
    end

    // a wideband word is written in the run that reads it before the read
    for (int row = 0; row < 2; row++) begin
      if (probe_taken && eng_rd_valid[row] && eng_rd_bank[4 * row +: 4] == probe_bank_q
          && eng_rd_addr[7 * row +: 7] == probe_addr_q) begin
        assert (probe_written_q);
      end
    end
  end

endmodule
