// Simulation model of the fakeregfile_128x64 two-port register file macro
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output reg [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] memory [0:127];

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
