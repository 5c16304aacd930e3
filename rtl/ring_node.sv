// Register ring node. A packet is a header word then a data word, and the node holds the header until
// its data word arrives. A header with done clear and hop zero is claimed (a write stores the data word,
// a read replaces it, and done is set); other headers leave with the hop decremented while done is clear.
// Words are taken only while the output is free, so a complete packet never waits inside the node.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready_q,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_first,
  output logic        ring_out_valid_q,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,
  output logic        ring_out_first,

  output logic [12:0] cfg_value,
  output logic        commit,
  input  logic        transfer_pending,
  input  logic        core_loaded,
  input  logic        core_busy
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CFG = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_SCRATCH = 8'h04;
  localparam logic [15:0] ID_VALUE = 16'h5743;
  localparam logic [12:0] CFG_DEFAULT = 13'h0024;

  logic        accept;
  logic        header_held_q;
  logic [15:0] header_q;
  logic [15:0] data_word_q;
  logic        data_pending_q;
  logic [12:0] cfg_q;
  logic [15:0] scratch_q;

  assign accept = ring_in_valid & ring_in_ready_q;

  // header fields
  logic       header_write;
  logic       header_done;
  logic [5:0] header_hop;
  logic [7:0] header_addr;
  logic       claim;
  logic       packet;

  assign header_write = header_q[15];
  assign header_done = header_q[14];
  assign header_hop = header_q[13:8];
  assign header_addr = header_q[7:0];
  assign claim = !header_done & (header_hop == 6'd0);
  assign packet = accept & !ring_in_first & header_held_q;

  // forwarded header
  logic [15:0] header_out;

  always_comb begin
    if (claim) begin
      header_out = {header_write, 1'b1, header_q[13:0]};
    end else if (!header_done) begin
      header_out = {header_q[15:14], header_hop - 6'd1, header_addr};
    end else begin
      header_out = header_q;
    end
  end

  // register read
  logic [15:0] read_value;

  always_comb begin
    case (header_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CFG: read_value = {3'd0, cfg_q};
      ADDR_COMMIT: read_value = {14'd0, core_loaded, transfer_pending};
      ADDR_STATUS: read_value = {14'd0, core_loaded, core_busy};
      ADDR_SCRATCH: read_value = scratch_q;
      default: read_value = 16'd0;
    endcase
  end

  logic claimed_write;
  logic output_busy_next;

  assign claimed_write = packet & claim & header_write;
  assign output_busy_next = packet | (ring_out_valid_q & !(!data_pending_q & ring_out_ready));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_ready_q <= 1'b0;
      header_held_q <= 1'b0;
      ring_out_valid_q <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 16'd0;
      data_pending_q <= 1'b0;
      cfg_q <= CFG_DEFAULT;
      scratch_q <= 16'd0;
      commit <= 1'b0;
    end else begin
      ring_in_ready_q <= !output_busy_next;

      // a new header replaces the held one, a stray data word is dropped
      if (accept & ring_in_first) begin
        header_held_q <= 1'b1;
      end else if (packet) begin
        header_held_q <= 1'b0;
      end

      // header first, then the data word
      if (packet) begin
        ring_out_valid_q <= 1'b1;
        ring_out_first <= 1'b1;
        ring_out_data <= header_out;
        data_pending_q <= 1'b1;
      end else if (ring_out_valid_q & ring_out_ready) begin
        ring_out_valid_q <= data_pending_q;
        ring_out_first <= 1'b0;
        ring_out_data <= data_word_q;
        data_pending_q <= 1'b0;
      end

      // register writes
      if (claimed_write & (header_addr == ADDR_CFG)) begin
        cfg_q <= ring_in_data[12:0];
      end
      if (claimed_write & (header_addr == ADDR_SCRATCH)) begin
        scratch_q <= ring_in_data;
      end
      commit <= claimed_write & (header_addr == ADDR_COMMIT);
    end
  end

  // data path
  always_ff @(posedge ring_clk) begin
    if (accept & ring_in_first) begin
      header_q <= ring_in_data;
    end
    if (packet) begin
      data_word_q <= (claim & !header_write) ? read_value : ring_in_data;
    end
  end

  assign cfg_value = cfg_q;

endmodule
