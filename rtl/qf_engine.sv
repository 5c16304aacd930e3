// Quadratic-form engine. After an occasion it builds the wideband set from the written subband sets,
// then runs every later step as sweeps of ENGINE_LANES consecutive entries per cycle: the co-array
// sums and trace of the wideband set, the beam scan over the co-array sums, and the forms of the
// chosen beam and its partners on each written subband. Each lane multiplies its entry by a 2x2
// real matrix built from one or two phase coefficients, so a lane forms R t, R t + conj(R) t' or two
// real parts Re(R t), Re(R t') in one pass. An adder tree and a two-channel accumulator close a sweep.
module qf_engine #(
  parameter int ENGINE_LANES = 4,
  localparam int ENGINE_READ_STREAMS = (ENGINE_LANES > 4) ? 2 : 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               engine_start,
  input  logic [1:0]                         cfg_layout,
  input  logic [3:0]                         cfg_num_subbands,
  input  logic [8:0]                         set_written,
  input  logic [53:0]                        set_exp,

  output logic [2*ENGINE_READ_STREAMS-1:0]   eng_rd_valid,
  output logic [8*ENGINE_READ_STREAMS-1:0]   eng_rd_bank,
  output logic [14*ENGINE_READ_STREAMS-1:0]  eng_rd_addr,
  input  logic [128*ENGINE_READ_STREAMS-1:0] eng_rd_data,
  output logic [1:0]                         eng_wr_valid,
  output logic [7:0]                         eng_wr_bank,
  output logic [13:0]                        eng_wr_addr,
  output logic [127:0]                       eng_wr_data,

  input  logic                               beam_valid,
  input  logic [5:0]                         beam_l,
  input  logic [3:0]                         beam_m,

  output logic                               res_valid,
  output logic [3:0]                         res_kind,
  output logic [1:0]                         res_k,
  output logic [3:0]                         res_subband,
  output logic signed [41:0]                 res_re,
  output logic signed [41:0]                 res_im,
  output logic                               eng_done,
  output logic [8:0]                         eng_mask,
  output logic [5:0]                         eng_emax,
  output logic [5:0]                         eng_ew
);

  localparam int LANES = ENGINE_LANES;
  localparam int STREAMS = ENGINE_READ_STREAMS;
  localparam int SLOTS = (24 + LANES - 1) / LANES;

  // result kinds
  localparam logic [3:0] KIND_TRACE = 4'd0;
  localparam logic [3:0] KIND_CLASS = 4'd1;
  localparam logic [3:0] KIND_SCAN = 4'd2;
  localparam logic [3:0] KIND_SD0 = 4'd3;
  localparam logic [3:0] KIND_SA12 = 4'd4;
  localparam logic [3:0] KIND_SA3 = 4'd5;
  localparam logic [3:0] KIND_C = 4'd6;
  localparam logic [3:0] KIND_DX = 4'd7;
  localparam logic [3:0] KIND_Y = 4'd8;
  localparam logic [3:0] KIND_Z = 4'd9;

  // lane matrix modes
  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_CROSS = 2'd1;
  localparam logic [1:0] MODE_DUAL = 2'd2;

  // blocks of a set
  localparam logic [1:0] BLOCK_R11 = 2'd0;
  localparam logic [1:0] BLOCK_R22 = 2'd1;
  localparam logic [1:0] BLOCK_R12 = 2'd2;

  // Helper functions

  function automatic logic [5:0] port_n1(input logic [1:0] lay, input logic [3:0] p);
    case (lay)
      2'd1: port_n1 = {3'd0, p[3:1]};
      2'd2: port_n1 = {2'd0, p};
      default: port_n1 = {4'd0, p[3:2]};
    endcase
  endfunction

  function automatic logic [5:0] port_n2(input logic [1:0] lay, input logic [1:0] p);
    case (lay)
      2'd1: port_n2 = {5'd0, p[0]};
      2'd2: port_n2 = 6'd0;
      default: port_n2 = {4'd0, p[1:0]};
    endcase
  endfunction

  // phase index of beam (l, m) at position (n1, n2), modulo 64; n1 and n2 may be negative
  function automatic logic [5:0] phase(input logic [1:0] lay, input logic [5:0] l, input logic [3:0] m,
                                       input logic [5:0] n1, input logic [5:0] n2);
    logic [5:0] lterm;
    logic [5:0] mterm;
    lterm = l * n1;
    mterm = {2'd0, m} * n2;
    case (lay)
      2'd1: phase = (lterm << 1) + (mterm << 3);
      2'd2: phase = lterm;
      default: phase = (lterm + mterm) << 2;
    endcase
  endfunction

  // difference class c as (d1, d2)
  function automatic logic [11:0] class_diff(input logic [1:0] lay, input logic [4:0] c);
    logic [4:0] t;
    logic [5:0] d1;
    logic [5:0] d2;
    t = 5'd0;
    case (lay)
      2'd1: begin
        t = c - 5'd1;
        d1 = (c == 5'd0) ? 6'd0 : 6'(t / 5'd3) + 6'd1;
        d2 = (c == 5'd0) ? 6'd1 : 6'(t % 5'd3) - 6'd1;
      end
      2'd2: begin
        d1 = {1'b0, c} + 6'd1;
        d2 = 6'd0;
      end
      default: begin
        t = c - 5'd3;
        d1 = (c < 5'd3) ? 6'd0 : 6'(t / 5'd7) + 6'd1;
        d2 = (c < 5'd3) ? {1'b0, c} + 6'd1 : 6'(t % 5'd7) - 6'd3;
      end
    endcase
    class_diff = {d1, d2};
  endfunction

  // (i, j) of upper-triangle entry n in row-major order
  function automatic logic [7:0] triangle_pair(input logic [7:0] n);
    logic [3:0] i;
    logic [7:0] start;
    i = 4'd0;
    start = 8'd0;
    for (int k = 1; k < 16; k++) begin
      if (n >= 8'(16 * k - k * (k - 1) / 2)) begin
        i = 4'(k);
        start = 8'(16 * k - k * (k - 1) / 2);
      end
    end
    triangle_pair = {i, 4'(n - start + {4'd0, i})};
  endfunction

  // round(16384 cos(2 pi x / 64)) for x = 0..16
  function automatic logic signed [15:0] cosine_quarter(input logic [4:0] x);
    case (x)
      5'd0: cosine_quarter = 16'sd16384;
      5'd1: cosine_quarter = 16'sd16305;
      5'd2: cosine_quarter = 16'sd16069;
      5'd3: cosine_quarter = 16'sd15679;
      5'd4: cosine_quarter = 16'sd15137;
      5'd5: cosine_quarter = 16'sd14449;
      5'd6: cosine_quarter = 16'sd13623;
      5'd7: cosine_quarter = 16'sd12665;
      5'd8: cosine_quarter = 16'sd11585;
      5'd9: cosine_quarter = 16'sd10394;
      5'd10: cosine_quarter = 16'sd9102;
      5'd11: cosine_quarter = 16'sd7723;
      5'd12: cosine_quarter = 16'sd6270;
      5'd13: cosine_quarter = 16'sd4756;
      5'd14: cosine_quarter = 16'sd3196;
      5'd15: cosine_quarter = 16'sd1606;
      default: cosine_quarter = 16'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] cosine(input logic [5:0] k);
    logic signed [15:0] value;
    if (k[4:0] > 5'd16) begin
      value = -cosine_quarter(5'd0 - k[4:0]);
    end else begin
      value = cosine_quarter(k[4:0]);
    end
    cosine = k[5] ? -value : value;
  endfunction

  // the full table as constants, so that no negation is left in the lookup
  function automatic logic signed [15:0] coefficient(input logic [5:0] k);
    coefficient = 16'sd0;
    for (int x = 0; x < 64; x++) begin
      if (k == 6'(x)) begin
        coefficient = cosine(6'(x));
      end
    end
  endfunction

  function automatic logic [10:0] set_row_base(input logic [3:0] set);
    set_row_base = (set == 4'd9) ? 11'd1188 : 11'(set * 8'd132);
  endfunction

  // lowest written set above `after` (after = 15 searches from set 0)
  function automatic logic [3:0] next_set(input logic [8:0] mask, input logic [3:0] after);
    next_set = 4'd0;
    for (int s = 8; s >= 0; s--) begin
      if (mask[s] && (after == 4'hf || 4'(s) > after)) begin
        next_set = 4'(s);
      end
    end
  endfunction

  // Configuration taken at the start

  logic [1:0] layout;
  logic [8:0] mask;
  logic [5:0] emax;
  logic [3:0] written_count;
  logic [2:0] growth;
  logic [4:0] class_count;
  logic [3:0] first_set;
  logic [3:0] last_set;

  assign eng_mask = mask;
  assign eng_emax = emax;

  // Sequencer

  typedef enum logic [3:0] {
    S_IDLE, S_COUNT, S_SETUP, S_WIDE, S_COARRAY, S_CODRAIN, S_SCAN, S_PICK, S_FORMS, S_DRAIN
  } state_t;

  state_t state;
  logic [8:0] entry_base;
  logic [2:0] scan_slot;
  logic [5:0] wide_group;
  logic [3:0] wide_set;
  logic       wide_block;
  logic [4:0] sweep_index;
  logic [6:0] beam_pair;
  logic [3:0] form_set;
  logic [4:0] form_step;
  logic       pipe_busy;

  logic [5:0] beam_l_q [4];
  logic [3:0] beam_m_q [4];

  // Sweep descriptor
  logic       issue_lanes;
  logic [3:0] d_set;
  logic [1:0] d_block;
  logic [8:0] d_count;
  logic       d_class_source;
  logic       d_triangle;
  logic [1:0] d_mode;
  logic [1:0] d_beam_a0;
  logic [1:0] d_beam_b0;
  logic [1:0] d_beam_a1;
  logic [1:0] d_beam_b1;
  logic       d_zero_phase;
  logic [1:0] d_mask;
  logic [1:0] d_weight;
  logic       d_negate0;
  logic       d_negate1;
  logic       d_init_trace;
  logic       d_form_first;
  logic       d_form_last;
  logic [3:0] d_kind;
  logic [1:0] d_k;
  logic       sweep_end;

  assign sweep_end = (entry_base + 9'(LANES)) >= d_count;

  always_comb begin
    issue_lanes = 1'b0;
    d_set = 4'd9;
    d_block = BLOCK_R11;
    d_count = 9'd136;
    d_class_source = 1'b0;
    d_triangle = 1'b1;
    d_mode = MODE_PLAIN;
    d_beam_a0 = 2'd0;
    d_beam_b0 = 2'd0;
    d_beam_a1 = 2'd0;
    d_beam_b1 = 2'd0;
    d_zero_phase = 1'b0;
    d_mask = 2'd0;
    d_weight = 2'd0;
    d_negate0 = 1'b0;
    d_negate1 = 1'b0;
    d_init_trace = 1'b0;
    d_form_first = 1'b1;
    d_form_last = 1'b1;
    d_kind = KIND_TRACE;
    d_k = 2'd0;
    case (state)
      S_COARRAY: begin
        issue_lanes = 1'b1;
        d_zero_phase = 1'b1;
        d_mask = (sweep_index == 5'd0) ? 2'd1 : 2'd2;
        d_kind = (sweep_index == 5'd0) ? KIND_TRACE : KIND_CLASS;
      end
      S_SCAN: begin
        issue_lanes = 1'b1;
        d_count = 9'(LANES * SLOTS);
        d_class_source = 1'b1;
        d_mode = MODE_DUAL;
        d_weight = 2'd2;
        d_init_trace = 1'b1;
        d_kind = KIND_SCAN;
      end
      S_FORMS: begin
        issue_lanes = 1'b1;
        d_set = form_set;
        case (form_step)
          5'd0: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R11, MODE_DUAL, 8'b00_00_00_00};
          5'd1: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R22, MODE_DUAL, 8'b00_00_00_00};
          5'd2: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b00_00_00_00};
          5'd3: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R11, MODE_DUAL, 8'b01_01_10_10};
          5'd4: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R22, MODE_DUAL, 8'b01_01_10_10};
          5'd5: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b01_01_00_00};
          5'd6: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R11, MODE_CROSS, 8'b01_00_01_00};
          5'd7: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R22, MODE_CROSS, 8'b01_00_01_00};
          5'd8: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b01_00_00_00};
          5'd9: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b00_01_00_00};
          5'd10: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b10_10_00_00};
          5'd11: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R11, MODE_CROSS, 8'b10_00_10_00};
          5'd12: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R22, MODE_CROSS, 8'b10_00_10_00};
          5'd13: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b10_00_00_00};
          5'd14: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b00_10_00_00};
          5'd15: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R11, MODE_DUAL, 8'b11_11_11_11};
          5'd16: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R22, MODE_DUAL, 8'b11_11_11_11};
          5'd17: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b11_11_00_00};
          5'd18: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R11, MODE_CROSS, 8'b11_00_11_00};
          5'd19: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R22, MODE_CROSS, 8'b11_00_11_00};
          5'd20: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b11_00_00_00};
          default: {d_block, d_mode, d_beam_a0, d_beam_b0, d_beam_a1, d_beam_b1} = {BLOCK_R12, MODE_PLAIN, 8'b00_11_00_00};
        endcase
        d_triangle = (d_block != BLOCK_R12);
        d_count = d_triangle ? 9'd136 : 9'd256;
        d_weight = (d_mode == MODE_DUAL) ? 2'd1 : 2'd0;
        d_negate0 = (d_mode == MODE_CROSS) && (d_block == BLOCK_R22);
        d_negate1 = (d_mode != MODE_PLAIN) && (d_block == BLOCK_R22) && (form_step == 5'd1 || d_mode == MODE_CROSS);
        // two-sweep forms run R11 then R22
        d_form_first = (d_block != BLOCK_R22);
        d_form_last = (d_block != BLOCK_R11);
        case (form_step)
          5'd0, 5'd1: d_kind = KIND_SD0;
          5'd3, 5'd4: d_kind = KIND_SA12;
          5'd15, 5'd16: d_kind = KIND_SA3;
          5'd2, 5'd5, 5'd10, 5'd17: d_kind = KIND_C;
          5'd6, 5'd7, 5'd11, 5'd12, 5'd18, 5'd19: d_kind = KIND_DX;
          5'd8, 5'd13, 5'd20: d_kind = KIND_Y;
          default: d_kind = KIND_Z;
        endcase
        if (form_step < 5'd3) begin
          d_k = 2'd0;
        end else if (form_step < 5'd10) begin
          d_k = 2'd1;
        end else if (form_step < 5'd15) begin
          d_k = 2'd2;
        end else begin
          d_k = 2'd3;
        end
      end
      default: ;
    endcase
  end

  // beams of the scan pair
  logic [7:0] scan_beam0;
  logic [7:0] scan_beam1;
  logic [5:0] scan_l0;
  logic [3:0] scan_m0;
  logic [5:0] scan_l1;
  logic [3:0] scan_m1;

  assign scan_beam0 = {beam_pair, 1'b0};
  assign scan_beam1 = {beam_pair, 1'b1};

  always_comb begin
    case (layout)
      2'd1: begin
        scan_l0 = {1'b0, scan_beam0[7:3]};
        scan_m0 = {1'b0, scan_beam0[2:0]};
        scan_l1 = {1'b0, scan_beam1[7:3]};
        scan_m1 = {1'b0, scan_beam1[2:0]};
      end
      2'd2: begin
        scan_l0 = scan_beam0[5:0];
        scan_m0 = 4'd0;
        scan_l1 = scan_beam1[5:0];
        scan_m1 = 4'd0;
      end
      default: begin
        scan_l0 = {2'd0, scan_beam0[7:4]};
        scan_m0 = scan_beam0[3:0];
        scan_l1 = {2'd0, scan_beam1[7:4]};
        scan_m1 = scan_beam1[3:0];
      end
    endcase
  end

  logic [3:0] next_written;
  logic [3:0] next_form_set;
  logic [7:0] pair_count;
  logic [2:0] growth_next;
  logic [3:0] popcount;
  logic [5:0] emax_next;

  assign next_written = next_set(mask, wide_set);
  assign next_form_set = next_set(mask, form_set);
  assign pair_count = (layout == 2'd2) ? 8'd32 : 8'd128;

  // largest written exponent as a tree of pairwise maxima
  logic [5:0] exp_level [4][16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      exp_level[0][s] = (s < 9 && mask[s % 9]) ? set_exp[6 * (s % 9) +: 6] : 6'd0;
    end
    for (int level = 1; level < 4; level++) begin
      for (int s = 0; s < 16; s++) begin
        if (s < (16 >> level)) begin
          exp_level[level][s] = (exp_level[level - 1][2 * s + 1] > exp_level[level - 1][2 * s])
                                ? exp_level[level - 1][2 * s + 1] : exp_level[level - 1][2 * s];
        end else begin
          exp_level[level][s] = 6'd0;
        end
      end
    end
    emax_next = (exp_level[3][1] > exp_level[3][0]) ? exp_level[3][1] : exp_level[3][0];
  end

  always_comb begin
    popcount = 4'd0;
    for (int s = 0; s < 9; s++) begin
      popcount = popcount + {3'd0, mask[s]};
    end
    if (written_count > 4'd8) begin
      growth_next = 3'd5;
    end else if (written_count > 4'd4) begin
      growth_next = 3'd4;
    end else if (written_count > 4'd2) begin
      growth_next = 3'd3;
    end else begin
      growth_next = 3'(written_count);
    end
  end

  // wideband read in flight: group start, group end, alignment shift
  logic       wide_issue;
  logic       wide_first;
  logic       wide_last;
  logic [3:0] wide_shift;
  logic [5:0] wide_exp_gap;

  assign wide_issue = (state == S_WIDE);
  assign wide_first = (wide_set == first_set) && !wide_block;
  assign wide_last = (wide_set == last_set) && wide_block;
  assign wide_exp_gap = emax - set_exp[6 * wide_set +: 6];
  assign wide_shift = (wide_exp_gap > 6'd15) ? 4'd15 : wide_exp_gap[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      layout <= 2'd0;
      mask <= 9'd0;
      emax <= 6'd0;
      eng_ew <= 6'd0;
      written_count <= 4'd0;
      growth <= 3'd0;
      class_count <= 5'd0;
      first_set <= 4'd0;
      last_set <= 4'd0;
      entry_base <= 9'd0;
      scan_slot <= 3'd0;
      wide_group <= 6'd0;
      wide_set <= 4'd0;
      wide_block <= 1'b0;
      sweep_index <= 5'd0;
      beam_pair <= 7'd0;
      form_set <= 4'd0;
      form_step <= 5'd0;
      eng_done <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        beam_l_q[k] <= 6'd0;
        beam_m_q[k] <= 4'd0;
      end
    end else begin
      eng_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (engine_start) begin
            layout <= (cfg_layout == 2'd3) ? 2'd0 : cfg_layout;
            mask <= set_written & 9'((10'd1 << cfg_num_subbands) - 10'd1);
            state <= S_COUNT;
          end
        end

        S_COUNT: begin
          written_count <= popcount;
          emax <= emax_next;
          class_count <= (layout == 2'd1) ? 5'd22 : (layout == 2'd2) ? 5'd15 : 5'd24;
          first_set <= next_set(mask, 4'hf);
          state <= S_SETUP;
        end

        S_SETUP: begin
          growth <= growth_next;
          eng_ew <= (7'(emax) + 7'(growth_next) > 7'd63) ? 6'd63 : emax + 6'(growth_next);
          for (int s = 0; s < 9; s++) begin
            if (mask[s]) begin
              last_set <= 4'(s);
            end
          end
          wide_set <= first_set;
          wide_block <= 1'b0;
          wide_group <= 6'd0;
          if (written_count == 4'd0) begin
            eng_ew <= 6'd0;
            eng_done <= 1'b1;
            state <= S_IDLE;
          end else begin
            state <= S_WIDE;
          end
        end

        // wideband set: group by group, each written set's R11 then R22 row
        S_WIDE: begin
          wide_block <= !wide_block;
          if (wide_block) begin
            if (wide_last) begin
              wide_set <= first_set;
              wide_group <= wide_group + 6'd1;
              if (wide_group == 6'd33) begin
                state <= S_COARRAY;
                sweep_index <= 5'd0;
                entry_base <= 9'd0;
              end
            end else begin
              wide_set <= next_written;
            end
          end
        end

        // trace sweep, then one sweep per difference class
        S_COARRAY: begin
          entry_base <= entry_base + 9'(LANES);
          if (sweep_end) begin
            entry_base <= 9'd0;
            sweep_index <= sweep_index + 5'd1;
            if (sweep_index == class_count) begin
              state <= S_CODRAIN;
            end
          end
        end

        // the scan reads the class sums, so the last class must be stored first
        S_CODRAIN: begin
          if (!pipe_busy) begin
            state <= S_SCAN;
            beam_pair <= 7'd0;
          end
        end

        S_SCAN: begin
          entry_base <= entry_base + 9'(LANES);
          scan_slot <= scan_slot + 3'd1;
          if (sweep_end) begin
            entry_base <= 9'd0;
            scan_slot <= 3'd0;
            beam_pair <= beam_pair + 7'd1;
            if (8'(beam_pair) == pair_count - 8'd1) begin
              state <= S_PICK;
            end
          end
        end

        // chosen beam and its partners
        S_PICK: begin
          if (beam_valid) begin
            beam_l_q[0] <= beam_l;
            beam_m_q[0] <= beam_m;
            case (layout)
              2'd1: begin
                beam_l_q[1] <= {1'b0, beam_l[4:0] + 5'd4};
                beam_m_q[1] <= beam_m;
                beam_l_q[2] <= beam_l;
                beam_m_q[2] <= {1'b0, beam_m[2:0] + 3'd4};
                beam_l_q[3] <= {1'b0, beam_l[4:0] + 5'd8};
                beam_m_q[3] <= beam_m;
              end
              2'd2: begin
                beam_l_q[1] <= beam_l + 6'd4;
                beam_m_q[1] <= 4'd0;
                beam_l_q[2] <= beam_l + 6'd8;
                beam_m_q[2] <= 4'd0;
                beam_l_q[3] <= beam_l + 6'd12;
                beam_m_q[3] <= 4'd0;
              end
              default: begin
                beam_l_q[1] <= {2'd0, beam_l[3:0] + 4'd4};
                beam_m_q[1] <= beam_m;
                beam_l_q[2] <= beam_l;
                beam_m_q[2] <= beam_m + 4'd4;
                beam_l_q[3] <= {2'd0, beam_l[3:0] + 4'd4};
                beam_m_q[3] <= beam_m + 4'd4;
              end
            endcase
            form_set <= first_set;
            form_step <= 5'd0;
            entry_base <= 9'd0;
            state <= S_FORMS;
          end
        end

        S_FORMS: begin
          entry_base <= entry_base + 9'(LANES);
          if (sweep_end) begin
            entry_base <= 9'd0;
            form_step <= form_step + 5'd1;
            if (form_step == 5'd21) begin
              form_step <= 5'd0;
              form_set <= next_form_set;
              if (form_set == last_set) begin
                state <= S_DRAIN;
              end
            end
          end
        end

        S_DRAIN: begin
          if (!pipe_busy) begin
            eng_done <= 1'b1;
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Stage 0: read rows and lane entries

  logic       read_issue;
  logic [3:0] read_set;
  logic [1:0] read_block;
  logic [8:1] read_base;
  logic [10:0] row_index [2];

  assign read_issue = wide_issue || (issue_lanes && !d_class_source);
  assign read_set = wide_issue ? wide_set : d_set;
  assign read_block = wide_issue ? {1'b0, wide_block} : d_block;
  assign read_base = wide_issue ? {1'b0, wide_group, 1'b0} : entry_base[8:1];

  // a sweep starting on an odd word takes its north word from the next row index
  always_comb begin
    logic [10:0] block_base;
    block_base = set_row_base(read_set) + 11'(read_block * 7'd34) + 11'(read_base[8:2]);
    row_index[0] = block_base + 11'(read_base[1]);
    row_index[1] = block_base;
  end

  logic [7:0] lane_pair [LANES];
  logic [LANES-1:0] lane_in_range;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [8:0] entry;
      entry = entry_base + 9'(k);
      lane_in_range[k] = entry < d_count;
      if (d_class_source) begin
        lane_pair[k] = 8'(k * SLOTS) + {5'd0, scan_slot};
        lane_in_range[k] = lane_pair[k] < {3'd0, class_count};
      end else if (d_triangle) begin
        lane_pair[k] = triangle_pair(entry[7:0]);
      end else begin
        lane_pair[k] = entry[7:0];
      end
    end
  end

  // Stage 1: bank and address, lane phases

  logic        s1_read;
  logic [10:0] s1_row [2];
  logic [1:0]  s1_mode;
  logic [1:0]  s1_beam_a0;
  logic [1:0]  s1_beam_b0;
  logic [1:0]  s1_beam_a1;
  logic [1:0]  s1_beam_b1;
  logic        s1_class_source;
  logic        s1_zero_phase;
  logic [1:0]  s1_mask;
  logic [11:0] s1_target;
  logic [1:0]  s1_weight;
  logic [5:0]  s1_scan_l [2];
  logic [3:0]  s1_scan_m [2];
  logic [7:0]  s1_pair [LANES];
  logic [LANES-1:0] s1_in_range;
  logic [1:0]  s1_entry_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_read <= 1'b0;
    end else begin
      s1_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      s1_row[r] <= row_index[r];
    end
    s1_mode <= d_mode;
    s1_beam_a0 <= d_beam_a0;
    s1_beam_b0 <= d_beam_b0;
    s1_beam_a1 <= d_beam_a1;
    s1_beam_b1 <= d_beam_b1;
    s1_class_source <= d_class_source;
    s1_zero_phase <= d_zero_phase;
    s1_mask <= d_mask;
    s1_target <= class_diff(layout, sweep_index - 5'd1);
    s1_weight <= d_weight;
    s1_scan_l[0] <= scan_l0;
    s1_scan_m[0] <= scan_m0;
    s1_scan_l[1] <= scan_l1;
    s1_scan_m[1] <= scan_m1;
    for (int k = 0; k < LANES; k++) begin
      s1_pair[k] <= lane_pair[k];
    end
    s1_in_range <= lane_in_range;
    s1_entry_low <= entry_base[1:0];
  end

  // row index to bank (mod 10) and address (div 10); 3277 / 2^15 is exact below 1280
  logic [6:0] row_addr [2];
  logic [3:0] row_bank [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_addr[r] = 7'((23'(s1_row[r]) * 23'd3277) >> 15);
      row_bank[r] = 4'(s1_row[r] - 11'(row_addr[r]) * 11'd10);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_rd_valid <= '0;
    end else begin
      eng_rd_valid <= {2 * STREAMS{s1_read}};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      eng_rd_bank[4 * r +: 4] <= row_bank[r];
      eng_rd_addr[7 * r +: 7] <= row_addr[r];
    end
    // the second stream of a row reads the next row index, always another bank
    if (STREAMS > 1) begin
      for (int r = 0; r < 2; r++) begin
        eng_rd_bank[4 * (2 + r) +: 4] <= (row_bank[r] == 4'd9) ? 4'd0 : row_bank[r] + 4'd1;
        eng_rd_addr[7 * (2 + r) +: 7] <= (row_bank[r] == 4'd9) ? row_addr[r] + 7'd1 : row_addr[r];
      end
    end
  end

  // lane positions and masks
  logic [11:0] lane_position_i [LANES];
  logic [11:0] lane_position_j [LANES];
  logic [LANES-1:0] lane_use;
  logic [LANES-1:0] lane_cross;
  logic [LANES-1:0] lane_double;
  logic [9:0] lane_beam [4];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [3:0] i;
      logic [3:0] j;
      logic [5:0] d1;
      logic [5:0] d2;
      logic diagonal;
      i = s1_pair[k][7:4];
      j = s1_pair[k][3:0];
      d1 = port_n1(layout, j) - port_n1(layout, i);
      d2 = port_n2(layout, j[1:0]) - port_n2(layout, i[1:0]);
      diagonal = (i == j);
      // the scan takes the class offset as port j and the origin as port i
      if (s1_class_source) begin
        lane_position_j[k] = class_diff(layout, s1_pair[k][4:0]);
        lane_position_i[k] = 12'd0;
      end else begin
        lane_position_j[k] = {port_n1(layout, j), port_n2(layout, j[1:0])};
        lane_position_i[k] = {port_n1(layout, i), port_n2(layout, i[1:0])};
      end
      case (s1_mask)
        2'd1: lane_use[k] = s1_in_range[k] && diagonal;
        2'd2: lane_use[k] = s1_in_range[k] && !diagonal && {d1, d2} == s1_target;
        default: lane_use[k] = s1_in_range[k];
      endcase
      lane_cross[k] = (s1_mode == MODE_CROSS) && !diagonal;
      lane_double[k] = (s1_weight == 2'd2) || (s1_weight == 2'd1 && !diagonal);
    end
    if (s1_class_source) begin
      lane_beam[0] = {s1_scan_l[0], s1_scan_m[0]};
      lane_beam[1] = 10'd0;
      lane_beam[2] = {s1_scan_l[1], s1_scan_m[1]};
      lane_beam[3] = 10'd0;
    end else begin
      lane_beam[0] = {beam_l_q[s1_beam_a0], beam_m_q[s1_beam_a0]};
      lane_beam[1] = {beam_l_q[s1_beam_b0], beam_m_q[s1_beam_b0]};
      lane_beam[2] = {beam_l_q[s1_beam_a1], beam_m_q[s1_beam_a1]};
      lane_beam[3] = {beam_l_q[s1_beam_b1], beam_m_q[s1_beam_b1]};
    end
  end

  // Stage 2: positions; stage 3: lane phases

  logic [11:0] q_position_i [LANES];
  logic [11:0] q_position_j [LANES];
  logic [9:0]  q_beam [4];
  logic        q_swap;
  logic        q_zero_phase;
  logic [5:0]  lane_phase0 [LANES];
  logic [5:0]  lane_phase1 [LANES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      q_position_i[k] <= lane_position_i[k];
      q_position_j[k] <= lane_position_j[k];
    end
    for (int b = 0; b < 4; b++) begin
      q_beam[b] <= lane_beam[b];
    end
    q_swap <= (s1_mode == MODE_CROSS) && !s1_class_source;
    q_zero_phase <= s1_zero_phase;
  end

  // the conjugate term of a cross form swaps the ports
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [11:0] position_a1;
      logic [11:0] position_b1;
      logic [5:0] pa0;
      logic [5:0] pb0;
      logic [5:0] pa1;
      logic [5:0] pb1;
      position_a1 = q_swap ? q_position_i[k] : q_position_j[k];
      position_b1 = q_swap ? q_position_j[k] : q_position_i[k];
      pa0 = phase(layout, q_beam[0][9:4], q_beam[0][3:0], q_position_j[k][11:6], q_position_j[k][5:0]);
      pb0 = phase(layout, q_beam[1][9:4], q_beam[1][3:0], q_position_i[k][11:6], q_position_i[k][5:0]);
      pa1 = phase(layout, q_beam[2][9:4], q_beam[2][3:0], position_a1[11:6], position_a1[5:0]);
      pb1 = phase(layout, q_beam[3][9:4], q_beam[3][3:0], position_b1[11:6], position_b1[5:0]);
      lane_phase0[k] = q_zero_phase ? 6'd0 : pa0 - pb0;
      lane_phase1[k] = q_zero_phase ? 6'd0 : pa1 - pb1;
    end
  end

  // Accumulator tags, stages 1 to 13

  localparam int TAG_WIDTH = 15;
  localparam int TAG_STAGES = 13;

  logic [TAG_WIDTH-1:0] issue_tag;
  logic [TAG_WIDTH-1:0] tag [1:TAG_STAGES];
  logic [TAG_STAGES:1] tag_valid;

  assign issue_tag = {d_form_first && entry_base == 9'd0, d_form_last && sweep_end, d_negate0, d_negate1,
                      d_init_trace, d_kind, d_k, (state == S_FORMS) ? form_set : 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-1:1], issue_lanes};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= issue_tag;
    for (int n = 2; n <= TAG_STAGES; n++) begin
      tag[n] <= tag[n - 1];
    end
  end

  // Lane operand steering, stages 1 to 5
  logic [1:0] s_mode [2:5];
  logic [1:0] s_entry_low [2:5];
  logic       s_class_source [2:5];

  always_ff @(posedge clk) begin
    s_mode[2] <= s1_mode;
    s_entry_low[2] <= s1_entry_low;
    s_class_source[2] <= s1_class_source;
    for (int n = 3; n <= 5; n++) begin
      s_mode[n] <= s_mode[n - 1];
      s_entry_low[n] <= s_entry_low[n - 1];
      s_class_source[n] <= s_class_source[n - 1];
    end
  end

  // Lane and tree registers run on a gated clock while sweeps are in flight

  logic lane_clk;
  logic lane_clock_on;
  logic res_valid_q;

  assign lane_clock_on = issue_lanes || (|tag_valid);
  assign pipe_busy = (|tag_valid) || res_valid_q;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_clock_on),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // lane phase pipeline to the coefficient lookup
  logic [5:0] p_phase0 [3:5][LANES];
  logic [5:0] p_phase1 [3:5][LANES];
  logic [LANES-1:0] p_use [2:5];
  logic [LANES-1:0] p_cross [2:5];
  logic [LANES-1:0] p_double [2:5];

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      p_phase0[3][k] <= lane_phase0[k];
      p_phase1[3][k] <= lane_phase1[k];
    end
    p_use[2] <= lane_use;
    p_cross[2] <= lane_cross;
    p_double[2] <= lane_double;
    for (int n = 4; n <= 5; n++) begin
      for (int k = 0; k < LANES; k++) begin
        p_phase0[n][k] <= p_phase0[n - 1][k];
        p_phase1[n][k] <= p_phase1[n - 1][k];
      end
    end
    for (int n = 3; n <= 5; n++) begin
      p_use[n] <= p_use[n - 1];
      p_cross[n] <= p_cross[n - 1];
    end
    for (int n = 3; n <= 5; n++) begin
      p_double[n] <= p_double[n - 1];
    end
  end

  // Class sums and trace

  logic signed [19:0] class_re [LANES * SLOTS];
  logic signed [19:0] class_im [LANES * SLOTS];
  logic signed [19:0] trace;

  // Stage 5: operands from the row select registers or the class store, and the lane matrix

  logic signed [19:0] operand_re [LANES];
  logic signed [19:0] operand_im [LANES];
  logic signed [16:0] matrix_u [LANES];
  logic signed [16:0] matrix_v [LANES];
  logic signed [16:0] matrix_w [LANES];
  logic signed [16:0] matrix_x [LANES];

  // words of the read ports as [stream][row]
  logic [63:0] read_word [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_word[p] = (p < 2 * STREAMS) ? eng_rd_data[64 * (p % (2 * STREAMS)) +: 64] : 64'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [1:0] word_offset;
      logic       half;
      logic [63:0] word;
      logic [31:0] entry;
      logic signed [16:0] c0;
      logic signed [16:0] s0;
      logic signed [16:0] c1;
      logic signed [16:0] s1;
      logic signed [16:0] sn0;
      logic signed [16:0] sn1;
      logic signed [16:0] cn1;
      word_offset = 2'((3'(s_entry_low[5][0]) + 3'(k)) >> 1);
      half = s_entry_low[5][0] ^ k[0];
      word = read_word[{word_offset[1], s_entry_low[5][1] ^ word_offset[0]}];
      entry = half ? word[63:32] : word[31:0];
      if (!p_use[5][k]) begin
        operand_re[k] = 20'sd0;
        operand_im[k] = 20'sd0;
      end else if (s_class_source[5]) begin
        operand_re[k] = class_re[k * SLOTS];
        operand_im[k] = class_im[k * SLOTS];
      end else begin
        operand_re[k] = 20'(signed'(entry[15:0]));
        operand_im[k] = 20'(signed'(entry[31:16]));
      end
      // each coefficient is a table entry at an offset phase (-sin x = cos(x + 16)), so only the cross
      // forms add
      c0 = 17'(coefficient(p_phase0[5][k]));
      c1 = 17'(coefficient(p_phase1[5][k]));
      sn0 = 17'(coefficient(p_phase0[5][k] + 6'd16));
      sn1 = 17'(coefficient(p_phase1[5][k] + 6'd16));
      s0 = 17'(coefficient(p_phase0[5][k] - 6'd16));
      s1 = 17'(coefficient(p_phase1[5][k] - 6'd16));
      cn1 = 17'(coefficient(p_phase1[5][k] + 6'd32));
      if (s_mode[5] == MODE_DUAL) begin
        matrix_u[k] = c0;
        matrix_v[k] = sn0;
        matrix_w[k] = c1;
        matrix_x[k] = sn1;
      end else if (p_cross[5][k]) begin
        matrix_u[k] = c0 + c1;
        matrix_v[k] = s1 + sn0;
        matrix_w[k] = s0 + s1;
        matrix_x[k] = c0 + cn1;
      end else begin
        matrix_u[k] = c0;
        matrix_v[k] = sn0;
        matrix_w[k] = s0;
        matrix_x[k] = c0;
      end
    end
  end

  // Stage 6: operand registers, doubled where the form needs it; stage 7: operand slice products;
  // stage 8: slice pairs; stage 9: lane products

  logic signed [20:0] op_re [LANES];
  logic signed [20:0] op_im [LANES];
  logic signed [16:0] op_u [LANES];
  logic signed [16:0] op_v [LANES];
  logic signed [16:0] op_w [LANES];
  logic signed [16:0] op_x [LANES];
  logic signed [23:0] slice_re [LANES][4];
  logic signed [23:0] slice_im [LANES][4];
  logic signed [29:0] part_re_high [LANES];
  logic signed [29:0] part_re_low [LANES];
  logic signed [29:0] part_im_high [LANES];
  logic signed [29:0] part_im_low [LANES];
  logic signed [35:0] product_re [LANES];
  logic signed [35:0] product_im [LANES];

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      op_re[k] <= p_double[5][k] ? (21'(operand_re[k]) <<< 1) : 21'(operand_re[k]);
      op_im[k] <= p_double[5][k] ? (21'(operand_im[k]) <<< 1) : 21'(operand_im[k]);
      op_u[k] <= matrix_u[k];
      op_v[k] <= matrix_v[k];
      op_w[k] <= matrix_w[k];
      op_x[k] <= matrix_x[k];
    end
  end

  // each 21 x 17 multiply is taken in 5-bit slices of the operand (the top slice of 6 bits carries
  // the sign), so a stage holds either a narrow multiply or one short add
  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 3; i++) begin
        slice_re[k][i] <= 24'($signed({1'b0, op_re[k][5 * i +: 5]}) * op_u[k])
                          + 24'($signed({1'b0, op_im[k][5 * i +: 5]}) * op_v[k]);
        slice_im[k][i] <= 24'($signed({1'b0, op_re[k][5 * i +: 5]}) * op_w[k])
                          + 24'($signed({1'b0, op_im[k][5 * i +: 5]}) * op_x[k]);
      end
      slice_re[k][3] <= 24'($signed(op_re[k][20:15]) * op_u[k]) + 24'($signed(op_im[k][20:15]) * op_v[k]);
      slice_im[k][3] <= 24'($signed(op_re[k][20:15]) * op_w[k]) + 24'($signed(op_im[k][20:15]) * op_x[k]);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      part_re_high[k] <= (30'(slice_re[k][3]) <<< 5) + 30'(slice_re[k][2]);
      part_re_low[k] <= (30'(slice_re[k][1]) <<< 5) + 30'(slice_re[k][0]);
      part_im_high[k] <= (30'(slice_im[k][3]) <<< 5) + 30'(slice_im[k][2]);
      part_im_low[k] <= (30'(slice_im[k][1]) <<< 5) + 30'(slice_im[k][0]);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      product_re[k] <= (36'(part_re_high[k]) <<< 10) + 36'(part_re_low[k]);
      product_im[k] <= (36'(part_im_high[k]) <<< 10) + 36'(part_im_low[k]);
    end
  end

  // Stages 10 and 11: adder tree

  localparam int PAIRS = (LANES + 1) / 2;

  logic signed [36:0] pair_re [PAIRS];
  logic signed [36:0] pair_im [PAIRS];
  logic signed [38:0] tree_re;
  logic signed [38:0] tree_im;

  always_ff @(posedge lane_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (2 * p + 1 < LANES) begin
        pair_re[p] <= 37'(product_re[2 * p]) + 37'(product_re[2 * p + 1]);
        pair_im[p] <= 37'(product_im[2 * p]) + 37'(product_im[2 * p + 1]);
      end else begin
        pair_re[p] <= 37'(product_re[2 * p]);
        pair_im[p] <= 37'(product_im[2 * p]);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    logic signed [38:0] sum_re;
    logic signed [38:0] sum_im;
    sum_re = 39'sd0;
    sum_im = 39'sd0;
    for (int p = 0; p < PAIRS; p++) begin
      sum_re = sum_re + 39'(pair_re[p]);
      sum_im = sum_im + 39'(pair_im[p]);
    end
    tree_re <= sum_re;
    tree_im <= sum_im;
  end

  // Stage 12: signed terms; stages 13 and 14: accumulator
  // The accumulator adds its low 21 bits a stage ahead of its high bits, with the carry between them
  // registered, and the low half waits one stage so that both halves show the same sum.

  logic signed [41:0] term_re;
  logic signed [41:0] term_im;
  logic               term_carry_re;
  logic               term_carry_im;
  logic [20:0]        acc_low_re;
  logic [20:0]        acc_low_im;
  logic               acc_carry_re;
  logic               acc_carry_im;
  logic signed [20:0] acc_high_re;
  logic signed [20:0] acc_high_im;
  logic signed [20:0] term_high_re;
  logic signed [20:0] term_high_im;
  logic signed [20:0] start_high;
  logic               high_first;
  logic [20:0]        low_re;
  logic [20:0]        low_im;
  logic signed [41:0] acc_re;
  logic signed [41:0] acc_im;
  logic [9:0]         res_tag;

  logic tag_first;
  logic tag_last;
  logic tag_negate0;
  logic tag_negate1;
  logic tag_init_trace;

  assign {tag_negate0, tag_negate1} = tag[TAG_STAGES - 2][12:11];
  assign {tag_first, tag_init_trace} = {tag[TAG_STAGES - 1][14], tag[TAG_STAGES - 1][10]};
  assign tag_last = tag[TAG_STAGES][13];

  // a negated term is inverted here and takes its carry in the low add
  always_ff @(posedge lane_clk) begin
    term_re <= tag_negate0 ? ~42'(tree_re) : 42'(tree_re);
    term_im <= tag_negate1 ? ~42'(tree_im) : 42'(tree_im);
    term_carry_re <= tag_negate0;
    term_carry_im <= tag_negate1;
  end

  always_ff @(posedge lane_clk) begin
    logic signed [41:0] start;
    start = tag_init_trace ? (42'(trace) <<< 14) : 42'sd0;
    {acc_carry_re, acc_low_re} <= 22'(tag_first ? start[20:0] : acc_low_re) + 22'(term_re[20:0])
                                  + 22'(term_carry_re);
    {acc_carry_im, acc_low_im} <= 22'(tag_first ? start[20:0] : acc_low_im) + 22'(term_im[20:0])
                                  + 22'(term_carry_im);
    term_high_re <= term_re[41:21];
    term_high_im <= term_im[41:21];
    start_high <= start[41:21];
    high_first <= tag_first;
  end

  always_ff @(posedge lane_clk) begin
    acc_high_re <= (high_first ? start_high : acc_high_re) + term_high_re + 21'(acc_carry_re);
    acc_high_im <= (high_first ? start_high : acc_high_im) + term_high_im + 21'(acc_carry_im);
    low_re <= acc_low_re;
    low_im <= acc_low_im;
  end

  assign acc_re = {acc_high_re, low_re};
  assign acc_im = {acc_high_im, low_im};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= tag_valid[TAG_STAGES] && tag_last;
    end
  end

  always_ff @(posedge clk) begin
    res_tag <= tag[TAG_STAGES][9:0];
  end

  assign res_kind = res_tag[9:6];
  assign res_k = res_tag[5:4];
  assign res_subband = res_tag[3:0];
  assign res_re = acc_re;
  assign res_im = acc_im;
  assign res_valid = res_valid_q && res_kind != KIND_TRACE && res_kind != KIND_CLASS;

  // Class store
  // Lane k takes classes k SLOTS to k SLOTS + SLOTS - 1 in the scan, one per cycle, so the store is one
  // chain of LANES segments of SLOTS entries. A class sum enters at entry (class count - 1) and the
  // entries below it move down by one, so class c ends at entry c. During the scan every segment
  // rotates by one entry per cycle and lane k reads the head of its segment. Both moves are the same
  // shift except at the segment ends, which keeps the store free of read and write multiplexers.
  localparam int CLASS_ENTRIES = LANES * SLOTS;

  logic class_clk;
  logic class_write;
  logic class_rotate;
  logic [4:0] class_top;

  assign class_write = res_valid_q && res_kind == KIND_CLASS;
  assign class_rotate = tag_valid[5] && s_class_source[5];
  assign class_top = (layout == 2'd1) ? 5'd21 : (layout == 2'd2) ? 5'd14 : 5'd23;

  clock_gate u_class_gate (
    .clk(clk),
    .enable(class_write || class_rotate),
    .test_enable(scan_en),
    .gated_clk(class_clk)
  );

  always_ff @(posedge class_clk) begin
    for (int e = 0; e < CLASS_ENTRIES; e++) begin
      if (class_write && (e == CLASS_ENTRIES - 1 || 5'(e) == class_top)) begin
        class_re[e] <= acc_re[33:14];
        class_im[e] <= acc_im[33:14];
      end else if (!class_write && e % SLOTS == SLOTS - 1) begin
        class_re[e] <= class_re[e - SLOTS + 1];
        class_im[e] <= class_im[e - SLOTS + 1];
      end else begin
        class_re[e] <= class_re[(e + 1) % CLASS_ENTRIES];
        class_im[e] <= class_im[(e + 1) % CLASS_ENTRIES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid_q && res_kind == KIND_TRACE) begin
      trace <= acc_re[33:14];
    end
  end

  // Wideband datapath: align, add over the written sets, scale by 2^-g and write set 9

  logic wide_clk;
  logic [5:1] w_valid;
  logic [5:1] w_first;
  logic [5:1] w_last;
  logic [3:0] w_shift [1:5];
  logic       w6_last;
  logic signed [20:0] wide_acc [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
      w6_last <= 1'b0;
    end else begin
      w_valid <= {w_valid[4:1], wide_issue};
      w6_last <= w_valid[5] && w_last[5];
    end
  end

  always_ff @(posedge clk) begin
    w_first <= {w_first[4:1], wide_first};
    w_last <= {w_last[4:1], wide_last};
    w_shift[1] <= wide_shift;
    for (int n = 2; n <= 5; n++) begin
      w_shift[n] <= w_shift[n - 1];
    end
  end

  clock_gate u_wide_gate (
    .clk(clk),
    .enable(w_valid[5]),
    .test_enable(scan_en),
    .gated_clk(wide_clk)
  );

  always_ff @(posedge wide_clk) begin
    for (int p = 0; p < 8; p++) begin
      wide_acc[p] <= (w_first[5] ? 21'sd0 : wide_acc[p]) + 21'($signed(eng_rd_data[16 * p +: 16]) >>> w_shift[5]);
    end
  end

  // bank_array registers the write, so the sum is offered in the cycle after its last term
  logic [3:0] write_bank;
  logic [6:0] write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 4'd8;
      write_addr <= 7'd118;
    end else if (state == S_SETUP) begin
      write_bank <= 4'd8;
      write_addr <= 7'd118;
    end else if (w6_last) begin
      write_bank <= (write_bank == 4'd9) ? 4'd0 : write_bank + 4'd1;
      write_addr <= (write_bank == 4'd9) ? write_addr + 7'd1 : write_addr;
    end
  end

  assign eng_wr_valid = {2{w6_last}};
  assign eng_wr_bank = {write_bank, write_bank};
  assign eng_wr_addr = {write_addr, write_addr};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      eng_wr_data[16 * p +: 16] = 16'(wide_acc[p] >>> growth);
    end
  end

endmodule
