// bank_array against a copy in which row 0 bank 5 keeps its read enable through a reset
module bank_array_read_enable (
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   acc_rd_valid,
  input logic [7:0]   acc_rd_bank,
  input logic [13:0]  acc_rd_addr,
  input logic [1:0]   acc_wr_valid,
  input logic [7:0]   acc_wr_bank,
  input logic [13:0]  acc_wr_addr,
  input logic [127:0] acc_wr_data,
  input logic [1:0]   eng_rd_valid,
  input logic [7:0]   eng_rd_bank,
  input logic [13:0]  eng_rd_addr,
  input logic [1:0]   eng_wr_valid,
  input logic [7:0]   eng_wr_bank,
  input logic [13:0]  eng_wr_addr,
  input logic [127:0] eng_wr_data
);

  logic [127:0] acc_rd_data [2];
  logic [127:0] eng_rd_data [2];

  bank_array u_original (
    .clk, .rst_n, .acc_rd_valid, .acc_rd_bank, .acc_rd_addr, .acc_rd_data(acc_rd_data[0]),
    .acc_wr_valid, .acc_wr_bank, .acc_wr_addr, .acc_wr_data, .eng_rd_valid, .eng_rd_bank,
    .eng_rd_addr, .eng_rd_data(eng_rd_data[0]), .eng_wr_valid, .eng_wr_bank, .eng_wr_addr, .eng_wr_data
  );

  bank_array_mutant u_mutant (
    .clk, .rst_n, .acc_rd_valid, .acc_rd_bank, .acc_rd_addr, .acc_rd_data(acc_rd_data[1]),
    .acc_wr_valid, .acc_wr_bank, .acc_wr_addr, .acc_wr_data, .eng_rd_valid, .eng_rd_bank,
    .eng_rd_addr, .eng_rd_data(eng_rd_data[1]), .eng_wr_valid, .eng_wr_bank, .eng_wr_addr, .eng_wr_data
  );

  // reset at the last clk edge
  logic reset_edge_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_edge_q <= !rst_n;
  end

  // Every SRAM pin and the row select bank agree, but for the read enable of row 0 bank 5 in the
  // cycle after a reset edge.
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar bank = 0; bank < 10; bank++) begin : g_bank
      always @(*) begin
        assert (u_original.g_row[row].g_bank[bank].write_enable_q == u_mutant.g_row[row].g_bank[bank].write_enable_q);
        assert (u_original.g_row[row].g_bank[bank].read_address == u_mutant.g_row[row].g_bank[bank].read_address);
        if (row != 0 || bank != 5 || !reset_edge_q) begin
          assert (u_original.g_row[row].g_bank[bank].read_enable_q == u_mutant.g_row[row].g_bank[bank].read_enable_q);
        end
      end
    end
    always @(*) begin
      assert (u_original.g_row[row].write_addr_q == u_mutant.g_row[row].write_addr_q);
      assert (u_original.g_row[row].write_data_q == u_mutant.g_row[row].write_data_q);
      assert (u_original.g_row[row].data_bank_q[0] == u_mutant.g_row[row].data_bank_q[0]);
    end
  end

endmodule
