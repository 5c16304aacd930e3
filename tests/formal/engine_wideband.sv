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

  localparam logic [3:0] S_SETUP = 4'd2;
  localparam logic [3:0] S_WIDE = 4'd3;
  localparam logic [3:0] S_COARRAY = 4'd4;
  localparam logic [3:0] S_DRAIN = 4'd9;

  localparam logic [10:0] WIDE_FIRST_ROW = 11'd1188;
  localparam logic [10:0] WIDE_END_ROW = 11'd1222;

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

  logic [3:0] state;
  logic       setup;

  assign state = u_engine.state;
  assign setup = (state == S_SETUP);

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
  logic [10:0] probe_row_q;
  logic        probe_written_q = 1'b0;

  assign probe_row = 11'(probe_addr) * 11'd10 + 11'(probe_bank);
  assign probe_row_q = 11'(probe_addr_q) * 11'd10 + 11'(probe_bank_q);

  always_ff @(posedge clk) begin
    if (!rst_n || setup) begin
      probe_written_q <= 1'b0;
    end else if (eng_wr_valid[0] && eng_wr_bank[3:0] == probe_bank_q && eng_wr_addr[6:0] == probe_addr_q) begin
      probe_written_q <= 1'b1;
    end
  end

  // Invariant terms
  logic [10:0] write_row;
  logic [10:0] read_row [2];
  logic [2:0]  pending_writes;
  logic        in_run;
  logic        after_wide;

  assign write_row = 11'(u_engine.write_addr) * 11'd10 + 11'(u_engine.write_bank);
  assign in_run = (state >= S_WIDE && state <= S_DRAIN);
  assign after_wide = (state > S_COARRAY && state <= S_DRAIN);

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      read_row[row] = 11'(eng_rd_addr[7 * row +: 7]) * 11'd10 + 11'(eng_rd_bank[4 * row +: 4]);
    end
    pending_writes = 3'(u_engine.w6_last);
    for (int n = 1; n <= 5; n++) begin
      pending_writes = pending_writes + 3'(u_engine.w_valid[n] && u_engine.w_last[n]);
    end
  end

  // a row index that the wideband set holds but this run has not written yet
  function automatic logic unwritten(input logic [10:0] row, input logic [10:0] written_end);
    unwritten = row >= WIDE_FIRST_ROW && row < WIDE_END_ROW && row >= written_end;
  endfunction

  always @(*) begin
    if (!probe_taken) begin
      assume (probe_bank < 4'd10 && probe_row >= WIDE_FIRST_ROW && probe_row < WIDE_END_ROW);
    end

    // a wideband word is written in the run that reads it before the read
    for (int row = 0; row < 2; row++) begin
      if (probe_taken && eng_rd_valid[row] && eng_rd_bank[4 * row +: 4] == probe_bank_q
          && eng_rd_addr[7 * row +: 7] == probe_addr_q) begin
        assert (probe_written_q);
      end
    end

    // Probe and write pointer
    // Writes go to consecutive row indices from 1188, so the probe is written once the pointer is past it.
    if (probe_taken) begin
      assert (probe_bank_q < 4'd10 && probe_row_q >= WIDE_FIRST_ROW && probe_row_q < WIDE_END_ROW);
      assert (probe_written_q == (probe_row_q < write_row));
    end
    assert (u_engine.write_bank < 4'd10);
    assert (write_row <= WIDE_END_ROW);

    // Sequencer
    assert (state <= S_DRAIN);
    assert (u_engine.first_set < 4'd9 && u_engine.wide_set < 4'd9 && u_engine.form_set < 4'd9);

    // Wideband write count
    // Every group issued in S_WIDE has written its word or is still in the valid pipeline.
    if (!in_run) begin
      assert (u_engine.w_valid == '0 && !u_engine.w6_last);
    end
    if (state == S_WIDE) begin
      assert (u_engine.wide_group <= 6'd33);
    end
    if (state == S_WIDE || state == S_COARRAY) begin
      assert (write_row + 11'(pending_writes) == WIDE_FIRST_ROW + 11'(u_engine.wide_group));
    end
    if (state == S_COARRAY) begin
      assert (u_engine.wide_group == 6'd34);
      assert (u_engine.entry_base <= 9'd135);
      // A valid bit at stage n left S_WIDE at most n - 1 cycles ago, and a sweep moves three entries
      // a cycle.
      for (int n = 1; n <= 5; n++) begin
        if (u_engine.w_valid[n]) begin
          assert (u_engine.entry_base <= 9'(3 * (n - 1)));
        end
      end
      if (u_engine.w6_last) begin
        assert (u_engine.entry_base <= 9'd15);
      end
      if (u_engine.w_valid != '0 || u_engine.w6_last) begin
        assert (u_engine.sweep_index == 5'd0);
      end
    end
    if (after_wide) begin
      assert (u_engine.w_valid == '0 && !u_engine.w6_last);
      assert (write_row == WIDE_END_ROW);
    end

    // Read pipeline
    for (int row = 0; row < 2; row++) begin
      if (u_engine.read_issue) begin
        assert (!unwritten(u_engine.row_index[row], write_row));
      end
      if (u_engine.s1_read) begin
        assert (!unwritten(u_engine.s1_row[row], write_row));
      end
      if (eng_rd_valid[row]) begin
        assert (!unwritten(read_row[row], write_row));
      end
    end
  end

endmodule
