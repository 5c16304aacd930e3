// Configuration transfer from the ring clock to the core clock. A commit loads the snapshot and starts
// a four-phase req/ack handshake in which the core copies it into its received copy, and the snapshot
// only changes while req and the synchronized ack are both low. When the core comes out of reset
// unloaded the ring side sends the last snapshot again, and an occasion start moves the received copy
// into the active copy that the rest of the core uses. req is cleared asynchronously by the ring
// reset, so a request that the ring reset withdraws never reaches the core after the reset port falls.
module cfg_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        commit,
  input  logic [12:0] cfg_value,
  output logic        transfer_pending,
  output logic        ring_core_loaded,
  output logic        ring_core_busy,

  input  logic        occ_start,
  input  logic        core_busy,
  output logic [1:0]  cfg_layout,
  output logic [3:0]  cfg_num_subbands,
  output logic [1:0]  cfg_sb_shift,
  output logic [4:0]  cfg_sb_offset
);

  localparam logic [12:0] CFG_DEFAULT = 13'h0024;

  // ring side
  logic        req_q;
  logic        ack_ring;
  logic        again_q;
  logic        snapshot_valid_q;
  logic [12:0] snapshot_q;
  logic        handshake_idle;
  logic        send_new;
  logic        send_again;

  assign handshake_idle = !req_q & !ack_ring;
  // The asynchronous clear lowers req before the ring side's other flops are reset, so nothing is
  // sent while the ring reset is low: the snapshot cannot change under a core that still sees req.
  assign send_new = (commit | again_q) & handshake_idle & ring_rst_n;
  assign send_again = !commit & !again_q & handshake_idle & snapshot_valid_q & !ring_core_loaded;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req_q <= 1'b0;
    end else if (send_new | send_again) begin
      req_q <= 1'b1;
    end else if (ack_ring) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      again_q <= 1'b0;
      snapshot_valid_q <= 1'b0;
    end else begin
      if (send_new) begin
        again_q <= 1'b0;
      end else if (commit) begin
        again_q <= 1'b1;
      end
      if (send_new) begin
        snapshot_valid_q <= 1'b1;
      end
    end
  end

  // no reset, so a ring reset cannot move the snapshot under the core
  always_ff @(posedge ring_clk) begin
    if (send_new) begin
      snapshot_q <= cfg_value;
    end
  end

  assign transfer_pending = req_q | ack_ring | again_q;

  // core side
  logic req_core;
  logic ack_q;
  logic loaded_q;
  logic busy_q;
  logic receive;

  assign receive = req_core & !ack_q;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_q),
    .q(req_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      loaded_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      if (receive) begin
        ack_q <= 1'b1;
        loaded_q <= 1'b1;
      end else if (!req_core) begin
        ack_q <= 1'b0;
      end
      busy_q <= core_busy;
    end
  end

  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack_q),
    .q(ack_ring)
  );

  sync_2ff u_loaded_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(loaded_q),
    .q(ring_core_loaded)
  );

  sync_2ff u_busy_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(busy_q),
    .q(ring_core_busy)
  );

  // received and active copies
  logic        received_clk;
  logic        active_clk;
  logic [12:0] received_q;
  logic [12:0] active_q;

  clock_gate u_received_gate (
    .clk(clk),
    .enable(receive | !rst_n),
    .test_enable(scan_en),
    .gated_clk(received_clk)
  );

  clock_gate u_active_gate (
    .clk(clk),
    .enable(occ_start | !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge received_clk) begin
    if (!rst_n) begin
      received_q <= CFG_DEFAULT;
    end else begin
      received_q <= snapshot_q;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_q <= CFG_DEFAULT;
    end else begin
      active_q <= received_q;
    end
  end

  assign cfg_layout = active_q[1:0];
  // zero acts as one subband, more than nine as nine
  always_comb begin
    if (active_q[5:2] == 4'd0) begin
      cfg_num_subbands = 4'd1;
    end else if (active_q[5:2] > 4'd9) begin
      cfg_num_subbands = 4'd9;
    end else begin
      cfg_num_subbands = active_q[5:2];
    end
  end

  assign cfg_sb_shift = active_q[7:6];
  assign cfg_sb_offset = active_q[12:8];

endmodule
