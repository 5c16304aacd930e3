// Twenty two-port banks in two rows of ten. A request names a row, a bank and an address; its data
// comes back from the row's select register three cycles later (enable register, SRAM read, select).
// Read and write enables are registered per bank, addresses and write data per row, so the long
// row wires get a cycle of their own. Accumulation and engine never request in the same cycle, and
// the engine's streams of one row always name different banks.
module bank_array #(
  parameter int ENGINE_READ_STREAMS = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [1:0]                       acc_rd_valid,
  input  logic [7:0]                       acc_rd_bank,
  input  logic [13:0]                      acc_rd_addr,
  output logic [127:0]                     acc_rd_data,
  input  logic [1:0]                       acc_wr_valid,
  input  logic [7:0]                       acc_wr_bank,
  input  logic [13:0]                      acc_wr_addr,
  input  logic [127:0]                     acc_wr_data,

  input  logic [2*ENGINE_READ_STREAMS-1:0]   eng_rd_valid,
  input  logic [8*ENGINE_READ_STREAMS-1:0]   eng_rd_bank,
  input  logic [14*ENGINE_READ_STREAMS-1:0]  eng_rd_addr,
  output logic [128*ENGINE_READ_STREAMS-1:0] eng_rd_data,
  input  logic [1:0]                       eng_wr_valid,
  input  logic [7:0]                       eng_wr_bank,
  input  logic [13:0]                      eng_wr_addr,
  input  logic [127:0]                     eng_wr_data
);

  localparam int STREAMS = ENGINE_READ_STREAMS;

  for (genvar row = 0; row < 2; row++) begin : g_row

    // stream 0 also carries the accumulation requests
    logic       request_valid [STREAMS];
    logic [3:0] request_bank [STREAMS];
    logic [6:0] request_addr [STREAMS];

    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_request
      localparam int PORT = 2 * stream + row;
      if (stream == 0) begin : g_shared
        assign request_valid[stream] = acc_rd_valid[row] | eng_rd_valid[PORT];
        assign request_bank[stream] = acc_rd_valid[row] ? acc_rd_bank[4 * row +: 4] : eng_rd_bank[4 * PORT +: 4];
        assign request_addr[stream] = acc_rd_valid[row] ? acc_rd_addr[7 * row +: 7] : eng_rd_addr[7 * PORT +: 7];
      end else begin : g_engine
        assign request_valid[stream] = eng_rd_valid[PORT];
        assign request_bank[stream] = eng_rd_bank[4 * PORT +: 4];
        assign request_addr[stream] = eng_rd_addr[7 * PORT +: 7];
      end
    end

    // read registers
    logic [6:0] read_addr_q [STREAMS];
    logic [3:0] select_bank_q [STREAMS];
    logic [3:0] data_bank_q [STREAMS];

    always_ff @(posedge clk) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        read_addr_q[stream] <= request_addr[stream];
        select_bank_q[stream] <= request_bank[stream];
        data_bank_q[stream] <= select_bank_q[stream];
      end
    end

    // write registers
    logic        write_valid;
    logic [3:0]  write_bank;
    logic [6:0]  write_addr_q;
    logic [63:0] write_data_q;

    assign write_valid = acc_wr_valid[row] | eng_wr_valid[row];
    assign write_bank = acc_wr_valid[row] ? acc_wr_bank[4 * row +: 4] : eng_wr_bank[4 * row +: 4];

    always_ff @(posedge clk) begin
      write_addr_q <= acc_wr_valid[row] ? acc_wr_addr[7 * row +: 7] : eng_wr_addr[7 * row +: 7];
      write_data_q <= acc_wr_valid[row] ? acc_wr_data[64 * row +: 64] : eng_wr_data[64 * row +: 64];
    end

    // banks
    logic [63:0] bank_data [10];

    for (genvar bank = 0; bank < 10; bank++) begin : g_bank
      logic       read_enable_q;
      logic       write_enable_q;
      logic [6:0] read_address;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_enable_q <= 1'b0;
          write_enable_q <= 1'b0;
        end else begin
          read_enable_q <= 1'b0;
          for (int stream = 0; stream < STREAMS; stream++) begin
            if (request_valid[stream] && request_bank[stream] == 4'(bank)) begin
              read_enable_q <= 1'b1;
            end
          end
          write_enable_q <= write_valid & (write_bank == 4'(bank));
        end
      end

      if (STREAMS > 1) begin : g_two
        logic second_stream_q;

        always_ff @(posedge clk) begin
          second_stream_q <= request_valid[1] & (request_bank[1] == 4'(bank));
        end
        assign read_address = second_stream_q ? read_addr_q[1] : read_addr_q[0];
      end else begin : g_one
        assign read_address = read_addr_q[0];
      end

      sram_2p_128x64 u_sram (
        .clk(clk),
        .read_enable(read_enable_q),
        .read_address(read_address),
        .read_data(bank_data[bank]),
        .write_enable(write_enable_q),
        .write_address(write_addr_q),
        .write_data(write_data_q)
      );
    end

    // row select registers
    logic [63:0] read_data_q [STREAMS];

    always_ff @(posedge clk) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        read_data_q[stream] <= bank_data[data_bank_q[stream]];
      end
    end

    assign acc_rd_data[64 * row +: 64] = read_data_q[0];

    for (genvar stream = 0; stream < STREAMS; stream++) begin : g_out
      assign eng_rd_data[64 * (2 * stream + row) +: 64] = read_data_q[stream];
    end
  end

endmodule
