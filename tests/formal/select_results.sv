// Two select units, of which the second takes other result values whenever res_valid is low
module select_results (
  input logic        clk,
  input logic        rst_n,
  input logic        engine_start,
  input logic [1:0]  cfg_layout,
  input logic [53:0] set_exp,
  input logic        res_valid,
  input logic [3:0]  res_kind,
  input logic [1:0]  res_k,
  input logic [3:0]  res_subband,
  input logic [41:0] res_re,
  input logic [41:0] res_im,
  input logic [41:0] other_re,
  input logic [41:0] other_im,
  input logic        eng_done,
  input logic [5:0]  eng_emax
);

  logic         beam_valid [2];
  logic [5:0]   beam_l [2];
  logic [3:0]   beam_m [2];
  logic         sel_done [2];
  logic [31:0]  qmax_field [2];
  logic [31:0]  smax_field [2];
  logic [1:0]   partner [2];
  logic [17:0]  sb_rank1 [2];
  logic [8:0]   sb_rank2 [2];
  logic [287:0] sb_power [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    select_unit u_select (
      .clk, .rst_n, .scan_en(1'b0), .engine_start, .cfg_layout, .set_exp, .res_valid, .res_kind, .res_k,
      .res_subband,
      .res_re((unit == 0 || res_valid) ? res_re : other_re),
      .res_im((unit == 0 || res_valid) ? res_im : other_im),
      .eng_done, .eng_emax, .beam_valid(beam_valid[unit]), .beam_l(beam_l[unit]), .beam_m(beam_m[unit]),
      .sel_done(sel_done[unit]), .qmax_field(qmax_field[unit]), .smax_field(smax_field[unit]),
      .partner(partner[unit]), .sb_rank1(sb_rank1[unit]), .sb_rank2(sb_rank2[unit]),
      .sb_power(sb_power[unit])
    );
  end

  always @(*) begin
    assert (beam_valid[0] == beam_valid[1] && beam_l[0] == beam_l[1] && beam_m[0] == beam_m[1]);
    assert (sel_done[0] == sel_done[1] && qmax_field[0] == qmax_field[1] && smax_field[0] == smax_field[1]);
    assert (partner[0] == partner[1] && sb_rank1[0] == sb_rank1[1] && sb_rank2[0] == sb_rank2[1]);
    assert (sb_power[0] == sb_power[1]);
  end

endmodule
