// Report beats: a header, the two wideband metrics, then one beat per configured subband
module report_tx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sel_done,
  input  logic [15:0]  occ_number,
  input  logic [1:0]   cfg_layout,
  input  logic [3:0]   cfg_num_subbands,
  input  logic [8:0]   eng_mask,
  input  logic [5:0]   eng_ew,
  input  logic [5:0]   eng_emax,
  input  logic [53:0]  set_exp,
  input  logic [5:0]   beam_l,
  input  logic [3:0]   beam_m,
  input  logic [1:0]   partner,
  input  logic [31:0]  qmax_field,
  input  logic [31:0]  smax_field,
  input  logic [17:0]  sb_rank1,
  input  logic [8:0]   sb_rank2,
  input  logic [287:0] sb_power,

  output logic         rpt_valid_q,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_first,
  output logic         rpt_last,
  output logic         report_done
);

  logic [3:0]  beat;
  logic [63:0] next_data;
  logic [3:0]  subband;
  logic        advance;
  logic        final_beat;

  assign subband = beat - 4'd2;
  assign advance = rpt_valid_q && rpt_ready;
  assign final_beat = (beat == cfg_num_subbands + 4'd1);

  always_comb begin
    next_data = 64'd0;
    if (beat == 4'd0) begin
      next_data = {occ_number, cfg_layout, cfg_num_subbands, eng_mask, eng_ew, eng_emax,
                   beam_l, beam_m, partner, 9'd0};
    end else if (beat == 4'd1) begin
      next_data = {qmax_field, smax_field};
    end else begin
      next_data[63:60] = subband;
      if (eng_mask[subband]) begin
        next_data[59] = 1'b1;
        next_data[58:57] = sb_rank1[2 * subband +: 2];
        next_data[56] = sb_rank2[subband];
        next_data[55:50] = set_exp[6 * subband +: 6];
        next_data[31:0] = sb_power[32 * subband +: 32];
      end
    end
  end

  // the beat counter runs one ahead of the beat on the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
      rpt_valid_q <= 1'b0;
      rpt_first <= 1'b0;
      rpt_last <= 1'b0;
      rpt_data <= 64'd0;
      report_done <= 1'b0;
    end else begin
      report_done <= advance && rpt_last;
      if ((sel_done && !rpt_valid_q) || (advance && !rpt_last)) begin
        rpt_valid_q <= 1'b1;
        rpt_data <= next_data;
        rpt_first <= (beat == 4'd0);
        rpt_last <= final_beat;
        beat <= beat + 4'd1;
      end else if (advance) begin
        rpt_valid_q <= 1'b0;
        rpt_first <= 1'b0;
        rpt_last <= 1'b0;
        beat <= 4'd0;
      end
    end
  end

endmodule
