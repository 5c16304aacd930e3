// Accumulation control. A pass walks the 528 entries of a subband set in 132 steps, four entries a
// step, and the read-modify-write of a step spans issue, SRAM read, row select, add and SRAM write.
// Both exponent candidates of a pass are fixed when its vector is taken; the scale flag of the
// set's previous pass only selects between them in the cycle before the first add, which is why a
// pass on the set just finished must leave two idle cycles. Each set keeps its exponent, scale flag
// and written bit.
module accum_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occ_start,

  input  logic        vector_full,
  input  logic        vector_assembling,
  input  logic [3:0]  vector_subband,
  input  logic [3:0]  vector_exponent,
  output logic        vector_take,

  output logic        row_upper,
  output logic        column_upper,
  output logic [15:0] lane_row,
  output logic [15:0] lane_column,

  output logic        lane_enable,
  output logic        load_product_shift,
  output logic [4:0]  product_shift,
  output logic        load_add_controls,
  output logic [3:0]  entry_shift,
  output logic        halve_product,
  output logic        zero_entry,
  input  logic [3:0]  lane_outside,

  output logic [1:0]  acc_rd_valid,
  output logic [7:0]  acc_rd_bank,
  output logic [13:0] acc_rd_addr,
  output logic [1:0]  acc_wr_valid,
  output logic [7:0]  acc_wr_bank,
  output logic [13:0] acc_wr_addr,

  output logic        pass_idle,
  output logic        acc_idle,
  output logic [8:0]  set_written,
  output logic [53:0] set_exp
);

  localparam logic [1:0] BLOCK_R11 = 2'd0;
  localparam logic [1:0] BLOCK_R22 = 2'd1;
  localparam logic [1:0] BLOCK_R12 = 2'd2;
  localparam logic [5:0] PRODUCT_GAIN = 6'd5;

  // set base row index as (bank, address)
  function automatic logic [10:0] set_base(input logic [3:0] set);
    case (set)
      4'd1: set_base = {4'd2, 7'd13};
      4'd2: set_base = {4'd4, 7'd26};
      4'd3: set_base = {4'd6, 7'd39};
      4'd4: set_base = {4'd8, 7'd52};
      4'd5: set_base = {4'd0, 7'd66};
      4'd6: set_base = {4'd2, 7'd79};
      4'd7: set_base = {4'd4, 7'd92};
      4'd8: set_base = {4'd6, 7'd105};
      default: set_base = {4'd0, 7'd0};
    endcase
  endfunction

  // next row index, the address advances after bank 9
  function automatic logic [10:0] next_row(input logic [10:0] row);
    if (row[10:7] == 4'd9) begin
      next_row = {4'd0, row[6:0] + 7'd1};
    end else begin
      next_row = {row[10:7] + 4'd1, row[6:0]};
    end
  endfunction

  // next entry (i, j) in row-major order of the upper triangle or of the full square
  function automatic logic [7:0] next_pair(input logic [7:0] pair, input logic square);
    logic [3:0] row;
    logic [3:0] column;
    row = pair[7:4];
    column = pair[3:0];
    if (column == 4'd15) begin
      next_pair = {row + 4'd1, square ? 4'd0 : row + 4'd1};
    end else begin
      next_pair = {row, column + 4'd1};
    end
  endfunction

  // per-set state
  logic [5:0] exponent_q [9];
  logic [8:0] flag_q;
  logic [8:0] written_q;

  // candidates for the vector waiting in the fill buffer
  logic [5:0] vector_scale;
  logic [5:0] held_exponent;
  logic       held_written;
  logic       entries_lead;
  logic [5:0] candidate_exponent;
  logic [5:0] candidate_entry_shift;
  logic [5:0] candidate_product_shift;
  logic       candidate_bump;

  assign vector_scale = {1'b0, vector_exponent, 1'b0} + PRODUCT_GAIN;
  assign held_exponent = exponent_q[vector_subband];
  assign held_written = written_q[vector_subband];
  assign entries_lead = held_written & (held_exponent >= vector_scale);
  assign candidate_exponent = entries_lead ? held_exponent : vector_scale;
  assign candidate_entry_shift = (held_written & !entries_lead) ? vector_scale - held_exponent : 6'd0;
  assign candidate_product_shift = entries_lead ? held_exponent - {1'b0, vector_exponent, 1'b0} : PRODUCT_GAIN;
  assign candidate_bump = entries_lead & (held_exponent != 6'd63);

  // issue stage
  logic        issue_valid_q;
  logic        issue_first_q;
  logic [1:0]  block_q;
  logic [7:0]  pair_q [4];
  logic [10:0] read_row_q;
  logic        issue_last;
  logic        block_end;

  assign block_end = (pair_q[3] == 8'hff);
  assign issue_last = issue_valid_q & block_end & (block_q == BLOCK_R12);

  // pass parameters, held from the take until the next take
  logic [3:0] pass_set_q;
  logic [5:0] pass_exponent_q;
  logic [3:0] pass_entry_shift_q;
  logic [4:0] pass_product_shift_q;
  logic       pass_bump_q;
  logic       pass_zero_q;

  // same-set spacing
  logic [3:0] recent_set_q;
  logic       idle_gap_q;
  logic       same_set_wait;

  assign same_set_wait = (vector_subband == recent_set_q) & (issue_valid_q | !idle_gap_q);
  assign vector_take = vector_full & (!issue_valid_q | issue_last) & !same_set_wait;

  logic [1:0] block_next;
  logic       square_next;
  logic [7:0] pair_next0;
  logic [7:0] pair_next1;
  logic [7:0] pair_next2;
  logic [7:0] pair_next3;

  assign block_next = block_end ? block_q + 2'd1 : block_q;
  assign square_next = (block_next == BLOCK_R12);
  assign pair_next0 = next_pair(pair_q[3], square_next);
  assign pair_next1 = next_pair(pair_next0, square_next);
  assign pair_next2 = next_pair(pair_next1, square_next);
  assign pair_next3 = next_pair(pair_next2, square_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_first_q <= 1'b0;
      block_q <= BLOCK_R11;
      read_row_q <= 11'd0;
      for (int lane = 0; lane < 4; lane++) begin
        pair_q[lane] <= 8'd0;
      end
      pass_set_q <= 4'd0;
      pass_exponent_q <= 6'd0;
      pass_entry_shift_q <= 4'd0;
      pass_product_shift_q <= 5'd0;
      pass_bump_q <= 1'b0;
      pass_zero_q <= 1'b0;
      recent_set_q <= 4'd15;
      idle_gap_q <= 1'b1;
    end else begin
      if (vector_take) begin
        issue_valid_q <= 1'b1;
        issue_first_q <= 1'b1;
        block_q <= BLOCK_R11;
        read_row_q <= set_base(vector_subband);
        for (int lane = 0; lane < 4; lane++) begin
          pair_q[lane] <= 8'(lane);
        end
        pass_set_q <= vector_subband;
        pass_exponent_q <= candidate_exponent;
        pass_entry_shift_q <= (candidate_entry_shift > 6'd15) ? 4'd15 : candidate_entry_shift[3:0];
        pass_product_shift_q <= (candidate_product_shift > 6'd31) ? 5'd31 : candidate_product_shift[4:0];
        pass_bump_q <= candidate_bump;
        pass_zero_q <= !held_written;
        recent_set_q <= vector_subband;
      end else if (issue_valid_q) begin
        issue_valid_q <= !issue_last;
        issue_first_q <= 1'b0;
        block_q <= block_next;
        read_row_q <= next_row(read_row_q);
        pair_q[0] <= pair_next0;
        pair_q[1] <= pair_next1;
        pair_q[2] <= pair_next2;
        pair_q[3] <= pair_next3;
      end

      idle_gap_q <= !issue_valid_q;
      if (occ_start) begin
        recent_set_q <= 4'd15;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_pair
    assign lane_row[4 * lane +: 4] = pair_q[lane][7:4];
    assign lane_column[4 * lane +: 4] = pair_q[lane][3:0];
  end

  assign row_upper = (block_q == BLOCK_R22);
  assign column_upper = (block_q != BLOCK_R11);

  // stage markers: 1 product, 2 scaled product, 3 add, 4 write and flag
  logic [4:1] stage_valid_q;
  logic [4:1] stage_first_q;
  logic [4:1] stage_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_first_q <= '0;
      stage_last_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:1], issue_valid_q};
      stage_first_q <= {stage_first_q[3:1], issue_valid_q & issue_first_q};
      stage_last_q <= {stage_last_q[3:1], issue_last};
    end
  end

  assign lane_enable = issue_valid_q | stage_valid_q[1] | stage_valid_q[2] | stage_valid_q[3];

  // late flag select, in the cycle before the first add
  logic        bump;
  logic [3:0]  add_set_q;
  logic [3:0]  flag_set_q;
  logic [10:0] write_row_q;
  logic        pass_flag_q;
  logic        flag_result;

  assign bump = pass_bump_q & flag_q[pass_set_q];
  assign flag_result = (|lane_outside) | (!stage_first_q[4] & pass_flag_q);

  // lanes load these as the pass enters their product and add stages
  assign load_product_shift = stage_first_q[1];
  assign product_shift = pass_product_shift_q;
  assign load_add_controls = stage_first_q[2];
  assign entry_shift = bump ? 4'd1 : pass_entry_shift_q;
  assign halve_product = bump;
  assign zero_entry = pass_zero_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_set_q <= 4'd0;
      flag_set_q <= 4'd0;
      write_row_q <= 11'd0;
      pass_flag_q <= 1'b0;
      flag_q <= '0;
      written_q <= '0;
      for (int set = 0; set < 9; set++) begin
        exponent_q[set] <= 6'd0;
      end
    end else begin
      if (stage_first_q[2]) begin
        add_set_q <= pass_set_q;
        exponent_q[pass_set_q] <= pass_exponent_q + {5'd0, bump};
        written_q[pass_set_q] <= 1'b1;
        write_row_q <= set_base(pass_set_q);
      end else if (stage_valid_q[3]) begin
        write_row_q <= next_row(write_row_q);
      end

      flag_set_q <= add_set_q;
      if (stage_valid_q[4]) begin
        pass_flag_q <= flag_result;
      end
      if (stage_valid_q[4] & stage_last_q[4]) begin
        flag_q[flag_set_q] <= flag_result;
      end

      if (occ_start) begin
        flag_q <= '0;
        written_q <= '0;
      end
    end
  end

  // bank array requests, both rows at one row index
  assign acc_rd_valid = {2{issue_valid_q}};
  assign acc_rd_bank = {2{read_row_q[10:7]}};
  assign acc_rd_addr = {2{read_row_q[6:0]}};
  assign acc_wr_valid = {2{stage_valid_q[3]}};
  assign acc_wr_bank = {2{write_row_q[10:7]}};
  assign acc_wr_addr = {2{write_row_q[6:0]}};

  // status
  assign pass_idle = !issue_valid_q & (stage_valid_q == 4'd0);
  assign acc_idle = pass_idle & !vector_full & !vector_assembling;
  assign set_written = written_q;

  for (genvar set = 0; set < 9; set++) begin : g_exp
    assign set_exp[6 * set +: 6] = exponent_q[set];
  end

endmodule
