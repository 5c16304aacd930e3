// One accumulation lane: it adds conj(h_i) h_j, scaled to the set's exponent, into one stored entry.
// The 10x10 complex product takes two stages (four real products, then their sum and difference
// shifted right by the pass's product shift). The third stage aligns the old entry through one-hot
// source selects decoded when the pass controls load, applies the late halving and adds. The square
// detector works on the registered top two bits of each result in the write cycle, out of the add stage.
module accum_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [19:0] row_sample,
  input  logic [19:0] column_sample,
  input  logic        load_product_shift,
  input  logic [4:0]  product_shift,
  input  logic        load_add_controls,
  input  logic [3:0]  entry_shift,
  input  logic        halve_product,
  input  logic        zero_entry,
  input  logic [31:0] entry_in,
  output logic [31:0] entry_out,
  output logic        outside
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // pass controls, loaded as the pass reaches the stage that uses them
  logic [4:0]  product_shift_q;
  logic [15:0] source_select_q;
  logic [15:0] sign_fill_q;
  logic        halve_product_q;

  // bit i of the aligned entry is bit i + shift of the old one, or its sign bit past the top
  always_ff @(posedge gated_clk) begin
    if (load_product_shift) begin
      product_shift_q <= product_shift;
    end
    if (load_add_controls) begin
      for (int offset = 0; offset < 16; offset++) begin
        source_select_q[offset] <= !zero_entry & (entry_shift == 4'(offset));
        sign_fill_q[offset] <= !zero_entry & (5'(offset) + 5'(entry_shift) >= 5'd15);
      end
      halve_product_q <= halve_product;
    end
  end

  // operand registers
  logic signed [9:0] row_re_q;
  logic signed [9:0] row_im_q;
  logic signed [9:0] column_re_q;
  logic signed [9:0] column_im_q;

  always_ff @(posedge gated_clk) begin
    row_re_q <= row_sample[9:0];
    row_im_q <= row_sample[19:10];
    column_re_q <= column_sample[9:0];
    column_im_q <= column_sample[19:10];
  end

  // real products
  logic signed [19:0] re_re_q;
  logic signed [19:0] im_im_q;
  logic signed [19:0] re_im_q;
  logic signed [19:0] im_re_q;

  always_ff @(posedge gated_clk) begin
    re_re_q <= row_re_q * column_re_q;
    im_im_q <= row_im_q * column_im_q;
    re_im_q <= row_re_q * column_im_q;
    im_re_q <= row_im_q * column_re_q;
  end

  // conj(h_i) h_j, shifted to the entry scale
  logic signed [20:0] product_re;
  logic signed [20:0] product_im;
  logic signed [15:0] scaled_re_q;
  logic signed [15:0] scaled_im_q;

  assign product_re = 21'(re_re_q) + 21'(im_im_q);
  assign product_im = 21'(re_im_q) - 21'(im_re_q);

  // the product shift is at least 5, so the scaled product fits 16 bits
  always_ff @(posedge gated_clk) begin
    scaled_re_q <= 16'(product_re >>> product_shift_q);
    scaled_im_q <= 16'(product_im >>> product_shift_q);
  end

  // align, add
  function automatic logic [15:0] align(input logic [15:0] value, input logic [15:0] select, input logic [15:0] fill);
    logic [15:0] aligned;
    for (int position = 0; position < 16; position++) begin
      aligned[position] = fill[position] & value[15];
      for (int offset = 0; position + offset < 15; offset++) begin
        aligned[position] = aligned[position] | (select[offset] & value[position + offset]);
      end
    end
    align = aligned;
  endfunction

  logic signed [15:0] aligned_re;
  logic signed [15:0] aligned_im;
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;

  assign aligned_re = align(entry_in[15:0], source_select_q, sign_fill_q);
  assign aligned_im = align(entry_in[31:16], source_select_q, sign_fill_q);
  assign term_re = halve_product_q ? scaled_re_q >>> 1 : scaled_re_q;
  assign term_im = halve_product_q ? scaled_im_q >>> 1 : scaled_im_q;
  assign sum_re = aligned_re + term_re;
  assign sum_im = aligned_im + term_im;

  assign entry_out = {sum_im, sum_re};

  // square detector, one cycle after the add
  logic [1:0] top_re_q;
  logic [1:0] top_im_q;

  always_ff @(posedge gated_clk) begin
    top_re_q <= sum_re[15:14];
    top_im_q <= sum_im[15:14];
  end

  assign outside = (top_re_q[1] ^ top_re_q[0]) | (top_im_q[1] ^ top_im_q[0]);

endmodule
