// Channel-estimate ingress. Beats land in a clock-gated input register whose ready is predicted one
// cycle ahead, and are assembled by port group into the fill buffer under the occasion and vector
// rules. A complete, in-range vector is copied into the work buffer when its pass starts, aligned to
// the vector exponent with a rounding right shift on the way in, so the lanes only ever read the
// work buffer and their operand select is a plain multiplexer.
module ce_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ce_valid,
  output logic         ce_ready_q,
  input  logic [159:0] ce_data,
  input  logic [8:0]   ce_prb,
  input  logic [1:0]   ce_ant,
  input  logic [1:0]   ce_group,
  input  logic [3:0]   ce_exp,
  input  logic         ce_first,
  input  logic         ce_last,

  input  logic [3:0]   cfg_num_subbands,
  input  logic [1:0]   cfg_sb_shift,
  input  logic [4:0]   cfg_sb_offset,

  output logic         occ_start,
  output logic         occ_end,
  input  logic         occ_busy,

  input  logic         pass_idle,
  input  logic         vector_take,
  output logic         vector_full,
  output logic         vector_assembling,
  output logic [3:0]   vector_subband,
  output logic [3:0]   vector_exponent,

  input  logic         row_upper,
  input  logic         column_upper,
  input  logic [15:0]  lane_row,
  input  logic [15:0]  lane_column,
  output logic [79:0]  lane_row_sample,
  output logic [79:0]  lane_column_sample
);

  // input register
  logic         accept;
  logic         beat_clk;
  logic         beat_valid_q;
  logic [159:0] beat_data_q;
  logic [8:0]   beat_prb_q;
  logic [1:0]   beat_ant_q;
  logic [1:0]   beat_group_q;
  logic [3:0]   beat_exp_q;
  logic         beat_first_q;
  logic         beat_last_q;

  assign accept = ce_valid & ce_ready_q;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= ce_data;
    beat_prb_q <= ce_prb;
    beat_ant_q <= ce_ant;
    beat_group_q <= ce_group;
    beat_exp_q <= ce_exp;
    beat_first_q <= ce_first;
    beat_last_q <= ce_last;
  end

  // occasion and assembly state
  logic       open_q;
  logic       closed_q;
  logic       busy_seen_q;
  logic       assembling_q;
  logic [1:0] next_group_q;
  logic       full_q;
  logic [8:0] fill_prb_q;
  logic [1:0] fill_ant_q;
  logic [3:0] fill_exp [4];

  // beat decision
  logic start_beat;
  logic drained;
  logic blocked;
  logic consume;
  logic begin_occasion;
  logic ordinary;
  logic in_sequence;
  logic complete;
  logic end_occasion;

  assign start_beat = beat_first_q & (beat_group_q == 2'd0);
  assign drained = pass_idle & !full_q;
  assign blocked = start_beat ? !drained : open_q & (beat_group_q == 2'd0) & !beat_last_q & full_q;
  assign consume = beat_valid_q & !blocked;
  assign begin_occasion = consume & start_beat;
  assign ordinary = consume & open_q & !beat_first_q;
  assign in_sequence = assembling_q & (beat_group_q == next_group_q) & (beat_prb_q == fill_prb_q) & (beat_ant_q == fill_ant_q);
  assign complete = ordinary & in_sequence & (beat_group_q == 2'd3);
  assign end_occasion = (begin_occasion | ordinary) & beat_last_q;

  // subband of a completed vector
  logic [9:0] prb_offset;
  logic [7:0] subband_wide;
  logic       in_range;

  assign prb_offset = 10'(beat_prb_q) + 10'(cfg_sb_offset);
  assign subband_wide = 8'(prb_offset >> (2 + cfg_sb_shift));
  assign in_range = subband_wide < 8'(cfg_num_subbands);

  // vector exponent
  logic [3:0] max_low;
  logic [3:0] max_high;
  logic [3:0] max_all;

  assign max_low = (fill_exp[0] > fill_exp[1]) ? fill_exp[0] : fill_exp[1];
  assign max_high = (fill_exp[2] > beat_exp_q) ? fill_exp[2] : beat_exp_q;
  assign max_all = (max_low > max_high) ? max_low : max_high;

  // alignment shift of each group, kept with the vector
  logic [3:0] align_shift_q [4];

  always_ff @(posedge clk) begin
    if (complete & in_range) begin
      align_shift_q[0] <= max_all - fill_exp[0];
      align_shift_q[1] <= max_all - fill_exp[1];
      align_shift_q[2] <= max_all - fill_exp[2];
      align_shift_q[3] <= max_all - beat_exp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      closed_q <= 1'b0;
      busy_seen_q <= 1'b0;
      assembling_q <= 1'b0;
      next_group_q <= 2'd0;
      full_q <= 1'b0;
      occ_start <= 1'b0;
      occ_end <= 1'b0;
      vector_subband <= 4'd0;
      vector_exponent <= 4'd0;
    end else begin
      occ_start <= begin_occasion;
      occ_end <= end_occasion;

      // occasion
      if (begin_occasion) begin
        open_q <= !beat_last_q;
      end else if (end_occasion) begin
        open_q <= 1'b0;
      end
      if (end_occasion) begin
        closed_q <= 1'b1;
      end else if (busy_seen_q & !occ_busy) begin
        closed_q <= 1'b0;
      end
      if (!closed_q) begin
        busy_seen_q <= 1'b0;
      end else if (occ_busy) begin
        busy_seen_q <= 1'b1;
      end

      // assembly
      if (begin_occasion | (ordinary & (beat_group_q == 2'd0))) begin
        assembling_q <= !beat_last_q;
        next_group_q <= 2'd1;
      end else if (ordinary & in_sequence & !beat_last_q & (beat_group_q != 2'd3)) begin
        next_group_q <= next_group_q + 2'd1;
      end else if (ordinary) begin
        assembling_q <= 1'b0;
      end

      // completed vector
      if (complete & in_range) begin
        full_q <= 1'b1;
        vector_subband <= subband_wide[3:0];
        vector_exponent <= max_all;
      end else if (vector_take) begin
        full_q <= 1'b0;
      end
    end
  end

  // input register occupancy and the predicted ready
  logic       beat_valid_next;
  logic       next_group_zero;
  logic       next_first;
  logic       next_last;
  logic       full_next;
  logic       closed_next;
  logic       may_block;

  assign beat_valid_next = accept | (beat_valid_q & !consume);
  assign next_group_zero = accept ? (ce_group == 2'd0) : (beat_group_q == 2'd0);
  assign next_first = accept ? ce_first : beat_first_q;
  assign next_last = accept ? ce_last : beat_last_q;
  assign full_next = (complete & in_range) | (full_q & !vector_take);
  assign closed_next = end_occasion | (closed_q & !(busy_seen_q & !occ_busy));
  assign may_block = next_group_zero & (next_first | (full_next & !next_last));

  // a held beat keeps ready low only when it may still be waiting next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      ce_ready_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid_next;
      ce_ready_q <= !closed_next & !(beat_valid_next & (next_last | may_block));
    end
  end

  assign vector_full = full_q;
  assign vector_assembling = assembling_q;

  // fill buffer, one gated group per port group
  logic [159:0] fill_data [4];

  for (genvar g = 0; g < 4; g++) begin : g_fill
    logic         group_write;
    logic         group_clk;
    logic [159:0] data_q;
    logic [3:0]   exp_q;

    // a stray first beat must leave the vector being assembled untouched
    if (g == 0) begin : g_start
      assign group_write = consume & (beat_group_q == 2'd0) & !full_q;
    end else begin : g_rest
      assign group_write = consume & (beat_group_q == 2'(g)) & !full_q & !beat_first_q;
    end

    clock_gate u_group_gate (
      .clk(clk),
      .enable(group_write),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      data_q <= beat_data_q;
      exp_q <= beat_exp_q;
    end

    assign fill_data[g] = data_q;
    assign fill_exp[g] = exp_q;

    if (g == 0) begin : g_tag
      always_ff @(posedge group_clk) begin
        fill_prb_q <= beat_prb_q;
        fill_ant_q <= beat_ant_q;
      end
    end
  end

  // round_shift(x, s) = (x + 2^(s-1)) >>> s, computed as ((x >>> (s-1)) + 1) >>> 1
  function automatic logic [9:0] round_shift(input logic [9:0] value, input logic [3:0] shift);
    logic signed [10:0] partial;
    logic [9:0] rounded;
    if (shift == 4'd0) begin
      round_shift = value;
    end else begin
      partial = $signed({value[9], value}) >>> (shift - 4'd1);
      rounded = 10'((partial + 11'sd1) >>> 1);
      round_shift = rounded;
    end
  endfunction

  // work buffer, loaded aligned when a pass starts
  logic        work_clk;
  logic [19:0] work_sample_q [32];

  clock_gate u_work_gate (
    .clk(clk),
    .enable(vector_take),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  for (genvar p = 0; p < 32; p++) begin : g_work
    logic [19:0] raw;

    assign raw = fill_data[p / 8][20 * (p % 8) +: 20];

    always_ff @(posedge work_clk) begin
      work_sample_q[p] <= {round_shift(raw[19:10], align_shift_q[p / 8]), round_shift(raw[9:0], align_shift_q[p / 8])};
    end
  end

  // lane operands, an AND-OR select over the 32 ports of the work buffer
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [4:0]  row_port;
    logic [4:0]  column_port;
    logic [19:0] row_raw;
    logic [19:0] column_raw;

    assign row_port = {row_upper, lane_row[4 * lane +: 4]};
    assign column_port = {column_upper, lane_column[4 * lane +: 4]};

    always_comb begin
      row_raw = '0;
      column_raw = '0;
      for (int p = 0; p < 32; p++) begin
        row_raw = row_raw | (work_sample_q[p] & {20{row_port == 5'(p)}});
        column_raw = column_raw | (work_sample_q[p] & {20{column_port == 5'(p)}});
      end
    end

    assign lane_row_sample[20 * lane +: 20] = row_raw;
    assign lane_column_sample[20 * lane +: 20] = column_raw;
  end

endmodule
