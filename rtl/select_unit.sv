// Select unit. It takes the engine's results in order: beam metrics in pairs during the scan, then per
// subband the forms of the chosen beam and its three partners. The forms are reduced as they arrive by a
// short program on one adder, which leaves the co-phasing powers, the truncated Gram terms and the
// cross terms of both co-phasings. The rank-2 determinants then run in 7-bit steps on one small
// multiplier, the better one of each partner is aligned to the largest exponent and summed, and the
// largest sum picks the partner (i1,3) once the engine is done.
module select_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               engine_start,
  input  logic [1:0]         cfg_layout,
  input  logic [53:0]        set_exp,

  input  logic               res_valid,
  input  logic [3:0]         res_kind,
  input  logic [1:0]         res_k,
  input  logic [3:0]         res_subband,
  input  logic signed [41:0] res_re,
  input  logic signed [41:0] res_im,
  input  logic               eng_done,
  input  logic [5:0]         eng_emax,

  output logic               beam_valid,
  output logic [5:0]         beam_l,
  output logic [3:0]         beam_m,

  output logic               sel_done,
  output logic [31:0]        qmax_field,
  output logic [31:0]        smax_field,
  output logic [1:0]         partner,
  output logic [17:0]        sb_rank1,
  output logic [8:0]         sb_rank2,
  output logic [287:0]       sb_power
);

  localparam logic [3:0] KIND_SCAN = 4'd2;
  localparam logic [3:0] KIND_SD0 = 4'd3;
  localparam logic [3:0] KIND_SA12 = 4'd4;
  localparam logic [3:0] KIND_SA3 = 4'd5;
  localparam logic [3:0] KIND_C = 4'd6;
  localparam logic [3:0] KIND_DX = 4'd7;
  localparam logic [3:0] KIND_Y = 4'd8;
  localparam logic [3:0] KIND_Z = 4'd9;

  logic [1:0] layout;
  logic signed [41:0] in_re;
  logic signed [41:0] in_im;

  assign layout = (cfg_layout == 2'd3) ? 2'd0 : cfg_layout;

  // Beam argmax, two metrics per result; ties keep the lower beam

  logic [6:0]         pair_index;
  logic               pair_valid;
  logic               pair_last;
  logic               pair_first;
  logic               pair_odd;
  logic signed [41:0] pair_value;
  logic signed [41:0] qmax;
  logic [7:0]         best_beam;
  logic               scan_result;

  assign scan_result = res_valid && res_kind == KIND_SCAN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_index <= 7'd0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      beam_valid <= 1'b0;
      qmax <= 42'sd0;
      best_beam <= 8'd0;
    end else begin
      pair_valid <= scan_result;
      beam_valid <= pair_valid && pair_last;
      if (engine_start) begin
        pair_index <= 7'd0;
        qmax <= 42'sd0;
        best_beam <= 8'd0;
      end else begin
        if (scan_result) begin
          pair_index <= pair_index + 7'd1;
          pair_last <= (layout == 2'd2) ? (pair_index == 7'd31) : (pair_index == 7'd127);
        end
        if (pair_valid && (pair_first || pair_value > qmax)) begin
          qmax <= pair_value;
          best_beam <= {pair_index - 7'd1, pair_odd};
        end
      end
    end
  end

  // the metrics wait in the form input registers
  always_ff @(posedge clk) begin
    if (scan_result) begin
      pair_first <= (pair_index == 7'd0);
      pair_odd <= res_im > res_re;
    end
  end

  assign pair_value = pair_odd ? in_im : in_re;

  always_comb begin
    case (layout)
      2'd1: begin
        beam_l = {1'b0, best_beam[7:3]};
        beam_m = {1'b0, best_beam[2:0]};
      end
      2'd2: begin
        beam_l = best_beam[5:0];
        beam_m = 4'd0;
      end
      default: begin
        beam_l = {2'd0, best_beam[7:4]};
        beam_m = best_beam[3:0];
      end
    endcase
  end

  assign qmax_field = qmax[41:10];

  // Forms of the current subband and partner

  logic signed [41:0] a_first;
  logic signed [41:0] a_second;
  logic signed [41:0] cross_term [4];
  logic               program_run;
  logic [3:0]         program_step;
  logic [1:0]         program_k;
  logic [3:0]         program_set;
  logic               alu_valid;
  logic [3:0]         alu_step;
  logic signed [41:0] alu_result;

  // A(0), A(1) and A(3) arrive in the real part; A(2) with A(1) in the imaginary part.
  // cross_term holds g12 for n = 0 (re, im) and n = 1 (re, im); it starts from X and takes Y and Z in turn.
  logic form_clk;
  logic form_write;
  logic cross_write;

  assign cross_write = alu_valid && (alu_step[3:2] == 2'b01 || alu_step[3:2] == 2'b10);
  assign form_write = cross_write || (res_valid && (res_kind == KIND_SD0 || res_kind == KIND_SA12
                                                   || res_kind == KIND_SA3 || res_kind == KIND_DX));

  clock_gate u_form_gate (
    .clk(clk),
    .enable(form_write),
    .test_enable(scan_en),
    .gated_clk(form_clk)
  );

  always_ff @(posedge form_clk) begin
    if (res_valid) begin
      case (res_kind)
        KIND_SD0: begin
          a_first <= res_re;
          cross_term[0] <= res_im;
          cross_term[1] <= 42'sd0;
          cross_term[2] <= res_im;
          cross_term[3] <= 42'sd0;
        end
        KIND_SA12: begin
          a_first <= res_re;
          a_second <= res_im;
        end
        KIND_SA3: a_first <= res_re;
        KIND_DX: begin
          cross_term[0] <= res_re;
          cross_term[1] <= res_im;
          cross_term[2] <= res_re;
          cross_term[3] <= res_im;
        end
        default: ;
      endcase
    end
    if (cross_write) begin
      cross_term[alu_step[1:0]] <= alu_result;
    end
  end

  logic input_clk;
  logic input_write;

  assign input_write = res_valid && (res_kind == KIND_C || res_kind == KIND_Y || res_kind == KIND_Z
                                     || res_kind == KIND_SCAN);

  clock_gate u_input_gate (
    .clk(clk),
    .enable(input_write),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_re <= res_re;
    in_im <= res_im;
    program_k <= res_k;
    program_set <= res_subband;
  end

  // Program steps: 12 and 13 form Cr + Ci and Cr - Ci for the rank-1 choice, 0 to 3 form
  // A(k) + 2 Re(j^n C(k)) for n = 0, 1, 2, 3 (only 2 and 3 for k > 0), 4 to 7 take Y into the cross
  // terms and 8 to 11 take Z. For k = 0, Y = Z = C(0), so the C program of partner 0 runs from step 12
  // on through step 11.
  logic program_end;
  logic program_y_only;
  logic [3:0] step_next;

  // adder controls, decoded a step ahead: {a source, cross index, b imaginary, b doubled, subtract};
  // a source 0 is A(k), 2 a cross term, 3 Cr
  logic [6:0] control;

  function automatic logic [6:0] step_control(input logic [3:0] step, input logic [1:0] k);
    logic [1:0] source;
    if (step[3:2] == 2'b11) begin
      step_control = {2'd3, 2'd0, 1'b1, 1'b0, step[0]};
    end else if (step[3:2] == 2'b00) begin
      source = (k == 2'd2) ? 2'd1 : 2'd0;
      step_control = {source, 2'd0, step[0], 1'b1, step[0] ^ step[1]};
    end else begin
      step_control = {2'd2, step[1:0], step[0] ^ step[1], 1'b0, !(step == 4'd6 || step == 4'd8)};
    end
  endfunction

  assign step_next = (program_step == 4'd13) ? 4'd0 : program_step + 4'd1;

  assign program_end = (program_step == 4'd3 && program_k != 2'd0) || (program_step == 4'd7 && program_y_only)
                       || program_step == 4'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_run <= 1'b0;
      program_step <= 4'd0;
      program_y_only <= 1'b0;
    end else if (res_valid && res_kind == KIND_C) begin
      program_run <= 1'b1;
      program_step <= (res_k == 2'd0) ? 4'd12 : 4'd2;
      program_y_only <= 1'b0;
      control <= step_control((res_k == 2'd0) ? 4'd12 : 4'd2, res_k);
    end else if (res_valid && res_kind == KIND_Y) begin
      program_run <= 1'b1;
      program_step <= 4'd4;
      program_y_only <= 1'b1;
      control <= step_control(4'd4, res_k);
    end else if (res_valid && res_kind == KIND_Z) begin
      program_run <= 1'b1;
      program_step <= 4'd8;
      control <= step_control(4'd8, res_k);
    end else if (program_run) begin
      program_run <= !program_end;
      program_step <= step_next;
      control <= step_control(step_next, program_k);
    end
  end

  // One adder, registered; the next cycle writes its result into the Gram terms, the cross terms or the
  // rank-1 store. program_k and program_set hold until the next capture, so they still apply then.
  // The operands are registered ahead of the adder, with b inverted for a subtraction.
  logic signed [41:0] alu_a;
  logic signed [41:0] alu_b;
  logic               alu_carry;
  logic               operand_valid;
  logic [3:0]         operand_step;

  always_ff @(posedge clk) begin
    logic signed [41:0] b_part;
    logic signed [41:0] b_scaled;
    if (program_run) begin
      case (control[6:5])
        2'd0: alu_a <= a_first;
        2'd1: alu_a <= a_second;
        2'd2: alu_a <= cross_term[control[4:3]];
        default: alu_a <= in_re;
      endcase
      b_part = control[2] ? in_im : in_re;
      b_scaled = control[1] ? (b_part <<< 1) : b_part;
      alu_b <= control[0] ? ~b_scaled : b_scaled;
      alu_carry <= control[0];
      operand_step <= program_step;
    end
  end

  // the add takes the low 21 bits in one cycle and the high bits with the carry in the next
  logic               low_valid;
  logic [3:0]         low_step;
  logic [20:0]        low_result;
  logic               low_carry;
  logic signed [20:0] upper_a;
  logic signed [20:0] upper_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      low_valid <= 1'b0;
      alu_valid <= 1'b0;
    end else begin
      operand_valid <= program_run;
      low_valid <= operand_valid;
      alu_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      {low_carry, low_result} <= 22'(alu_a[20:0]) + 22'(alu_b[20:0]) + 22'(alu_carry);
      upper_a <= alu_a[41:21];
      upper_b <= alu_b[41:21];
      low_step <= operand_step;
    end
    if (low_valid) begin
      alu_result <= {upper_a + upper_b + 21'(low_carry), low_result};
      alu_step <= low_step;
    end
  end

  // Truncated Gram terms: g11 from partner 0's powers n = 0, 1 and g22 of the partner in progress

  logic signed [25:0] g11 [2];
  logic signed [25:0] g22 [2];

  always_ff @(posedge clk) begin
    if (alu_valid && alu_step[3:1] == 3'd0) begin
      g11[alu_step[0]] <= alu_result[41:16];
    end
    if (alu_valid && alu_step[3:1] == 3'd1) begin
      g22[alu_step[0]] <= alu_result[41:16];
    end
  end

  // Rank 1 of each subband
  // P(n) - A(0) is 2 Cr, -2 Ci, -2 Cr, 2 Ci, so n = 0 or 2 wins when |Cr| > |Ci|, which holds when
  // Cr + Ci and Cr - Ci are nonzero with the same sign. Ties keep the lower n.

  logic               sum_negative;
  logic               sum_zero;
  logic               difference_negative;
  logic               difference_zero;
  logic               real_wins;
  logic               real_ties;
  logic [1:0]         real_n;
  logic [1:0]         imag_n;
  logic [1:0]         rank1_n;

  always_ff @(posedge clk) begin
    if (alu_valid && alu_step[3:1] == 3'b110) begin
      if (alu_step[0]) begin
        difference_negative <= alu_result[41];
        difference_zero <= alu_result == 42'sd0;
      end else begin
        sum_negative <= alu_result[41];
        sum_zero <= alu_result == 42'sd0;
      end
    end
  end

  assign real_n = in_re[41] ? 2'd2 : 2'd0;
  assign imag_n = (!in_im[41] && in_im != 42'sd0) ? 2'd3 : 2'd1;
  assign real_ties = sum_zero || difference_zero;
  assign real_wins = !real_ties && sum_negative == difference_negative;

  always_comb begin
    if (real_wins || (real_ties && real_n < imag_n)) begin
      rank1_n = real_n;
    end else begin
      rank1_n = imag_n;
    end
  end

  // one clock gate per subband entry
  logic rank1_write;

  assign rank1_write = alu_valid && program_k == 2'd0 && alu_step[3:2] == 2'b00 && alu_step[1:0] == rank1_n;

  for (genvar s = 0; s < 9; s++) begin : g_rank1
    logic        rank1_clk;
    logic [1:0]  rank1_i2;
    logic [31:0] rank1_power;

    clock_gate u_rank1_gate (
      .clk(clk),
      .enable(rank1_write && program_set == 4'(s)),
      .test_enable(scan_en),
      .gated_clk(rank1_clk)
    );

    always_ff @(posedge rank1_clk) begin
      rank1_i2 <= rank1_n;
      rank1_power <= alu_result[41:10];
    end

    assign sb_rank1[2 * s +: 2] = rank1_i2;
    assign sb_power[32 * s +: 32] = rank1_power;
  end

  // Determinants det(k, n) = g11 g22 - g12r^2 - g12i^2, six products of four 7-bit steps each.
  // The 24 steps end before the next C or SD0 result can overwrite g22 or the cross terms, even at
  // six lanes, so the Gram terms are read in place.

  logic               det_start;
  logic               det_run;
  logic [4:0]         det_step;
  logic [1:0]         det_k;
  logic [3:0]         det_set;
  logic [2:0]         product_index;
  logic signed [25:0] factor_a;
  logic signed [25:0] factor_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_start <= 1'b0;
      det_run <= 1'b0;
      det_step <= 5'd0;
    end else begin
      det_start <= alu_valid && alu_step == 4'd11;
      if (det_start) begin
        det_run <= 1'b1;
        det_step <= 5'd0;
      end else if (det_run) begin
        det_run <= (det_step != 5'd23);
        det_step <= det_step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alu_valid && alu_step == 4'd11) begin
      det_k <= program_k;
      det_set <= program_set;
    end
  end

  assign product_index = det_step[4:2];

  always_comb begin
    case (product_index)
      3'd0: begin
        factor_a = g11[0];
        factor_b = g22[0];
      end
      3'd1, 3'd2: begin
        factor_a = cross_term[product_index[1:0] - 2'd1][41:16];
        factor_b = factor_a;
      end
      3'd3: begin
        factor_a = g11[1];
        factor_b = g22[1];
      end
      default: begin
        factor_a = cross_term[2'(product_index - 3'd2)][41:16];
        factor_b = factor_a;
      end
    endcase
  end

  // 26 x 8 multiply on 7-bit slices of b, low slice first; the top slice carries the sign
  logic signed [25:0] mul_a;
  logic signed [7:0]  mul_b;
  logic               mul_valid;
  logic               mul_first;
  logic [1:0]         mul_slice;
  logic               mul_subtract;
  logic               mul_end;
  logic               mul_n;
  logic signed [27:0] quarter [4];
  logic               quarter_valid;
  logic               quarter_first;
  logic [1:0]         quarter_slice;
  logic               quarter_subtract;
  logic               quarter_end;
  logic               quarter_n;
  logic signed [29:0] part_low;
  logic signed [29:0] part_high;
  logic signed [33:0] part;
  logic               half_valid;
  logic               half_first;
  logic [1:0]         half_slice;
  logic               half_subtract;
  logic               half_end;
  logic               half_n;
  logic               part_valid;
  logic               part_first;
  logic [1:0]         part_slice;
  logic               part_subtract;
  logic               part_end;
  logic               part_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      half_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      mul_valid <= det_run;
      quarter_valid <= mul_valid;
      half_valid <= quarter_valid;
      part_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    mul_a <= factor_a;
    case (det_step[1:0])
      2'd0: mul_b <= {1'b0, factor_b[6:0]};
      2'd1: mul_b <= {1'b0, factor_b[13:7]};
      2'd2: mul_b <= {1'b0, factor_b[20:14]};
      default: mul_b <= {{3{factor_b[25]}}, factor_b[25:21]};
    endcase
    mul_first <= (det_step == 5'd0) || (det_step == 5'd12);
    mul_slice <= det_step[1:0];
    mul_subtract <= (product_index != 3'd0) && (product_index != 3'd3);
    mul_end <= (det_step == 5'd11) || (det_step == 5'd23);
    mul_n <= det_step > 5'd11;
    // the 26 x 8 product is taken as four 26 x 2 quarters, then two halves
    for (int i = 0; i < 3; i++) begin
      quarter[i] <= 28'(mul_a * $signed({1'b0, mul_b[2 * i +: 2]}));
    end
    quarter[3] <= 28'(mul_a * $signed(mul_b[7:6]));
    quarter_first <= mul_first;
    quarter_slice <= mul_slice;
    quarter_subtract <= mul_subtract;
    quarter_end <= mul_end;
    quarter_n <= mul_n;
    part_low <= (30'(quarter[1]) <<< 2) + 30'(quarter[0]);
    part_high <= (30'(quarter[3]) <<< 2) + 30'(quarter[2]);
    half_first <= quarter_first;
    half_slice <= quarter_slice;
    half_subtract <= quarter_subtract;
    half_end <= quarter_end;
    half_n <= quarter_n;
    part <= (34'(part_high) <<< 4) + 34'(part_low);
    part_first <= half_first;
    part_slice <= half_slice;
    part_subtract <= half_subtract;
    part_end <= half_end;
    part_n <= half_n;
  end

  logic signed [53:0] det_sum;
  logic signed [53:0] det_best;
  logic               det_valid;
  logic               max_valid;
  logic               align_valid;
  logic [5:0]         align_gap;
  logic [5:0]         det_exp;
  logic signed [53:0] det_max;
  logic               det_greater;
  logic signed [53:0] det_shifted;
  logic signed [53:0] det_aligned;

  // the shifted slice product is registered, inverted for a subtraction, with the carry kept apart
  logic signed [53:0] term;
  logic               term_carry;
  logic               term_valid;
  logic               term_first;
  logic               term_end;
  logic               term_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [53:0] shifted;
    shifted = 54'(part) <<< (7 * part_slice);
    term <= part_subtract ? ~shifted : shifted;
    term_carry <= part_subtract;
    term_first <= part_first;
    term_end <= part_end;
    term_n <= part_n;
  end

  // Determinant sum in two 27-bit halves, the high half a cycle behind the low half
  logic [26:0]        sum_low;
  logic               sum_carry;
  logic signed [26:0] sum_high;
  logic [26:0]        low_sum;
  logic signed [26:0] high_term;
  logic signed [26:0] high_next;
  logic               high_valid;
  logic               high_first;
  logic               high_end;
  logic               high_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      {sum_carry, sum_low} <= 28'(term_first ? 27'd0 : sum_low) + 28'(term[26:0]) + 28'(term_carry);
      high_term <= term[53:27];
    end
    high_first <= term_first;
    high_end <= term_end;
    high_n <= term_n;
  end

  assign high_next = (high_first ? 27'sd0 : sum_high) + high_term + 27'(sum_carry);

  // the alignment shift 2 (Emax - E_s) is even, and from 54 up every shift gives the sign
  assign det_exp = set_exp[6 * det_set +: 6];
  assign align_gap = eng_emax - det_exp;
  assign det_shifted = det_max >>> {align_gap[4:0], 1'b0};
  assign det_aligned = (align_gap > 6'd26) ? $signed({54{det_max[53]}}) : det_shifted;
  assign det_greater = det_sum > det_best;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      max_valid <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      det_valid <= high_valid && high_end && high_n;
      max_valid <= det_valid;
      align_valid <= max_valid;
    end
  end

  logic [3:0] best_n [9];

  // det_best takes det(k, 0), then the better of the two, aligned
  always_ff @(posedge clk) begin
    if (high_valid) begin
      sum_high <= high_next;
      low_sum <= sum_low;
    end
    if (high_valid && high_end && !high_n) begin
      det_best <= {high_next, sum_low};
    end
    if (det_valid) begin
      det_max <= det_greater ? det_sum : det_best;
      for (int s = 0; s < 9; s++) begin
        if (det_set == 4'(s)) begin
          best_n[s][det_k] <= det_greater;
        end
      end
    end
    if (max_valid) begin
      det_best <= det_aligned;
    end
  end

  assign det_sum = {sum_high, low_sum};

  // Partner sums
  // The determinants come in partner order 0 to 3 for every subband, so the sums form a ring: the
  // head takes the next determinant and moves to the tail. The choice then folds the ring into its
  // head, which ends as Smax; ties keep the lower k.

  logic signed [57:0] partner_sum [4];
  logic               done_pending;
  logic               pipe_busy;
  logic               choose_run;
  logic               choose_act;
  logic [1:0]         choose_k;
  logic               ring_pending;
  logic               ring_carry;
  logic signed [28:0] ring_term;
  logic               upper_greater;
  logic               upper_equal;
  logic               lower_greater;
  logic               partner_greater;
  logic signed [49:0] smax_shifted;

  assign pipe_busy = program_run || operand_valid || low_valid || alu_valid || det_start || det_run || mul_valid
                     || quarter_valid || half_valid || part_valid || term_valid || high_valid
                     || det_valid || max_valid || align_valid || ring_pending;

  // the choice compares in one cycle and acts in the next
  assign partner_greater = upper_greater || (upper_equal && lower_greater);

  always_ff @(posedge clk) begin
    upper_greater <= $signed(partner_sum[1][57:29]) > $signed(partner_sum[0][57:29]);
    upper_equal <= partner_sum[1][57:29] == partner_sum[0][57:29];
    lower_greater <= partner_sum[1][28:0] > partner_sum[0][28:0];
  end

  // the high half of the ring add follows a cycle after the low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
    end else begin
      ring_pending <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      choose_run <= 1'b0;
      choose_k <= 2'd0;
      sel_done <= 1'b0;
      partner <= 2'd0;
      choose_act <= 1'b0;
    end else begin
      sel_done <= choose_act && choose_k == 2'd3;
      if (engine_start) begin
        done_pending <= 1'b0;
      end else if (eng_done) begin
        done_pending <= 1'b1;
      end else if (done_pending && !pipe_busy) begin
        done_pending <= 1'b0;
        choose_run <= 1'b1;
        choose_k <= 2'd1;
        partner <= 2'd0;
      end
      if (choose_run) begin
        choose_act <= !choose_act;
      end
      if (choose_act) begin
        if (partner_greater) begin
          partner <= choose_k;
        end
        choose_k <= choose_k + 2'd1;
        choose_run <= (choose_k != 2'd3);
      end
    end
  end

  logic partner_clk;

  clock_gate u_partner_gate (
    .clk(clk),
    .enable(engine_start || align_valid || ring_pending || choose_act),
    .test_enable(scan_en),
    .gated_clk(partner_clk)
  );

  always_ff @(posedge partner_clk) begin
    if (engine_start) begin
      for (int k = 0; k < 4; k++) begin
        partner_sum[k] <= 58'sd0;
      end
    end else if (align_valid) begin
      partner_sum[0] <= partner_sum[1];
      partner_sum[1] <= partner_sum[2];
      partner_sum[2] <= partner_sum[3];
      partner_sum[3][57:29] <= partner_sum[0][57:29];
      {ring_carry, partner_sum[3][28:0]} <= 30'(partner_sum[0][28:0]) + 30'(det_best[28:0]);
      ring_term <= 29'($signed(det_best[53:29]));
    end else if (ring_pending) begin
      partner_sum[3][57:29] <= partner_sum[3][57:29] + ring_term + 29'(ring_carry);
    end else if (choose_act) begin
      if (partner_greater) begin
        partner_sum[0] <= partner_sum[1];
      end
      partner_sum[1] <= partner_sum[2];
      partner_sum[2] <= partner_sum[3];
    end
  end

  // Smax >>> 8, clamped to the signed 32-bit field
  assign smax_shifted = 50'(partner_sum[0] >>> 8);

  always_comb begin
    if (smax_shifted[49:31] == {19{smax_shifted[49]}}) begin
      smax_field = smax_shifted[31:0];
    end else begin
      smax_field = smax_shifted[49] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  end

  // Per-subband fields for the report

  always_comb begin
    for (int s = 0; s < 9; s++) begin
      sb_rank2[s] = best_n[s][partner];
    end
  end

endmodule
