// Winchcombe-CSI: Type I CSI search engine for 32-port CSI-RS
module winchcombe #(
  parameter int ENGINE_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ce_valid,
  output logic         ce_ready,
  input  logic [159:0] ce_data,
  input  logic [8:0]   ce_prb,
  input  logic [1:0]   ce_ant,
  input  logic [1:0]   ce_group,
  input  logic [3:0]   ce_exp,
  input  logic         ce_first,
  input  logic         ce_last,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_first,
  output logic         rpt_last,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_first,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_first,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENGINE_READ_STREAMS = (ENGINE_LANES > 4) ? 2 : 1;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_core_rst_n)
  );

  // configuration
  logic [1:0]  cfg_layout;
  logic [3:0]  cfg_num_subbands;
  logic [1:0]  cfg_sb_shift;
  logic [4:0]  cfg_sb_offset;
  logic [12:0] cfg_value;
  logic        commit;
  logic        transfer_pending;
  logic        ring_core_loaded;
  logic        ring_core_busy;
  logic        ring_in_ready_q;
  logic        ring_out_valid_q;

  // sequencing
  logic        occ_start;
  logic        occ_end;
  logic        occ_busy;
  logic        core_busy;
  logic [15:0] occ_number;
  logic        engine_start;
  logic        report_done;

  // accumulation
  logic        ce_ready_q;
  logic        pass_idle;
  logic        acc_idle;
  logic        vector_take;
  logic        vector_full;
  logic        vector_assembling;
  logic [3:0]  vector_subband;
  logic [3:0]  vector_exponent;
  logic        row_upper;
  logic        column_upper;
  logic [15:0] lane_row;
  logic [15:0] lane_column;
  logic [79:0] lane_row_sample;
  logic [79:0] lane_column_sample;
  logic        lane_enable;
  logic        load_product_shift;
  logic        load_add_controls;
  logic [4:0]  product_shift;
  logic [3:0]  entry_shift;
  logic        halve_product;
  logic        zero_entry;
  logic [3:0]  lane_outside;
  logic [8:0]  set_written;
  logic [53:0] set_exp;

  // bank array ports
  logic [1:0]   acc_rd_valid;
  logic [7:0]   acc_rd_bank;
  logic [13:0]  acc_rd_addr;
  logic [127:0] acc_rd_data;
  logic [1:0]   acc_wr_valid;
  logic [7:0]   acc_wr_bank;
  logic [13:0]  acc_wr_addr;
  logic [127:0] acc_wr_data;
  logic [2*ENGINE_READ_STREAMS-1:0]   eng_rd_valid;
  logic [8*ENGINE_READ_STREAMS-1:0]   eng_rd_bank;
  logic [14*ENGINE_READ_STREAMS-1:0]  eng_rd_addr;
  logic [128*ENGINE_READ_STREAMS-1:0] eng_rd_data;
  logic [1:0]   eng_wr_valid;
  logic [7:0]   eng_wr_bank;
  logic [13:0]  eng_wr_addr;
  logic [127:0] eng_wr_data;

  // engine results
  logic         beam_valid;
  logic [5:0]   beam_l;
  logic [3:0]   beam_m;
  logic         res_valid;
  logic [3:0]   res_kind;
  logic [1:0]   res_k;
  logic [3:0]   res_subband;
  logic [41:0]  res_re;
  logic [41:0]  res_im;
  logic         eng_done;
  logic [8:0]   eng_mask;
  logic [5:0]   eng_emax;
  logic [5:0]   eng_ew;
  logic         sel_done;
  logic [31:0]  qmax_field;
  logic [31:0]  smax_field;
  logic [1:0]   partner;
  logic [17:0]  sb_rank1;
  logic [8:0]   sb_rank2;
  logic [287:0] sb_power;
  logic         rpt_valid_q;

  ce_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ce_valid(ce_valid),
    .ce_ready_q(ce_ready_q),
    .ce_data(ce_data),
    .ce_prb(ce_prb),
    .ce_ant(ce_ant),
    .ce_group(ce_group),
    .ce_exp(ce_exp),
    .ce_first(ce_first),
    .ce_last(ce_last),
    .cfg_num_subbands(cfg_num_subbands),
    .cfg_sb_shift(cfg_sb_shift),
    .cfg_sb_offset(cfg_sb_offset),
    .occ_start(occ_start),
    .occ_end(occ_end),
    .occ_busy(occ_busy),
    .pass_idle(pass_idle),
    .vector_take(vector_take),
    .vector_full(vector_full),
    .vector_assembling(vector_assembling),
    .vector_subband(vector_subband),
    .vector_exponent(vector_exponent),
    .row_upper(row_upper),
    .column_upper(column_upper),
    .lane_row(lane_row),
    .lane_column(lane_column),
    .lane_row_sample(lane_row_sample),
    .lane_column_sample(lane_column_sample)
  );

  accum_ctrl u_accum_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .occ_start(occ_start),
    .vector_full(vector_full),
    .vector_assembling(vector_assembling),
    .vector_subband(vector_subband),
    .vector_exponent(vector_exponent),
    .vector_take(vector_take),
    .row_upper(row_upper),
    .column_upper(column_upper),
    .lane_row(lane_row),
    .lane_column(lane_column),
    .lane_enable(lane_enable),
    .load_product_shift(load_product_shift),
    .product_shift(product_shift),
    .load_add_controls(load_add_controls),
    .entry_shift(entry_shift),
    .halve_product(halve_product),
    .zero_entry(zero_entry),
    .lane_outside(lane_outside),
    .acc_rd_valid(acc_rd_valid),
    .acc_rd_bank(acc_rd_bank),
    .acc_rd_addr(acc_rd_addr),
    .acc_wr_valid(acc_wr_valid),
    .acc_wr_bank(acc_wr_bank),
    .acc_wr_addr(acc_wr_addr),
    .pass_idle(pass_idle),
    .acc_idle(acc_idle),
    .set_written(set_written),
    .set_exp(set_exp)
  );

  // lanes 0 and 1 fill the north word, lanes 2 and 3 the south word
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    accum_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .enable(lane_enable),
      .row_sample(lane_row_sample[20 * lane +: 20]),
      .column_sample(lane_column_sample[20 * lane +: 20]),
      .load_product_shift(load_product_shift),
      .product_shift(product_shift),
      .load_add_controls(load_add_controls),
      .entry_shift(entry_shift),
      .halve_product(halve_product),
      .zero_entry(zero_entry),
      .entry_in(acc_rd_data[32 * lane +: 32]),
      .entry_out(acc_wr_data[32 * lane +: 32]),
      .outside(lane_outside[lane])
    );
  end

  bank_array #(
    .ENGINE_READ_STREAMS(ENGINE_READ_STREAMS)
  ) u_banks (
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_rd_valid(acc_rd_valid),
    .acc_rd_bank(acc_rd_bank),
    .acc_rd_addr(acc_rd_addr),
    .acc_rd_data(acc_rd_data),
    .acc_wr_valid(acc_wr_valid),
    .acc_wr_bank(acc_wr_bank),
    .acc_wr_addr(acc_wr_addr),
    .acc_wr_data(acc_wr_data),
    .eng_rd_valid(eng_rd_valid),
    .eng_rd_bank(eng_rd_bank),
    .eng_rd_addr(eng_rd_addr),
    .eng_rd_data(eng_rd_data),
    .eng_wr_valid(eng_wr_valid),
    .eng_wr_bank(eng_wr_bank),
    .eng_wr_addr(eng_wr_addr),
    .eng_wr_data(eng_wr_data)
  );

  seq_ctrl u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .occ_start(occ_start),
    .occ_end(occ_end),
    .acc_idle(acc_idle),
    .report_done(report_done),
    .engine_start(engine_start),
    .occ_busy(occ_busy),
    .core_busy(core_busy),
    .occ_number(occ_number)
  );

  qf_engine #(
    .ENGINE_LANES(ENGINE_LANES)
  ) u_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .engine_start(engine_start),
    .cfg_layout(cfg_layout),
    .cfg_num_subbands(cfg_num_subbands),
    .set_written(set_written),
    .set_exp(set_exp),
    .eng_rd_valid(eng_rd_valid),
    .eng_rd_bank(eng_rd_bank),
    .eng_rd_addr(eng_rd_addr),
    .eng_rd_data(eng_rd_data),
    .eng_wr_valid(eng_wr_valid),
    .eng_wr_bank(eng_wr_bank),
    .eng_wr_addr(eng_wr_addr),
    .eng_wr_data(eng_wr_data),
    .beam_valid(beam_valid),
    .beam_l(beam_l),
    .beam_m(beam_m),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_k(res_k),
    .res_subband(res_subband),
    .res_re(res_re),
    .res_im(res_im),
    .eng_done(eng_done),
    .eng_mask(eng_mask),
    .eng_emax(eng_emax),
    .eng_ew(eng_ew)
  );

  select_unit u_select (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .engine_start(engine_start),
    .cfg_layout(cfg_layout),
    .set_exp(set_exp),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_k(res_k),
    .res_subband(res_subband),
    .res_re(res_re),
    .res_im(res_im),
    .eng_done(eng_done),
    .eng_emax(eng_emax),
    .beam_valid(beam_valid),
    .beam_l(beam_l),
    .beam_m(beam_m),
    .sel_done(sel_done),
    .qmax_field(qmax_field),
    .smax_field(smax_field),
    .partner(partner),
    .sb_rank1(sb_rank1),
    .sb_rank2(sb_rank2),
    .sb_power(sb_power)
  );

  report_tx u_report (
    .clk(clk),
    .rst_n(core_rst_n),
    .sel_done(sel_done),
    .occ_number(occ_number),
    .cfg_layout(cfg_layout),
    .cfg_num_subbands(cfg_num_subbands),
    .eng_mask(eng_mask),
    .eng_ew(eng_ew),
    .eng_emax(eng_emax),
    .set_exp(set_exp),
    .beam_l(beam_l),
    .beam_m(beam_m),
    .partner(partner),
    .qmax_field(qmax_field),
    .smax_field(smax_field),
    .sb_rank1(sb_rank1),
    .sb_rank2(sb_rank2),
    .sb_power(sb_power),
    .rpt_valid_q(rpt_valid_q),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_first(rpt_first),
    .rpt_last(rpt_last),
    .report_done(report_done)
  );

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready_q(ring_in_ready_q),
    .ring_in_data(ring_in_data),
    .ring_in_first(ring_in_first),
    .ring_out_valid_q(ring_out_valid_q),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ring_out_first(ring_out_first),
    .cfg_value(cfg_value),
    .commit(commit),
    .transfer_pending(transfer_pending),
    .core_loaded(ring_core_loaded),
    .core_busy(ring_core_busy)
  );

  cfg_sync u_cfg_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .commit(commit),
    .cfg_value(cfg_value),
    .transfer_pending(transfer_pending),
    .ring_core_loaded(ring_core_loaded),
    .ring_core_busy(ring_core_busy),
    .occ_start(occ_start),
    .core_busy(core_busy),
    .cfg_layout(cfg_layout),
    .cfg_num_subbands(cfg_num_subbands),
    .cfg_sb_shift(cfg_sb_shift),
    .cfg_sb_offset(cfg_sb_offset)
  );

  // no transfer is taken or offered while the logic behind a port is in reset

  assign ce_ready = ce_ready_q & core_rst_n;
  assign rpt_valid = rpt_valid_q & core_rst_n;
  assign ring_in_ready = ring_in_ready_q & ring_core_rst_n;
  assign ring_out_valid = ring_out_valid_q & ring_core_rst_n;

  // the flow stitches the scan chains
  assign scan_out = 16'd0;

endmodule
