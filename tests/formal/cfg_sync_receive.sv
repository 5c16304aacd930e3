// cfg_sync against a copy whose receive ignores ack_q, on both clocks of the block. The ring reset
// reaches both copies through reset_sync, as in the block, since req_q has an asynchronous clear.
module cfg_sync_receive (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        commit,
  input logic [12:0] cfg_value,
  input logic        occ_start,
  input logic        core_busy
);

  // clk rising edges between two ring_clk rising edges. The clocks give at least four (0.943 ns
  // against 4 ns), and the proof needs two.
  localparam int MIN_CORE_EDGES = 2;

  logic [23:0] original;
  logic [23:0] mutant;
  logic        ring_core_rst_n;

  reset_sync u_ring_reset (
    .clk(ring_clk), .rst_n_in(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_core_rst_n)
  );

  cfg_sync u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ring_clk(ring_clk), .ring_rst_n(ring_core_rst_n),
    .commit(commit), .cfg_value(cfg_value), .transfer_pending(original[0]),
    .ring_core_loaded(original[1]), .ring_core_busy(original[2]), .occ_start(occ_start),
    .core_busy(core_busy), .cfg_layout(original[4:3]), .cfg_num_subbands(original[8:5]),
    .cfg_sb_shift(original[10:9]), .cfg_sb_offset(original[15:11])
  );

  cfg_sync_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ring_clk(ring_clk), .ring_rst_n(ring_core_rst_n),
    .commit(commit), .cfg_value(cfg_value), .transfer_pending(mutant[0]),
    .ring_core_loaded(mutant[1]), .ring_core_busy(mutant[2]), .occ_start(occ_start),
    .core_busy(core_busy), .cfg_layout(mutant[4:3]), .cfg_num_subbands(mutant[8:5]),
    .cfg_sb_shift(mutant[10:9]), .cfg_sb_offset(mutant[15:11])
  );

  assign original[23:16] = '0;
  assign mutant[23:16] = '0;

  // Clock ratio
  logic       clk_before = 1'b0;
  logic       ring_before = 1'b0;
  logic [2:0] core_edges = '0;
  logic       clk_rise;
  logic       ring_rise;

  assign clk_rise = clk && !clk_before;
  assign ring_rise = ring_clk && !ring_before;

  always @($global_clock) begin
    clk_before <= clk;
    ring_before <= ring_clk;
    if (ring_rise) begin
      core_edges <= 3'd0;
    end else if (clk_rise && core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
  end

  always @(*) begin
    assume (!ring_rise || core_edges >= MIN_CORE_EDGES);
    assume (!scan_en);
    assert (original == mutant);
  end

endmodule
